# rlx_engine grid, sourced by flow/pdn.tcl

lassign [tile_supply_rows] supply_pitch ground_center spine
set lower_y [expr {1e30}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rlx_tile"} {
    set lower_y [expr {min($lower_y, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}
# The grid generator counts offsets from the core's corner, a row above the die's
set m8_offset [expr {fmod($lower_y + $ground_center - $core_margin, $supply_pitch)}]
set m8_spacing [expr {$supply_pitch / 2.0 - $m8_strap_width}]

# West pins: the first M5 strap pair starts 8 nm east of the ends of the
# req_* pins on M4, where the M4 pads of its rail stacks would break the
# deck's end spacing (M4.S.2). M4 blockages beside the pins keep the grid
# generator from laying those stacks; the rails there are fed by the next
# pair, 5.4 um east. The blockages go once the grid is built.
set die [$block getDieArea]
set m4 [[ord::get_db_tech] findLayer $pin_layer_side]
set west_reach [microns [expr {$m5_strap_offset + 2 * $m5_strap_width + $m5_strap_spacing}]]
set west_margin [microns 0.5]
set west_blockages {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$shape getTechLayer] eq $m4 && [$shape xMin] == [$die xMin]} {
        lappend west_blockages [odb::dbObstruction_create $block $m4 [$die xMin] [expr {[$shape yMin] - $west_margin}] \
          [expr {[$die xMin] + $west_reach}] [expr {[$shape yMax] + $west_margin}]]
      }
    }
  }
}
if {![llength $west_blockages]} {
  error "pdn: no west pin on $pin_layer_side"
}

# Rails and M5 straps where the spine and channels hold cells. A third of
# the M8 straps lie on the tiles' M6 supply rows and take the M5 via stacks;
# M9 straps across, supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_spacing \
  -pitch $supply_pitch -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width \
  -spacing [expr {$m9_strap_pitch / 2.0 - $m9_strap_width}] -pitch $m9_strap_pitch -offset $m9_strap_offset \
  -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# V6 cuts at the grid generator's default pitch break the deck's 45 nm spacing
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $m5_m8_cut_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The other M8 straps, between those, in a grid of their own with no M5
# connection. It is built after the core grid, so the core's M5 straps do
# not see them.
define_pdn_grid -name mesh -voltage_domains CORE
foreach shift [list [expr {$supply_pitch / 3.0}] [expr {2.0 * $supply_pitch / 3.0}]] {
  add_pdn_stripe -grid mesh -layer M8 -width $m8_strap_width -spacing $m8_spacing \
    -pitch $supply_pitch -offset [expr {fmod($m8_offset + $shift, $supply_pitch)}] -starts_with GROUND
}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 supply pins join the M8 straps above them through short
# M7 straps. A direct M6 to M8 connection lays one via row along the whole
# overlap, whose M7 landing bars block every vertical M7 track over the
# tiles. The M7 pairs stand at both ends and the middle of each M6 row.
# Halos are west, south, east and north on the die; the spine side's is
# narrower so that the M5 straps reach the spine's first rail.
set tile_width [ord::dbu_to_microns [[[ord::get_db] findMaster rlx_tile] getWidth]]
set m7_pitch [expr {round(($tile_width - 2 * $m7_strap_margin) / ($m7_strap_pairs - 1) * 1000) / 1000.0}]
set m7_offset [expr {($tile_width - ($m7_strap_pairs - 1) * $m7_pitch) / 2.0 - ($m7_strap_width + $m7_strap_spacing) / 2.0}]
foreach {row instances halo} [list \
    lower {^tile\\?\[[0-3]\\?\]\.u_tile$} [list $macro_halo $macro_halo $macro_halo $spine_side_halo] \
    upper {^tile\\?\[[4-7]\\?\]\.u_tile$} [list $macro_halo $spine_side_halo $macro_halo $macro_halo]] {
  define_pdn_grid -name tiles_$row -voltage_domains CORE -macro -instances [list $instances] -halo $halo
  add_pdn_stripe -grid tiles_$row -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_pitch -offset $m7_offset
  add_pdn_connect -grid tiles_$row -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid tiles_$row -layers {M7 M8} -cut_pitch 0.078
}

pdngen

foreach blockage $west_blockages {
  odb::dbObstruction_destroy $blockage
}
puts [format "pdn: M8 straps every %.3f um from %.3f past the core edge, M9 every %.3f um, M7 pairs every %.3f um over the tiles; %d west pin blockages" \
  [expr {$supply_pitch / 6.0}] $m8_offset [expr {$m9_strap_pitch / 2.0}] $m7_pitch [llength $west_blockages]]
