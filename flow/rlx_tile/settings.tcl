# rlx_tile physical settings by stage

# Inputs
set design rlx_tile
set netlist [expr {[info exists ::env(RLX_NETLIST)] ? $::env(RLX_NETLIST) : "build/rlx_tile/results/asap7/rlx_tile/base/1_synth.v"}]
set sdc [expr {[info exists ::env(RLX_SDC)] ? $::env(RLX_SDC) : "constraints/rlx_tile.sdc"}]
set level_lefs {}
set level_libs {SS {} TT {} FF {}}
# Revision B0 is laid out from A0's netlist in a folder of its own
set revision [expr {[info exists ::env(RLX_REVISION)] ? $::env(RLX_REVISION) : "A0"}]
if {$revision ni {A0 B0}} {
  error "RLX_REVISION is $revision, not A0 or B0"
}
if {$revision eq "B0" && ![info exists ::env(RLX_BUILD)]} {
  set build build/rlx_tile_b0
  file mkdir $build
}

# Floorplan: the specification's A0 outline, which the locked die area
# holds. Sized from the cell area, the outline grew a site column with the
# delay-cone netlist (tile run 14: 152.280 um, 12,910 um2 against 12,906).
proc level_outline {} {
  return {152.226 84.780}
}
set target_utilization 0.51
set aspect_ratio 1.8
# Cell area expected from repair and the clock tree, over the scan netlist
set repair_growth 0.10
# East strip that B0 removes: no macro, halo or north pin in it
set b0_strip_fraction 0.05
# B0's die ends at the strip's west edge, on a whole site. Its macro and pin
# plan is still drawn on A0's outline, so that only the east pins move, and
# the floorplan check has no strip left to judge.
if {$revision eq "B0"} {
  set die_width_fraction [expr {1.0 - $b0_strip_fraction}]
  unset b0_strip_fraction
}
set macro_halo 1.5
# Between the pins of a facing bank pair: both banks' pipelines and tables
set bank_channel 16.0
# Macro orientations by instance: pins face the logic they serve
set macro_orientations {
  frontier/queue_0/*  MY
  frontier/queue_1/*  R0
  bank?0?.unit/*      MY
  bank?1?.unit/*      R0
  bank?2?.unit/*      MY
  bank?3?.unit/*      R0
  edge_buffer/*       R0
  fetch/*             MY
}
# Port sides, west to east along the north edge
set north_groups {
  {cfg_tdata* cfg_tvalid cfg_error}
  {window_*}
  {upd_in_*}
  {core_clk core_rst_n scan_en scan_in* scan_out* noc_rst_n noc_clk cfg_tile_id*}
  {edge_*}
  {req_*}
  {upd_out_*}
}
set west_ports {min_in_*}
set east_ports {min_out_*}
set pin_layer_north M5
set pin_layer_side M4
set pin_size_north {0.024 0.24}
set pin_size_side {0.24 0.024}
set tap_distance 25
# Rows start a row above the south edge and end a row below the north edge
set core_margin 0.27

# Power grid
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
# M6 straps at half-pitch interleave, so a mirrored copy keeps the engine's
# M8 pattern; the bands between them stay free for the top. Offsets are from
# the die's south edge. A 2.7 um band held 39 or 40 usable tracks of the 126
# in a half pitch, since a top wire keeps 72 nm from the obstruction on each
# side (29.7% free). At 3.0 um the whole tile kept 441 of its 1,325 tracks
# free, one short of a third; 3.2 um leaves margin.
set m6_strap_width 0.288
set m6_strap_pitch 16.2
set m6_strap_offset 1.341
set m6_band_height 3.2

# Scan
set scan_chains {0 core_clk 1 noc_clk}
set sync_first_stage_pattern {*sync*stage1*}

# Clock tree: leaf clusters of 16 registers within 30 um. The stock
# clusters left six registers of bank 3's lookup stage on one leaf at
# 66.9 ps of clock slew at TT once routed, over the 60 ps limit.
set cts_cluster_size 16
set cts_cluster_diameter 30

# Placement
set place_density 0.62
# Repeaters on every net longer than this (um). Tile run 7 left 30 nets of
# 118 to 128 um from the west ports' buffers (BUFx2) to the minimum chain in
# the east at 250 to 478 ps of slew at SS once extracted, against 170 to
# 184 ps estimated, since extraction put twice the estimated load on them.
# At 45 um, run 11's first global-route round put 550 more repeaters on
# 505 nets and its global route stopped on congestion (GRT-0232).
set max_wire_length 70
set min_routing_layer M2
set max_routing_layer M6

# Routing: half of M2 to M4 kept free within 2 um of each macro's pin face.
# At 3 um, run 13's global routes ended 5 and then 12 gcell edges over
# capacity where the strip in front of the edge buffer's west face meets
# the channel above bank 1; a trial global route of the same placement
# left 5 with the strip off M3 and 1 at 2 um.
set pin_face_adjustment {2.0 0.5}
# Gcell edges that global routing may leave over capacity
set route_overflow_limit 10

# Supply straps that pins on the same layer must miss: layer, offset, pitch, span
set strap_keepouts [list M5 $m5_strap_offset $m5_strap_pitch [expr {2 * $m5_strap_width + $m5_strap_spacing}]]

# Limits held by scripts/check_floorplan.tcl
set check_utilization {45 57}
set check_aspect_ratio {1.6 2.0}
# Bands for the top: at least a third of M6, at most 40% so the tile keeps
# its own M6 routing
set check_m6_free_fraction {0.334 0.40}

# ECOs on the routed database. The flavor ECO holds hold to 8 ps, since
# flat timing reads hold inside a block 4 to 6 ps worse than the block
# alone.
set hold_eco_margin 8
set buffer_eco_route_iterations 10
