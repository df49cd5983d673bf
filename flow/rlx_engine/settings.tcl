# rlx_engine physical settings by stage

# Inputs
set design rlx_engine
# Revision B0 places the same netlist on the B0 tiles, in a folder of its own
set revision [expr {[info exists ::env(RLX_REVISION)] ? $::env(RLX_REVISION) : "A0"}]
if {$revision ni {A0 B0}} {
  error "RLX_REVISION is $revision, not A0 or B0"
}
set tile_build [dict get {A0 build/rlx_tile B0 build/rlx_tile_b0} $revision]
if {$revision eq "B0" && ![info exists ::env(RLX_BUILD)]} {
  set build build/rlx_engine_b0
  file mkdir $build
}
set netlist [expr {[info exists ::env(RLX_NETLIST)] ? $::env(RLX_NETLIST) : "build/rlx_engine/results/asap7/rlx_engine/base/1_2_yosys.v"}]
set sdc [expr {[info exists ::env(RLX_SDC)] ? $::env(RLX_SDC) : "constraints/rlx_engine.sdc"}]
set tile_abstract [expr {[info exists ::env(RLX_TILE_ABSTRACT)] ? $::env(RLX_TILE_ABSTRACT) : "$tile_build/abstract"}]
set level_lefs [list $tile_abstract/rlx_tile.lef]
# Timing views: the placed tile's up to placement, the routed tile's after
set tile_timing [expr {[info exists ::env(RLX_TILE_TIMING)] ? $::env(RLX_TILE_TIMING) : $tile_abstract}]
set level_libs [list SS $tile_timing/rlx_tile_slow.lib TT $tile_timing/rlx_tile_typ.lib FF $tile_timing/rlx_tile_fast.lib]
set level_gds [list $tile_build/final.gds]

# Floorplan: two rows of four tiles about the spine, the upper row mirrored
# so that both rows' north edges face it
set tile_channel 11.5
set edge_margin 6.0
# Spine height: nearest to the target at which the mirrored row's M6 supply
# pins fall on the same M8 pattern as the lower row's (see the grid below).
# The synthesized top holds 40,000 cells, not the 16,000 planned. A 27.4 um
# spine overflowed global routing by 494,000 and a 43.6 um one by 71,000,
# because the crossbar's source-to-port wires all cross the spine's middle
# (Floorplan and placement runs, Engine).
set spine_target 86.0
set macro_halo 1.0
set macro_orientations {
  tile?[0123]?.u_tile  R0
  tile?[4567]?.u_tile  MX
}
set north_groups {
  {status_* core_clk noc_clk rst_n scan_en scan_in* scan_out*}
}
set south_ports {edge_*}
set west_ports {req_*}
set east_ports {}
set pin_layer_north M7
set pin_layer_south M7
set pin_layer_side M4
set pin_size_north {0.032 0.32}
set pin_size_side {0.24 0.024}
set tap_distance 25
# Rows start a row above the south edge and end a row below the north edge
set core_margin 0.27

# Power grid: rails and M5 straps in the spine and channels, a dense M8 and
# M9 mesh across the die, M7 straps joining the mesh to the tiles' M6 supply
# pins (Engine floorplan, clock tree and routing runs, Power grid)
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
# Cut rows of the M5 to M8 via stacks. Six keep the M6 and M7 bars at
# 0.444 um, under the deck's 0.64 um (M6.W.2); at eight, the stacks on the
# 0.5 um M8 straps of the north margin got 7-row V7 arrays over 6-row V6
# ones, whose M7 left the end cuts bare (V7.M7.EN.1).
set m5_m8_cut_rows 6
# Spine side of the tiles: the spine's first row rail lies 20 nm outside
# the 1.0 um placement halo, and the full halo kept the M5 straps off it
set spine_side_halo 0.5
# M7 pairs over the tiles, one at each end and one at the middle of the
# tile's M6 supply rows, about 6% of the M7 tracks there
set m7_strap_width 0.16
set m7_strap_spacing 0.16
set m7_strap_pairs 21
set m7_strap_margin 0.313
# M8 straps alternate every 2.7 um, a third of them on the tiles' M6 supply
# rows, and only those take the M5 via stacks, so the spine keeps its M6
# and M7 tracks. M9 straps alternate every 2.5 um, with a supply strap
# centred on every bump column of scripts/power_sources.tcl. Both keep the
# deck's 1.0 um spacing of wide metal; wider M8 straps lose the ones in
# between in the grid generator.
set m8_strap_width 1.0
set m9_strap_width 1.5
set m9_strap_pitch 5.0
set m9_strap_offset 1.25
set strap_keepouts {}

# Clock tree
# The tiles stay on their clocks' nets, and flow/rlx_engine/clock_tree.tcl
# builds the trunk to their clock pins and the registers' trees, padded to
# the tiles' registers
set tree_clock_masters {rlx_tile}
set tree_buffer BUFx12_ASAP7_75t_L
set tree_arm_buffer BUFx24_ASAP7_75t_L
set cts_cluster_size 16
set cts_cluster_diameter 30
# An 83 um link driven by a BUFx24 reached 44 ps of clock slew at TT, at a
# limit of 45 ps; at 75 um every arm of the H took a second repeater, and
# core_clk's latency rose by 180 ps in a trial of the tree alone
set repeater_spacing 85.0
set pad_buffer BUFx4_ASAP7_75t_L
set pad_group_size 64
set group_diameter 60.0
# A pad's delay as first guessed; each round measures it again
set pad_steps {SS 18.0 FF 9.0}
set pad_rounds 5
# How late a group may come before the tiles are padded later
set tile_tolerance 20.0

# Scan: the engine's own chains; the tiles' chains are wired in the RTL
set scan_chains {8 core_clk 10 noc_clk}
set sync_first_stage_pattern {*sync*stage1*}

# Placement
set place_density 0.40
# Repeaters on every net longer than this (um): estimates put about half
# the extracted load on long nets (see the tile's setting); the engine's
# own nets run up to M7, where a longer span serves
set max_wire_length 150
set min_routing_layer M2
set max_routing_layer M7
# Routing: the first detailed route of this floorplan left 34,733 markers
# after its first pass, most of them M2 end-of-line and short markers in the
# spine, and took 15 to 21 minutes a pass at ten threads. Global routing
# reserves 30% of M2 here (0.10 elsewhere), so that more of the spine's
# horizontal wiring goes to M4 and M6. The router stops after its
# eleventh pass (iteration 10), so that a run ends with a database and a
# marker report in the time it has. Engine run 4 took 18 minutes for five
# passes at twelve threads and left one M2 short after the fifth (25,615,
# 5,918, 4,867, 162, 1 markers), where the limit then stood.
set route_layer_adjustments {M2 0.30}
set route_end_iteration 10
# Two repair rounds on global routes, not three: hold repair after the tree
# took 20 minutes a round here
set route_repair_rounds 2
# Slew and load margin on global routes. Run 6 met slew at its flavor ECO
# but ended with 23 pins over 320 ps at SS once routed and extracted, worst
# a 41-load crossbar net at 352 ps and a scan-enable branch at 368 ps.
set route_electrical_margin 40

# Limits held by scripts/check_floorplan.tcl
set check_utilization {55 75}
set check_aspect_ratio {2.2 2.7}
set check_max_channel 12.0

# Tile M6 supply rows: pitch, first ground centre, and the spine height that
# keeps the mirrored row on the same M8 pattern. A row mirrored about x puts
# a local centre c at y1 + H - c; with supply and ground half a pitch apart,
# both rows share one pattern when the spine is 2c - 2H modulo the pitch.
proc tile_supply_rows {} {
  global spine_target
  set master [[ord::get_db] findMaster rlx_tile]
  set height [ord::dbu_to_microns [$master getHeight]]
  set centers {VDD {} VSS {}}
  foreach net {VDD VSS} {
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          dict lappend centers $net [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  set grounds [lsort -real -unique [dict get $centers VSS]]
  set powers [lsort -real -unique [dict get $centers VDD]]
  if {[llength $grounds] < 2 || [llength $powers] < 2} {
    error "rlx_tile abstract has no M6 supply rows"
  }
  set pitch [expr {[lindex $grounds 1] - [lindex $grounds 0]}]
  set ground [lindex $grounds 0]
  set power [lindex $powers 0]
  if {abs(fmod($power - $ground + $pitch, $pitch) - $pitch / 2.0) > 0.002} {
    error "rlx_tile M6 supply rows are not half a pitch apart"
  }
  set base [expr {fmod(2 * $ground - 2 * $height, $pitch)}]
  if {$base < 0} {
    set base [expr {$base + $pitch}]
  }
  set spine [expr {$base + round(($spine_target - $base) / $pitch) * $pitch}]
  return [list $pitch $ground $spine]
}

proc level_outline {} {
  global edge_margin tile_channel
  set master [[ord::get_db] findMaster rlx_tile]
  set tile_width [ord::dbu_to_microns [$master getWidth]]
  set tile_height [ord::dbu_to_microns [$master getHeight]]
  lassign [tile_supply_rows] pitch ground spine
  return [list [expr {2 * $edge_margin + 4 * $tile_width + 3 * $tile_channel}] \
    [expr {2 * $edge_margin + 2 * $tile_height + $spine}]]
}

# ECOs on the routed database. The flavor ECO holds hold to 8 ps, since
# flat timing reads hold inside a block 4 to 6 ps worse than the block
# alone.
set hold_eco_margin 8
set buffer_eco_route_iterations 10
# Run 6's buffer ECO repaired hold to 0 ps on the parasitics before its
# reroute, and sign-off then read -0.2 ps at FF on the routed stitch
set buffer_eco_hold_margin 5
