# Placed-design report at SS, sourced at the end of flow/place.tcl

set reports $build/reports
file mkdir $reports
set report [open $reports/3_place.rpt w]

# Area
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts $report [format "core_um         %.3f x %.3f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $report [format "cells           %d" $cell_count]
puts $report [format "cell_area_um2   %.1f" $cell_area]
puts $report [format "macro_area_um2  %.1f" $macro_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Vt mix of the logic cells, taps left out
set flavors [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match TAPCELL* $master_name] && [regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavor]} {
    dict incr flavors $flavor
  }
}
set logic_cells [expr {[dict get $flavors L] + [dict get $flavors R] + [dict get $flavors SL]}]
puts $report [format "vt_mix          LVT %d, RVT %d, SLVT %d (%.1f%%)" [dict get $flavors L] [dict get $flavors R] \
  [dict get $flavors SL] [expr {100.0 * [dict get $flavors SL] / max(1, $logic_cells)}]]

# Setup at SS, placement parasitics, per clock
estimate_parasitics -placement
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [get_property [lindex [find_timing_paths -path_delay max -path_group $name] 0] slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  puts $report [format "setup_%s  wns %.1f ps  tns %.1f ps  failing endpoints %d" $name $worst $total $failing]
}
close $report
report_worst_slack -max -digits 1
report_tns -max -digits 1

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# Congestion estimate from a global route that is not kept
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
global_route -allow_congestion -congestion_iterations 2 -congestion_report_file $reports/3_place_congestion.rpt -verbose
exec cat $reports/3_place.rpt >@ stdout
