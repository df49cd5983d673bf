# rlx_engine grid ECO on the routed database, after the timing ECO.
# Only supply vias change: no cell moves and no signal wire is touched.
#
# 1. The M5 to M8 via stacks span the 1.0 um M8 strap with 13 cut rows,
#    which leaves M6 bars 0.97 to 0.99 um tall where the deck allows
#    0.64 um (M6.W.2), and an M6 patch of the same height. They get 8
#    rows, whose bars are 0.58 and 0.60 um, and the patches 0.60 um.
# 2. The rail-to-M5 stacks (V2 to V4, with their M3 patches) of the first M5 strap pair stand
#    8 nm from the ends of the west pins on M4 (M4.S.2), and the router
#    could not leave those pins without shorts to them. Stacks of that pair
#    near a west pin are removed; the rails there are fed by the next pair,
#    5.4 um east. So are the stacks under each of the router's markers
#    against a supply net elsewhere.

source flow/setup.tcl
read_db $build/6_eco.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set m6_max_height 640
set rows_after 8
set west_reach [expr {round(0.6 * $dbu)}]
set west_margin [expr {round(0.5 * $dbu)}]
set marker_margin [expr {round(0.1 * $dbu)}]
set stack_vias {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58}
set patch_size [expr {round(0.2 * $dbu)}]

proc via_of {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL" || $via eq ""} {
    return ""
  }
  return $via
}

proc m6_height {via} {
  set height 0
  foreach shape [$via getBoxes] {
    if {[[$shape getTechLayer] getName] eq "M6"} {
      set height [expr {max($height, [$shape yMax] - [$shape yMin])}]
    }
  }
  return $height
}

# Replacement vias: the same rule and cut pitch, fewer rows
set replacement {}
foreach via [$block getVias] {
  if {![$via hasParams] || [m6_height $via] <= $m6_max_height} {
    continue
  }
  set params [$via getViaParams]
  set rows [$params getNumCutRows]
  $params setNumCutRows $rows_after
  set name [regsub "_${rows}_" [$via getName] "_${rows_after}_"]
  if {$name eq [$via getName]} {
    set name [$via getName]_r$rows_after
  }
  set new [odb::dbVia_create $block $name]
  if {[$via getViaGenerateRule] ne "NULL"} {
    $new setViaGenerateRule [$via getViaGenerateRule]
  }
  $new setViaParams $params
  set height [m6_height $new]
  if {$height > $m6_max_height} {
    error "grid_eco: $name still has an M6 bar of $height nm"
  }
  dict set replacement [$via getName] $new
  puts "grid_eco: [$via getName] ($rows rows, M6 [m6_height $via] nm) becomes $name ($rows_after rows, M6 $height nm)"
}

# West pins and router markers against supply nets
set die [$block getDieArea]
set west_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$shape xMin] == [$die xMin] && [$shape xMax] < [$die xMin] + $west_reach} {
        lappend west_pins [list [$shape yMin] [$shape yMax]]
      }
    }
  }
}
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
puts "grid_eco: [llength $west_pins] west pin shapes, [llength $markers] router markers against a supply net"

proc near_west_pin {box} {
  global west_pins west_reach west_margin die
  if {[$box xMin] > [$die xMin] + $west_reach} {
    return 0
  }
  foreach pin $west_pins {
    lassign $pin low high
    if {[$box yMax] >= $low - $west_margin && [$box yMin] <= $high + $west_margin} {
      return 1
    }
  }
  return 0
}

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

# Stack centres to remove: a stack is the V2, V3 and V4 vias on one centre
set swapped 0
set patched 0
set swapped_centres {}
set removed_centres {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set swaps {}
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [via_of $box]
      if {$via eq ""} {
        continue
      }
      set name [$via getName]
      set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[dict exists $replacement $name]} {
        lappend swaps [list $box $centre [dict get $replacement $name]]
      } elseif {[lsearch -exact $stack_vias $name] >= 0 && ([near_west_pin $box] || [under_marker $box])} {
        dict set removed_centres "$net_name $centre" 1
      }
    }
    foreach swap $swaps {
      lassign $swap box centre new
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $new {*}$centre $type
      set height [m6_height $new]
      if {[dict exists $swapped_centres $centre]} {
        set height [expr {max($height, [dict get $swapped_centres $centre])}]
      }
      dict set swapped_centres $centre $height
      incr swapped
    }
    # The grid generator's M6 patch on each such stack is as tall as the
    # old array: it becomes as tall as the new one
    set patches {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getDY] <= $m6_max_height} {
        continue
      }
      set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[dict exists $swapped_centres $centre]} {
        lappend patches [list $box $centre]
      }
    }
    foreach patch $patches {
      lassign $patch box centre
      lassign $centre x y
      set half [expr {[dict get $swapped_centres $centre] / 2}]
      set layer [$box getTechLayer]
      set type [$box getWireShapeType]
      set x0 [$box xMin]
      set x1 [$box xMax]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] $type
      incr patched
    }
  }
}

set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {![dict exists $removed_centres "$net_name $centre"]} {
        continue
      }
      if {[$box isVia]} {
        set via [via_of $box]
        if {$via ne "" && [lsearch -exact $stack_vias [$via getName]] >= 0} {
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
puts "grid_eco: $swapped M5 to M8 via arrays cut to $rows_after rows, $patched M6 patches cut to match"
puts "grid_eco: [dict size $removed_centres] rail stacks removed ($removed vias and patches)"
if {$swapped == 0} {
  error "grid_eco: no via array was cut"
}
stage_done $build/6_eco.odb
