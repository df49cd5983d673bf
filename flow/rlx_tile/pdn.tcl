# rlx_tile grid, sourced by flow/pdn.tcl

# Rails on M1 and M2, straps on M5 and M6, supply pins on M6. The grid
# generator counts offsets from the core's corner, one row above the die's.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width \
  -spacing [expr {$m6_strap_pitch / 2.0 - $m6_strap_width}] -pitch $m6_strap_pitch -offset [expr {$m6_strap_offset - $core_margin}] \
  -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 bars across each macro. Their own M5 straps, at
# half the core pitch, take them down by vias: with the core straps alone the
# fetch list met only one strap pair (12 vias a net) and dropped 1.114% on
# VDD, over the tile's 1%.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $srams \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch [expr {$m5_strap_pitch / 2.0}] -offset [expr {$m5_strap_pitch / 4.0}]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Bands between the M6 straps are left to the top: the tile routes no M6 there
set die [$block getDieArea]
set m6 [[ord::get_db_tech] findLayer M6]
set band_count 0
set first_band [expr {$m6_strap_offset + ($m6_strap_width + $m6_strap_pitch / 2.0) / 2.0 - $m6_band_height / 2.0}]
for {set band_low $first_band} {$band_low + $m6_band_height <= [ord::dbu_to_microns [$die yMax]]} \
    {set band_low [expr {$band_low + $m6_strap_pitch / 2.0}]} {
  odb::dbObstruction_create $block $m6 [$die xMin] [microns $band_low] [$die xMax] [microns [expr {$band_low + $m6_band_height}]]
  incr band_count
}
puts "pdn: $band_count M6 bands of $m6_band_height um kept for the top"

pdngen

# Rail stacks at the west pins
# The first M5 strap pair starts 8 nm east of the west pins' ends on M4, so
# the M4 landings of its rail stacks break the deck's end spacing (M4.S.2).
# Stacks of that pair within half a micron of a west pin are removed, with
# their M3 and M4 patches; those rails are fed by the next pair, 5.4 um east.
set dbu [$block getDefUnits]
set west_reach [microns [expr {$m5_strap_offset + 2 * $m5_strap_width + $m5_strap_spacing}]]
set west_margin [microns 0.5]
set west_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND} && [[$shape getTechLayer] getName] eq $pin_layer_side &&
          [$shape xMin] == [$die xMin]} {
        lappend west_pins [list [$shape yMin] [$shape yMax]]
      }
    }
  }
}
set removed_stacks {}
set removed_shapes 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      if {[$box xMax] > [$die xMin] + $west_reach} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layer [[$via getBottomLayer] getName]
        if {$layer ni {M2 M3 M4}} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ni {M3 M4}} {
        continue
      }
      foreach pin $west_pins {
        lassign $pin low high
        if {[$box yMax] >= $low - $west_margin && [$box yMin] <= $high + $west_margin} {
          lappend doomed $box
          dict set removed_stacks "$net_name [expr {([$box yMin] + [$box yMax]) / 2}]" 1
          break
        }
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr removed_shapes
    }
  }
}
puts "pdn: [llength $west_pins] west pins, [dict size $removed_stacks] rail stacks removed beside them ($removed_shapes vias and patches)"
if {![llength $west_pins] || ![dict size $removed_stacks]} {
  error "pdn: no rail stack removed at the west pins"
}
