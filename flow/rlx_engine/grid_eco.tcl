# rlx_engine grid ECO on the routed database, after the timing ECO. A rail
# stack (V2 to V4 and its M3 and M4 patches) under a router marker against
# a supply net is removed, so the rail there is fed by the next M5 strap
# pair, 5.4 um away. No cell moves and no signal wire is touched.

source flow/setup.tcl
read_db $build/6_eco.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set marker_margin [expr {round(0.1 * $dbu)}]
set stack_vias {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58}
set patch_size [expr {round(0.2 * $dbu)}]

# Router markers against supply nets
set markers {}
set report $build/reports/5_2_route_drc.rpt
if {![file exists $report]} {
  error "grid_eco: no router marker report $report"
}
set stream [open $report]
set supply 0
while {[gets $stream line] >= 0} {
  if {[regexp {srcs:(.*)} $line -> sources]} {
    set supply [regexp {net:(VDD|VSS)\y} $sources]
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    if {$supply} {
      lappend markers [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    }
  }
}
close $stream
puts "grid_eco: [llength $markers] router markers against a supply net"

proc under_marker {box} {
  global markers marker_margin
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1
    if {[$box xMax] >= $x0 - $marker_margin && [$box xMin] <= $x1 + $marker_margin &&
        [$box yMax] >= $y0 - $marker_margin && [$box yMin] <= $y1 + $marker_margin} {
      return 1
    }
  }
  return 0
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stacks to remove: a stack is the V2, V3 and V4 vias on one centre
set doomed_centres {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getName] in $stack_vias && [under_marker $box]} {
        dict set doomed_centres "$net_name [centre $box]" 1
      }
    }
  }
}

set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      if {![dict exists $doomed_centres "$net_name [centre $box]"]} {
        continue
      }
      if {[$box isVia]} {
        if {[$box getBlockVia] ne "NULL" && [[$box getBlockVia] getName] in $stack_vias} {
          lappend doomed $box
        }
      } elseif {[[$box getTechLayer] getName] in {M3 M4} && [$box getDX] < $patch_size && [$box getDY] < $patch_size} {
        # the grid generator's metal patch on the stack, for minimum area
        lappend doomed $box
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "grid_eco: [dict size $doomed_centres] rail stacks removed ($removed vias and patches)"
stage_done $build/6_eco.odb
