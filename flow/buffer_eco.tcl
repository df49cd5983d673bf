# Buffer ECO on the routed database, after the timing ECO: slew and hold

source flow/setup.tcl
source flow/corners.tcl
source flow/slew_split.tcl
read_db $build/6_eco.odb
set block [ord::get_db_block]
read_corner_libraries {SS FF}
set ::clock_tree_built 1
read_sdc $sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $build/reports
file mkdir $reports

# The timing ECO swaps flavors only, so the extracted parasitics still hold
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_eco.spef
}
# Port budgets from the mean arrival on the extracted parasitics, as in
# flow/eco.tcl
read_sdc $sdc
set scan_enable [get_ports scan_en]
set report [open $reports/6_buffer_before.rpt w]
report_stage_slack $report
report_shift_hold $report $scan_enable
close $report
exec cat $reports/6_buffer_before.rpt >@ stdout

# Routed cells locked, so that legalization moves only new and resized cells
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# What the flavor ECO could not mend: slew and load over their limits, and
# hold misses at FF and SS with scan_en free. Any change here costs a
# detailed route of the whole block: on the reloaded database the router's
# first pass reroutes every net and leaves about 950 markers that later
# passes do not clear (B0 tile, run 6: 954, then 951), so it acts on true
# misses only.
# scan_en is free for slew too: held at 0, its nets carry no slew in the
# flow's timer, and engine run 7's reroute left the cloned clock gates' SE
# pins at up to 465 ps at SS (run 6: 368 ps in sign-off).
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_route -start_incremental
unset_case_analysis $scan_enable
repair_design -slew_margin 0 -cap_margin 0
# Nets over the slew limit as extracted, less 5% for the new routes
set split_buffers [split_slow_nets 304 BUFx6f_ASAP7_75t_L slew_split]
set hold_margin [expr {[info exists buffer_eco_hold_margin] ? $buffer_eco_hold_margin : 0}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_case_analysis 0 $scan_enable

# Legal places for new and resized cells
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 2]} {
    lappend resized $inst
    $inst setPlacementStatus PLACED
  }
}
if {[llength [$block getInsts]] != [dict size $before] + [llength $added]} {
  error "buffer_eco: instances were removed"
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lsearch -exact $resized $inst] >= 0} {
    continue
  }
  lassign [dict get $before $name] location status
  if {[$inst getLocation] ne $location} {
    error "buffer_eco: routed instance $name moved"
  }
  $inst setPlacementStatus $status
}
foreach inst $resized {
  $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 1]
}

# Nets on new and resized cells lose their wires and are routed again
set nets {}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
# Every signal net is routed again from the new global routes, not only
# the touched ones. On the tile the router's first pass over the touched
# nets left 954 to 991 markers on M1 and M2 that later passes did not clear
# (runs 4, 5 and 14, B0 run 6); on engine run 7 it stopped in its second
# pass with DRT-1231 (a scan flop's SE pin without an access point, on a
# net the ECO had not touched), where engine run 6's touched nets had
# converged. Every routing of either level from its guides converged. A
# level's settings may still choose the touched nets (buffer_eco_reroute:
# all or touched).
if {![info exists buffer_eco_reroute]} {
  set buffer_eco_reroute all
}
if {$buffer_eco_reroute ni {all touched}} {
  error "buffer_eco: buffer_eco_reroute is $buffer_eco_reroute, not all or touched"
}
set reroute_all [expr {$buffer_eco_reroute eq "all" && [dict size $nets]}]
# Clock nets keep their wires: the hold repair above read the tree as
# routed, and routed again it clocked a B0 engine's tile pins up to 13 ps
# later (release run at commit 70236bf: noc_clk hold -8.1 ps at FF; with
# the clock wires kept, +4.9 ps on the same database)
if {$reroute_all} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "buffer_eco: [llength $added] buffers ($split_buffers on slow nets), [llength $resized] cells resized, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/6_buffer_congestion.rpt
if {$reroute_all} {
  set route_limit {}
  if {[info exists route_end_iteration]} {
    set route_limit [list -droute_end_iter $route_end_iteration]
  }
  detailed_route -output_drc $reports/6_buffer_route_drc.rpt -verbose 1 {*}$route_limit
} elseif {[dict size $nets]} {
  detailed_route -output_drc $reports/6_buffer_route_drc.rpt -verbose 1 -droute_end_iter $buffer_eco_route_iterations
}
if {![design_is_routed]} {
  error "buffer_eco: unrouted nets left"
}
stage_done $build/6_eco.odb

# Figures on the new routes, extracted again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_buffer.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_buffer.spef
}
read_sdc $sdc
set report [open $reports/6_buffer.rpt w]
report_stage_slack $report
report_shift_hold $report $scan_enable
close $report
exec cat $reports/6_buffer.rpt >@ stdout
