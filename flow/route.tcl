# Global route with repair, antenna check and detailed route

source flow/setup.tcl
source flow/corners.tcl

# RLX_ROUTE_FROM=detail starts again from the saved global routes
set from_global [expr {[info exists ::env(RLX_ROUTE_FROM)] && $::env(RLX_ROUTE_FROM) eq "detail"}]
read_db [expr {$from_global ? "$build/5_1_grt.odb" : "$build/4_cts.odb"}]
set block [ord::get_db_block]
read_corner_libraries {SS FF}
set ::clock_tree_built 1
read_sdc $sdc
set_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $build/reports
file mkdir $reports
set scan_enable [get_ports scan_en]

# Routing layers. The M6 bands kept for the top are obstructions in the
# database, so the router sees them without a setting here.
set clock_min_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
# The platform's 0.25 left overflow between the central macros after 30
# rerouting rounds (average use 30%); 0.10 reached none
set route_adjustment 0.10
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
# A level may reserve more of some layers (route_layer_adjustments in its
# settings), where the detailed router found them crowded
if {[info exists route_layer_adjustments]} {
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Pin faces of the macros. On the tile's sixth run the detailed route
# stood at three markers for 40 passes, all where the banks' channel wires
# meet the edge buffer's M4 pins. A level may reserve part of M2 to M4 in a
# strip in front of each macro's pin face (pin_face_adjustment: depth in
# um, then the adjustment), so that global routing leaves the pins room.
if {[info exists pin_face_adjustment]} {
  lassign $pin_face_adjustment face_depth face_adjustment
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
        lappend pin_x $x
      }
    }
    if {![llength $pin_x]} {
      continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set west [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x]) < $centre}]
    set x1 [expr {$west ? [ord::dbu_to_microns [$box xMin]] - $face_depth : [ord::dbu_to_microns [$box xMax]]}]
    set region [list $x1 [ord::dbu_to_microns [$box yMin]] [expr {$x1 + $face_depth}] [ord::dbu_to_microns [$box yMax]]]
    foreach layer {M2 M3 M4} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $face_adjustment
    }
  }
}

# Global route. A level may let a few gcell edges end over capacity
# (route_overflow_limit), which detailed routing then resolves and its
# markers judge; more stops the run. On the tile's thirteenth run five
# stayed over at the edge buffer's register file, where the nets of its
# lowest west-face pins turn south in the pins' own gcell column, which the
# macro half covers. Run 11's overflow came with 550 new repeaters.
proc route_globally {report} {
  global route_overflow_limit
  set limit [expr {[info exists route_overflow_limit] ? $route_overflow_limit : 0}]
  utl::teeStringBegin
  global_route -congestion_iterations 100 -congestion_report_file $report -verbose -allow_congestion
  set log [utl::teeStringEnd]
  set overflow ""
  foreach line [split $log \n] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> overflow
  }
  if {$overflow eq ""} {
    error "route: no congestion table in the global route's log"
  }
  puts "route: global route overflow $overflow (limit $limit)"
  if {$overflow > $limit} {
    error "route: global route left an overflow of $overflow, over the limit of $limit"
  }
}

if {!$from_global} {
  pin_access
  route_globally $reports/5_1_congestion.rpt

  # Timing on global-route parasitics
  estimate_parasitics -global_routing
  set report [open $reports/5_1_grt_pre_repair.rpt w]
  report_stage_slack $report
  close $report

  # Repair where routing moved the figures: setup at SS, hold at FF with
  # scan_en free as in flow/cts.tcl. The incremental global router lost
  # count of an edge's use on the tile's fourth run (GRT-0229, usage 65535
  # in the first repair pass), so the repaired placement is routed again
  # whole, and repair starts again on the new routes. Repair estimates the
  # nets that it changes from their placement, so one round overstates its
  # gain: on that tile, setup after the first round's new routes stood at
  # -67.2 ps (66 endpoints), -36.2 (31) after the second and -39.6 (7)
  # after the third, with hold met from the second.
  set hold_margin 12
  set rounds [expr {[info exists route_repair_rounds] ? $route_repair_rounds : 3}]
  # Slew and load keep a 20% margin here: with 10%, one data pin ended at
  # 331 ps (limit 320) and one output at 24.4 fF (limit 23.04) once routed.
  # A level may keep more (route_electrical_margin).
  set electrical_margin [expr {[info exists route_electrical_margin] ? $route_electrical_margin : 20}]
  for {set round 1} {$round <= $rounds} {incr round} {
    repair_electrical $electrical_margin
    repair_timing -setup -setup_margin 5 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
    skew_failing_clock_gates grt -global_routing 5
    skew_early_port_registers grt$round -global_routing 5
    unset_case_analysis $scan_enable
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 $scan_enable
    detailed_placement
    check_placement -verbose
    route_globally $reports/5_1_congestion_repair.rpt
    estimate_parasitics -global_routing
    set report [open $reports/5_1_grt_round$round.rpt w]
    report_stage_slack $report
    close $report
    puts "route: repair round $round of $rounds"
    exec cat $reports/5_1_grt_round$round.rpt >@ stdout
  }

  # Hold once more on the last round's routes, which the round repaired only
  # on the routes before it: the tile's sixth run left -9.9 ps at FF on four
  # scan stitches there. Hold buffers are small and local, so routing them
  # moves little else.
  unset_case_analysis $scan_enable
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 $scan_enable

  # Repeaters again on nets that the last round's setup and hold repair
  # drew out past max_wire_length. On the tile's ninth run two window_bound
  # input buffers were left driving 80 and 84 um to banks 2 and 3, whose
  # extracted wire slowed the bound gates' enables by about 30 ps.
  repair_electrical $electrical_margin
  detailed_placement
  check_placement -verbose
  route_globally $reports/5_1_congestion_hold.rpt

  estimate_parasitics -global_routing
  set report [open $reports/5_1_grt.rpt w]
  report_stage_slack $report
  report_clock_slew $report 40
  close $report
  exec cat $reports/5_1_grt.rpt >@ stdout

  # Antennas on the global routes. ASAP7's technology LEF has no antenna
  # rules and the kit no diode, so only jumpers could be used here.
  if {[check_antennas -report_file $reports/5_1_grt_antennas.rpt]} {
    repair_antennas -jumper_only -iterations 3
    check_placement -verbose
  }
  stage_done $build/5_1_grt.odb
}

# Detailed route
set route_log $reports/5_2_route_drc.rpt
# A level may bound the router's iterations (route_end_iteration), so that
# a run ends with its database and marker report however far it got
set route_limit {}
if {[info exists route_end_iteration]} {
  set route_limit [list -droute_end_iter $route_end_iteration]
}
detailed_route -output_drc $route_log -drc_report_iter_step 5 -verbose 1 {*}$route_limit

# Antennas on the routed wires
set antenna_rounds 0
while {[check_antennas -report_file $reports/5_2_route_antennas.rpt] && $antenna_rounds < 3} {
  repair_antennas -jumper_only
  detailed_route -output_drc $route_log -verbose 1
  incr antenna_rounds
}
if {![design_is_routed]} {
  error "route: unrouted nets left"
}

stage_done $build/5_route.odb
write_def $build/5_route.def
