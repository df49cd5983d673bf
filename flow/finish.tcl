# Fill, final views, GDS and the routed timing report

source flow/setup.tcl
source flow/corners.tcl
read_db $build/6_eco.odb
set block [ord::get_db_block]
read_corner_libraries {SS FF}
set ::clock_tree_built 1
read_sdc $sdc
set_parasitics
set reports $build/reports
file mkdir $reports

# Fill every row, in each Vt so that the implant runs on beside each cell.
# Fill only: decap placed after routing can break spacing to the wires.
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Final views, all before extraction, which drops the router's patches
stage_done $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $build/final.v

# GDS from the DEF, with the platform's layer map (in its KLayout
# technology) and the cell GDS. The SRAMs have no GDS in the kit, so their
# cells stay empty and are allowed as in the stock flow.
set objects $build/objects
file mkdir $objects
set stream_lefs [concat [list $tech_lef] $cell_lefs]
foreach sram $srams {
  lappend stream_lefs $platform/lef/$sram.lef
}
lappend stream_lefs {*}$level_lefs
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $objects/klayout.lyt --lef-files {*}$stream_lefs --reference-dir $build
set cell_gds {}
foreach flavor {L R SL} {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
if {[info exists level_gds]} {
  lappend cell_gds {*}$level_gds
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build/final.def -rd in_files=[join $cell_gds] \
  -rd seal_file= -rd out_file=$build/final.gds -rd tech_file=$objects/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $build/logs/6_gds.log 2>@1
# The stream writer dates the library and each structure; with the dates
# zeroed, the same database gives the same GDS, and a stage run again with
# no change leaves the sign-off runs on that GDS standing
exec $::env(PYTHON_EXE) scripts/gds_dates.py $build/final.gds >@ stdout 2>@1
puts "wrote $build/final.gds"

# Routed timing: extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}
# Port budgets from the mean arrival on the extracted parasitics, as in
# flow/eco.tcl
read_sdc $sdc
set report [open $reports/6_final.rpt w]
report_stage_slack $report
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
lassign [clock_slack core_clk FF min] worst
puts $report [format "hold   core_clk FF  wns %7.1f ps  with scan_en free" $worst]
set_case_analysis 0 $scan_enable
report_register_arrival $report
foreach corner {SS FF} {
  sta::redirect_string_begin
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
  puts $report "corner $corner\n[sta::redirect_string_end]"
}
close $report
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
exec cat $reports/6_final.rpt >@ stdout
