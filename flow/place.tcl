# Placement of one level: global placement, scan chains, repair, detailed placement

source flow/setup.tcl
read_db $build/2_pdn.odb
set block [ord::get_db_block]
read_libraries SS
read_sdc $sdc
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The platform's congestion list, and no new scan flops or clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Timing-driven global placement
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Scan chains by location
source flow/scan.tcl
scan_stitch_chains $scan_chains $sync_first_stage_pattern

# Synthesis leaves one tie cell a module, whose net can span the level:
# give every load a tie cell of its own
set tie_masters {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)x1_} $master_name] && [lsearch -exact $tie_masters $master_name] < 0} {
    lappend tie_masters $master_name
  }
}
foreach master_name $tie_masters {
  set port [expr {[string match TIEHI* $master_name] ? "H" : "L"}]
  repair_tie_fanout -separation 1.0 [get_lib_pins */$master_name/$port]
}

# Port buffers and electrical repair. The functional SDC holds scan_en at
# 0, which hides its net (every SE pin) from repair: free it meanwhile.
estimate_parasitics -placement
buffer_ports -inputs -outputs
buffer_blind_block_outputs BUFx4_ASAP7_75t_R
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_electrical 10
set_case_analysis 0 $scan_enable

# Setup repair on the placed netlist
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

stage_done $build/3_place.odb
write_def $build/3_place.def
source flow/report_placed.tcl
