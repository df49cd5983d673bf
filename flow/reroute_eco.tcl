# Flavor ECO after the buffer ECO's reroute, on the new routes' parasitics.
# The buffer ECO routes every signal net again, and on engine run 7 those
# routes cost 18.7 ps against the flavor ECO's estimate: that run finished
# at -6.3 ps setup on three core_clk endpoints, with no timing repair after
# the reroute. Here setup, slew and hold are repaired once more by
# threshold-voltage swaps alone, which move no wire, so the routes and the
# parasitics that sign-off extracts stay those that this stage read.

source flow/setup.tcl
source flow/corners.tcl
source flow/flavor.tcl
read_db $build/6_eco.odb
set block [ord::get_db_block]
read_corner_libraries {SS FF}
set ::clock_tree_built 1
read_sdc $sdc
set_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $build/reports
file mkdir $reports

if {![file exists $build/6_buffer.spef]} {
  error "reroute_eco: no parasitics of the buffer ECO's routes ($build/6_buffer.spef)"
}
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_buffer.spef
}
# Port budgets from the mean arrival on the extracted parasitics, as in
# flow/eco.tcl
read_sdc $sdc
set scan_enable [get_ports scan_en]
set report [open $reports/6_reroute_before.rpt w]
report_stage_slack $report
report_shift_hold $report $scan_enable
close $report
exec cat $reports/6_reroute_before.rpt >@ stdout

set before [flavor_masters $block]
# The global router's callbacks follow every swap and crash unless its
# incremental mode is open; it is never closed, since no net is routed
# again.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_route -start_incremental

# Margins as the flavor ECO's: setup 15 ps (that ECO's reason), slew 5%
# under the kit's 320 ps, hold the level's hold_eco_margin with 40 ps of
# setup kept. A cell is not made faster where a pin of it lies within the
# hold margin.
# Clock arrivals first, since they move the paths: a register more than
# 90% of its port limit from the mean (45 ps on noc_clk) takes faster or
# slower clock buffers. Sign-off read the same arrival as this timer on the
# first finished B0 engine (694.8 ps, mean 644.1 ps at SS).
set skew_swaps [flavor_skew_swaps 0.9]
set setup_swaps [flavor_setup_swaps 15.0 $hold_eco_margin $scan_enable]
set slew_swaps [flavor_slew_swaps 304 $scan_enable]
set hold_swaps [flavor_hold_swaps $hold_eco_margin 40.0 $scan_enable]
set swapped [flavor_check $block $before]
puts "reroute_eco: $skew_swaps clock, $setup_swaps setup, $slew_swaps slew and $hold_swaps hold swaps, $swapped cells of another flavor"
stage_done $build/6_eco.odb

# Figures after the swaps, on the same parasitics, since no wire moved
set report [open $reports/6_reroute.rpt w]
report_stage_slack $report
report_shift_hold $report $scan_enable
close $report
unset_case_analysis $scan_enable
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes SS > $reports/6_reroute_electrical.rpt
set_case_analysis 0 $scan_enable
exec cat $reports/6_reroute.rpt >@ stdout
