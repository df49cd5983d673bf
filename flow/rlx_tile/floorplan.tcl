# rlx_tile macro and pin plan, sourced by flow/floorplan.tcl

set block [ord::get_db_block]
# East edge of the plan: the B0 strip's west edge on the full outline
set plan_fraction [expr {[info exists die_width_fraction] ? $die_width_fraction : 1.0 - $b0_strip_fraction}]
set a0_width [expr {$plan_width * $plan_fraction}]

proc macros_of {master_name} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend ordered [dict get $found $name]
  }
  return $ordered
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Macro pins are on M4: keep every macro's y on the M4 track grid
proc on_m4_grid {y} {
  return [expr {floor($y / 2.16) * 2.16}]
}

# Down to a whole site, so nothing crosses into the B0 strip
proc on_sites {x} {
  return [expr {floor($x / 0.054 + 1e-6) * 0.054}]
}

# Frontier queues at the south corners, pins facing the bank pairs
set queues [macros_of fakeram7_128x64]
lassign [macro_size fakeram7_128x64] queue_width queue_height
if {[llength $queues] != 2} {
  error "expected 2 frontier queues, found [llength $queues]"
}
place_block [lindex $queues 0] 0 0
place_block [lindex $queues 1] [on_sites [expr {$a0_width - $macro_halo - $queue_width}]] 0

# Distance banks along the south edge in two facing pairs. Each pair's
# pins face the channel between its banks, where the bank logic sits.
set banks [macros_of fakeram7_256x34]
lassign [macro_size fakeram7_256x34] bank_width bank_height
if {[llength $banks] != 4} {
  error "expected 4 distance banks, found [llength $banks]"
}
set pair_width [expr {2 * $bank_width + $bank_channel}]
set span_start [expr {$queue_width + $macro_halo}]
set span [expr {$a0_width - 2 * $macro_halo - $queue_width - $span_start}]
foreach pair {0 1} {
  set pair_x [expr {$span_start + ($pair + 0.5) * $span / 2.0 - $pair_width / 2.0}]
  place_block [lindex $banks [expr {2 * $pair}]] [on_sites $pair_x] 0
  place_block [lindex $banks [expr {2 * $pair + 1}]] [on_sites [expr {$pair_x + $bank_width + $bank_channel}]] 0
}

# Edge buffer and fetch list at the north edge, back to back over the gap
# between the pairs, under the lane and request pins
set edge_buffers [macros_of fakeregfile_128x64]
set fetch_lists [macros_of fakeregfile_32x46]
lassign [macro_size fakeregfile_128x64] edge_width edge_height
lassign [macro_size fakeregfile_32x46] fetch_width fetch_height
if {[llength $edge_buffers] != 1 || [llength $fetch_lists] != 1} {
  error "expected one edge buffer and one fetch list"
}
set middle [expr {$span_start + $span / 2.0}]
set edge_x [on_sites [expr {$middle - $macro_halo / 2.0 - $edge_width}]]
set fetch_x [on_sites [expr {$middle + $macro_halo / 2.0}]]
place_block [lindex $edge_buffers 0] $edge_x [on_m4_grid [expr {$height - $edge_height}]]
place_block [lindex $fetch_lists 0] $fetch_x [on_m4_grid [expr {$height - $fetch_height}]]

foreach inst [concat $queues $banks $edge_buffers $fetch_lists] {
  add_halo $inst $macro_halo
}

# North pins, west to east: configuration out, window, update inputs,
# clocks and test, edge lane over the edge buffer, requests over the fetch
# list, update output. None lies in the B0 strip.
set north_names {}
foreach group $north_groups {
  lappend north_names {*}[ports_matching $group]
}
place_side_pins north $pin_layer_north $pin_size_north $north_names 1.0 [expr {$a0_width - 1.0}]

# Row chain: in from the west, out to the east, above the queues
set chain_low [expr {$queue_height + 8.0}]
set chain_high [expr {$queue_height + 28.0}]
place_side_pins west $pin_layer_side $pin_size_side [ports_matching $west_ports] $chain_low $chain_high
place_side_pins east $pin_layer_side $pin_size_side [ports_matching $east_ports] $chain_low $chain_high

# Every port is planned
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "ports without a place: $unplaced"
}
