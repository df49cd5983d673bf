# rlx_engine clock trees, sourced by flow/cts.tcl in place of the tree builder's own run

set buffer_master [[ord::get_db] findMaster $tree_buffer]
set arm_buffer [[ord::get_db] findMaster $tree_arm_buffer]
set tile_master [[ord::get_db] findMaster rlx_tile]

# Clock insertion that the tile's Liberty view states for one clock pin: the
# middle of its earliest and latest rising sink, in ps
proc view_insertion {lib pin} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "clock_tree: no pin $pin in $lib"
  }
  set end [string first "pin(\"" $text [expr {$start + 1}]]
  set text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set delays {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> delay]} {
      error "clock_tree: no ${side}_clock_tree_path on $pin in $lib"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc centre_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [mean $xs] [mean $ys]]
}

# One buffer of the trunk at a place, driven from a net; returns its output net
proc trunk_buffer {name input x y {master ""}} {
  global block buffer_master
  if {$master eq ""} {
    set master $buffer_master
  }
  set inst [odb::dbInst_create $block $master clkbuf_trunk_$name]
  set output [odb::dbNet_create $block clknet_trunk_$name]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } else {
      $iterm connect $output
    }
  }
  $inst setLocation [expr {[microns $x] - [$master getWidth] / 2}] [expr {[microns $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $output
}

# Floorplan: two rows of tiles about the spine, with channels and edge
# strips between the tiles and margins along the die's edges
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set rows {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    set box [$inst getBBox]
    dict lappend rows [ord::dbu_to_microns [$box yMin]] [list [ord::dbu_to_microns [$box xMin]] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
lassign [lsort -real [dict keys $rows]] lower_y upper_y
set lower_row [lsort -real -index 0 [dict get $rows $lower_y]]
set upper_row [lsort -real -index 0 [dict get $rows $upper_y]]
set tile_boxes [concat $lower_row $upper_row]
set south_y [expr {[lindex $lower_row 0 1] / 2.0}]
set spine_low [expr {[lindex $lower_row 0 3] + 2.0}]
set spine_high [expr {[lindex $upper_row 0 1] - 2.0}]
set gaps {}
set west 0.0
foreach box $lower_row {
  lappend gaps [expr {($west + [lindex $box 0]) / 2.0}]
  set west [lindex $box 2]
}
lappend gaps [expr {($west + $die_width) / 2.0}]
set channels [lrange $gaps 1 end-1]

# Regions: the spine and the margins by column, and the channels and edge
# strips of each row. Each region gets a root of its own, so that no tree
# spans a tile: the tree builder put the branch buffers of such a tree at
# the tile's edge, far from the registers beyond it.
proc band_of {y} {
  global lower_row upper_row
  foreach {band top} [list south [lindex $lower_row 0 1] lower [lindex $lower_row 0 3] spine [lindex $upper_row 0 1] \
    upper [lindex $upper_row 0 3]] {
    if {$y < $top} {
      return $band
    }
  }
  return north
}

proc nearest {values value} {
  set best 0
  for {set index 1} {$index < [llength $values]} {incr index} {
    if {abs([lindex $values $index] - $value) < abs([lindex $values $best] - $value)} {
      set best $index
    }
  }
  return $best
}

proc region_of {x y} {
  global gaps channels
  set band [band_of $y]
  switch $band {
    lower - upper {
      return ${band}_[nearest $gaps $x]
    }
  }
  set column 0
  foreach channel $channels {
    incr column [expr {$x > $channel}]
  }
  return ${band}_$column
}

# Repeaters
# A clock wire runs straight where no tile is in its way, else through the
# spine, entering it from a channel or edge strip. Repeaters stand at most
# repeater_spacing apart on it, the first one beside the driver. An
# isolated wire gets that first repeater however short it is, so that a hub
# drives only pins beside it.
proc crosses_tile {from to} {
  global tile_boxes
  lassign $from x1 y1
  lassign $to x2 y2
  foreach box $tile_boxes {
    lassign $box left bottom right top
    if {max($x1, $x2) > $left && min($x1, $x2) < $right && max($y1, $y2) > $bottom && min($y1, $y2) < $top} {
      return 1
    }
  }
  return 0
}

proc spine_entry {point} {
  global gaps spine_low spine_high
  lassign $point x y
  switch [band_of $y] {
    spine {
      return {}
    }
    lower {
      return [list [list $x $spine_low]]
    }
    upper {
      return [list [list $x $spine_high]]
    }
    south {
      set x [lindex $gaps [nearest $gaps $x]]
      return [list [list $x $y] [list $x $spine_low]]
    }
    north {
      set x [lindex $gaps [nearest $gaps $x]]
      return [list [list $x $y] [list $x $spine_high]]
    }
  }
}

proc clock_route {from to} {
  foreach corner [list [list [lindex $to 0] [lindex $from 1]] [list [lindex $from 0] [lindex $to 1]]] {
    if {![crosses_tile $from $corner] && ![crosses_tile $corner $to]} {
      return [list $from $corner $to]
    }
  }
  set points [concat [list $from] [spine_entry $from] [lreverse [spine_entry $to]] [list $to]]
  set route [list $from]
  foreach point [lrange $points 1 end] {
    lappend route [list [lindex $point 0] [lindex $route end 1]] $point
  }
  return $route
}

proc reach {name net from to {isolated 0} {master ""}} {
  global repeater_spacing
  set route [clock_route $from $to]
  set length 0.0
  foreach start [lrange $route 0 end-1] end [lrange $route 1 end] {
    set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  if {$length <= $repeater_spacing && !$isolated} {
    return $net
  }
  set count [expr {max(1, int(ceil($length / $repeater_spacing)))}]
  set net [trunk_buffer ${name}_repeat_0 $net {*}$from $master]
  set walked 0.0
  set next [expr {$length / $count}]
  set repeat 1
  foreach start [lrange $route 0 end-1] end [lrange $route 1 end] {
    lassign $start x1 y1
    lassign $end x2 y2
    set segment [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    while {$repeat < $count && $next <= $walked + $segment} {
      set share [expr {($next - $walked) / $segment}]
      set net [trunk_buffer ${name}_repeat_$repeat $net [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}] $master]
      incr repeat
      set next [expr {$repeat * $length / $count}]
    }
    set walked [expr {$walked + $segment}]
  }
  return $net
}

# Register trees
# Every tree is our own: a region is cut in the middle of its longer side
# down to leaves of at most cts_cluster_size registers within
# cts_cluster_diameter. The tree builder clusters no net of fewer than 200
# sinks. On the clock gates' nets its leaves drove registers 100 um apart
# (103 ps of slew at TT), and on groups of 64 registers still 102 ps; its
# tree for the 1,012 ungated crossbar registers spread them over 71 ps.
proc halves {members} {
  set xs {}
  set ys {}
  foreach iterm $members {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set first {}
  set second {}
  set middle [expr {$wide >= $tall ? ([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0 \
    : ([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
  foreach iterm $members x $xs y $ys {
    if {($wide >= $tall ? $x : $y) < $middle} {
      lappend first $iterm
    } else {
      lappend second $iterm
    }
  }
  # Registers stacked on one spot are halved by count
  if {![llength $first]} {
    set half [expr {[llength $second] / 2}]
    set first [lrange $second 0 $half-1]
    set second [lrange $second $half end]
  }
  return [list $first $second [expr {$wide + $tall}]]
}

proc split_depth {members} {
  global cts_cluster_size cts_cluster_diameter
  if {[llength $members] <= 1} {
    return 0
  }
  lassign [halves $members] first second span
  if {[llength $members] <= $cts_cluster_size && $span <= $cts_cluster_diameter} {
    return 0
  }
  return [expr {1 + max([split_depth $first], [split_depth $second])}]
}

proc is_group {members} {
  global pad_group_size group_diameter
  return [expr {[llength $members] <= $pad_group_size && [lindex [halves $members] 2] <= $group_diameter}]
}

# Parts of at most pad_group_size registers within group_diameter
proc group_parts {members} {
  if {[llength $members] <= 1 || [is_group $members]} {
    return [list $members]
  }
  lassign [halves $members] first second
  return [concat [group_parts $first] [group_parts $second]]
}

# Buffers stand at every second level of the halving, so that each drives
# up to four parts, and at the first part on each branch that is a group
# (at most pad_group_size registers within group_diameter). That buffer is
# the group's root, and pads ahead of it balance the groups. Inside a group
# the links are short enough to need no repeater, so its registers arrive
# together; halved with repeaters down to the leaves, a group spread its
# registers over up to 74 ps. Below a clock gate the gate is the root.
# Trees to the gates' clock pins mark no root and halve with a buffer at
# every level, since each gate is padded on its own; at every second level
# their longer links reached 46 ps of slew at TT.
proc split_tree {name input members depth {from {}} {grouped 0} {rooted 1}} {
  global group_roots
  set net $input
  set leaf [expr {$depth == 0}]
  set root [expr {$rooted && !$grouped && [is_group $members]}]
  if {![llength $from] || $depth % 2 == 0 || $root || $leaf || !$rooted} {
    set centre [centre_of $members]
    if {[llength $from] && !$grouped} {
      set input [reach $name $input $from $centre]
    }
    set net [trunk_buffer $name $input {*}$centre]
    set from $centre
  }
  if {$root} {
    dict set group_roots clkbuf_trunk_$name 1
    set grouped 1
  }
  if {$leaf} {
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  foreach part [lrange [halves $members] 0 1] side {0 1} {
    if {[llength $part]} {
      split_tree ${name}_$side $net $part [expr {$depth - 1}] $from $grouped $rooted
    }
  }
}

# Sinks by region, each region on a root of its own at its sinks' centre,
# reached from the hub of its band. Clock gates are roots themselves, so
# their tree marks none.
proc hang_sinks {name hubs sinks rooted} {
  set regions {}
  foreach iterm $sinks {
    dict lappend regions [region_of {*}[iterm_xy $iterm]] $iterm
  }
  dict for {region members} $regions {
    set band [lindex [split $region _] 0]
    lassign [dict get $hubs [expr {[dict exists $hubs $band] ? $band : "centre"}]] driver from
    set net [reach ${name}_$region $driver $from [centre_of $members] 1]
    split_tree ${name}_$region $net $members [split_depth $members] {} 0 $rooted
  }
}

# Clock gates by group. A gate whose registers lie in several regions or
# spread wider than a group is cloned into each group, since the lane
# stages' gates sat in the south margin with registers in the spine, and
# their clock went down and back up past a tile. Each gate then stands at
# its registers' centre and drives one buffer beside it: an ICGx1 that
# drove a tree's first buffer 40 um away had 464 ps of slew at SS. Returns
# the gates' clock pins.
proc place_gates {gates} {
  global block gate_count group_roots
  set clock_pins {}
  foreach gate_clock $gates {
    set gate [$gate_clock getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set regions {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend regions [region_of {*}[iterm_xy $iterm]] $iterm
      }
    }
    set parts {}
    dict for {region members} $regions {
      lappend parts {*}[group_parts $members]
    }
    # The gate itself serves the largest part
    set first 1
    foreach members [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $parts] {
      set name gate_[incr gate_count]
      if {$first} {
        set first 0
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] clkgate_clone_$gate_count]
        foreach iterm [$gate getITerms] {
          set net [$iterm getNet]
          if {[$iterm isInputSignal] && $net ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
          }
        }
        set net [odb::dbNet_create $block clknet_$name]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
      }
      lassign [centre_of $members] x y
      $copy setLocation [microns $x] [microns $y]
      $copy setPlacementStatus PLACED
      dict set group_roots [$copy getName] 1
      split_tree $name [[$copy findITerm GCLK] getNet] $members [split_depth $members] {} 1
      lappend clock_pins [$copy findITerm CLK]
    }
  }
  return $clock_pins
}

set gate_count 0
set group_roots {}
set tile_taps {}

foreach clock {core_clk noc_clk} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  lassign [$port getFirstPinLocation] found port_x port_y
  set port_x [ord::dbu_to_microns $port_x]
  set port_y [ord::dbu_to_microns $port_y]

  # Sinks on the port's net
  set tile_pins {}
  set gates {}
  set registers {}
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {$master eq $tile_master} {
      lappend tile_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $iterm
    } else {
      lappend registers $iterm
    }
  }

  # Columns and the spine's middle line, from the tiles' clock pins
  set columns_x [lsort -real -unique [lmap iterm $tile_pins {lindex [iterm_xy $iterm] 0}]]
  set spine_y [mean [lmap iterm $tile_pins {lindex [iterm_xy $iterm] 1}]]
  if {[llength $columns_x] != 4 || [llength $tile_pins] != 8} {
    error "clock_tree: $clock reaches [llength $tile_pins] tile pins in [llength $columns_x] columns"
  }
  set centre_x [mean $columns_x]

  # Trunk: the port, down the channel nearest it to the spine's centre,
  # then an H along the spine to the four columns, all branches of equal
  # length and each link repeated as a clock wire is
  set root [list $port_x [expr {$port_y - 1.5}]]
  set middle [list $centre_x $spine_y]
  set root_net [trunk_buffer ${clock}_root $port_net {*}$root]
  set centre [trunk_buffer ${clock}_centre [reach ${clock}_centre $root_net $root $middle] {*}$middle $arm_buffer]
  set column_nets {}
  foreach side {west east} pair [list [lrange $columns_x 0 1] [lrange $columns_x 2 3]] {
    set half_x [mean $pair]
    set quarter [list [expr {($centre_x + $half_x) / 2.0}] $spine_y]
    set net [reach ${clock}_${side}_middle $centre $middle $quarter 1 $arm_buffer]
    set net [trunk_buffer ${clock}_${side}_middle $net {*}$quarter $arm_buffer]
    set half [trunk_buffer ${clock}_$side [reach ${clock}_$side $net $quarter [list $half_x $spine_y]] $half_x $spine_y $arm_buffer]
    foreach x $pair {
      set name ${clock}_column_[llength $column_nets]
      lappend column_nets [trunk_buffer $name [reach $name $half [list $half_x $spine_y] [list $x $spine_y]] $x $spine_y]
    }
  }

  # Tile taps: one for each tile, at the spine's edge beside its clock pin,
  # on a column buffer below the half. With the taps on the halves, each
  # half drove its four taps at 134 ps of slew at TT.
  foreach iterm $tile_pins {
    lassign [iterm_xy $iterm] x y
    set column [lsearch -real $columns_x $x]
    set side [expr {$y < $spine_y ? "lower" : "upper"}]
    set name ${clock}_tile_${column}_$side
    set tap [trunk_buffer $name [lindex $column_nets $column] $x [expr {$side eq "lower" ? $spine_low : $spine_high}]]
    dict lappend tile_taps $clock clkbuf_trunk_$name
    $iterm disconnect
    $iterm connect $tap
  }

  # Hubs: two beside the centre for the spine and the rows, one beside the
  # root for the north margin, and one at the south margin, down the
  # channel nearest the port. On the centre itself, the hubs' loads gave
  # the H's arms 70 ps of slew at TT. The south margin's lane-stage
  # registers lie farther from the port than any tile pin, and are reached
  # latest whichever hub serves them: from the centre through the spine and
  # a channel their gates came 151 ps after the target, from the nearest
  # column 178 ps, and from the south hub 132 ps.
  set south [list [lindex $channels [nearest $channels $port_x]] $south_y]
  set north_hub [list [trunk_buffer ${clock}_north_hub $root_net {*}$root] $root]
  set south_hub [list [trunk_buffer ${clock}_south_hub [reach ${clock}_south_hub $root_net $root $south 1] {*}$south] $south]
  hang_sinks ${clock}_registers [list centre [list [trunk_buffer ${clock}_hub $centre {*}$middle] $middle] \
    north $north_hub south $south_hub] $registers 1
  hang_sinks ${clock}_gates [list centre [list [trunk_buffer ${clock}_gate_hub $centre {*}$middle] $middle] \
    north $north_hub south $south_hub] [place_gates $gates] 0
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
# The registers are brought to the tiles' own registers: the tiles' clock
# pins plus the insertion that the view states. A group that arrives early
# gets pad buffers ahead of its root, since no tool here honours latencies
# set on pins. The clocks are propagated first: left ideal, groups
# balanced here to 28 ps spread their registers over 109 ps once the
# constraints were read again.
set corners {SS FF}
set tile_insertion {}
foreach clock {core_clk noc_clk} {
  foreach corner $corners {
    dict set tile_insertion $clock $corner [view_insertion [dict get $level_libs $corner] $clock]
  }
}

# The group root above a register's clock pin, through buffers only
proc clock_source {iterm} {
  global group_roots
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    set inst [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    if {$inst ne "" && [dict exists $group_roots [$inst getName]]} {
      return $inst
    }
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      error "clock_tree: [$iterm getName] hangs on no group root"
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
}

# {root {clock {corner mean}}}: mean register arrival in ps by group
proc group_arrivals {} {
  global corners
  set times {}
  set clocks {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin arrivals} $pins {
      set source [[clock_source [sta::sta_to_db_pin $pin]] getName]
      dict set clocks $source $clock
      foreach corner $corners {
        dict lappend times $source,$corner [expr {[dict get $arrivals $corner] * 1e12}]
      }
    }
  }
  set groups {}
  dict for {source clock} $clocks {
    set means {}
    foreach corner $corners {
      dict set means $corner [mean [dict get $times $source,$corner]]
    }
    dict set groups $source [list $clock $means]
  }
  return $groups
}

proc tile_arrival {clock corner} {
  set times {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rlx_tile" *] -filter "lib_pin_name == $clock"] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend times [expr {[dict get $arrival $clock $corner] * 1e12}]
  }
  return [mean $times]
}

# Pads go ahead of a group root's clock input: a buffer's A, a gate's CLK.
# Padded below it, a lane stage's gate took its clock a whole branch before
# its registers (388 ps against 744 ps at SS), and the enable that the
# tile's edge_tready drives, whose view delay carries the tile's insertion,
# missed the gate's check by hundreds of ps.
proc insert_pads {name count} {
  global block pad_buffer pad_count
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  for {set pad 0} {$pad < $count} {incr pad} {
    insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins $name/$input] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_pad_[incr pad_count]
  }
}

# Pads for one group: the count that brings it nearest the target at SS,
# where the spread is judged. Pads scale between corners unlike the trunk's
# long wires, and weighing FF as well left heavily padded groups up to
# 78 ps late at SS; hold repair takes up what remains at FF.
proc pads_for {misses steps} {
  return [expr {max(0, int(round(-[dict get $misses SS] / [dict get $steps SS])))}]
}

set pad_count 0
set steps $pad_steps
for {set round 1} {$round <= $pad_rounds} {incr round} {
  set groups [group_arrivals]
  set padded {}
  foreach clock {core_clk noc_clk} {
    set targets {}
    foreach corner $corners {
      dict set targets $corner [expr {[tile_arrival $clock $corner] + [dict get $tile_insertion $clock $corner]}]
    }
    set misses {}
    dict for {source entry} $groups {
      lassign $entry group_clock means
      if {$group_clock eq $clock} {
        dict set misses $source [dict map {corner value} $means {expr {$value - [dict get $targets $corner]}}]
      }
    }
    set order [lsort -real -index 1 [lmap {source miss} $misses {list $source [dict get $miss SS]}]]
    lassign [lindex $order 0] earliest_group earliest
    lassign [lindex $order end] latest_group latest
    puts [format "clock_tree: round %d, %s target %.1f ps at SS, %.1f at FF, groups %+.1f (%s) to %+.1f (%s) ps at SS" \
      $round $clock [dict get $targets SS] [dict get $targets FF] $earliest $earliest_group $latest $latest_group]

    # A group later than the target by more than the tolerance moves the
    # tiles, and the target with them, before the groups are padded
    set count [expr {int(round(($latest - $tile_tolerance) / [dict get $steps SS]))}]
    if {$count > 0} {
      foreach tap [dict get $tile_taps $clock] {
        insert_pads $tap $count
      }
      set misses [dict map {source miss} $misses {dict map {corner value} $miss {expr {$value - $count * [dict get $steps $corner]}}}]
      puts [format "clock_tree: round %d, %s tiles %d pads later" $round $clock $count]
    }
    dict for {source miss} $misses {
      set count [pads_for $miss $steps]
      if {$count > 0} {
        insert_pads $source $count
        dict set padded $source [list $count [lindex [dict get $groups $source] 1]]
      }
    }
  }
  if {![dict size $padded]} {
    break
  }
  estimate_parasitics -placement

  # Pad delay as met, for the next round
  set groups [group_arrivals]
  set pads 0
  set moved {SS 0.0 FF 0.0}
  dict for {source entry} $padded {
    lassign $entry count before
    incr pads $count
    foreach corner $corners {
      dict set moved $corner [expr {[dict get $moved $corner] + [dict get [lindex [dict get $groups $source] 1] $corner] \
        - [dict get $before $corner]}]
    }
  }
  set steps [dict map {corner value} $moved {expr {$value / $pads}}]
  puts [format "clock_tree: round %d, %d pads on %d groups, %.1f ps a pad at SS, %.1f at FF" $round $pads \
    [dict size $padded] [dict get $steps SS] [dict get $steps FF]]
}

# Test enables of the cloned gates
# scan_en is held at 0 in the functional mode, and design repair leaves
# constant nets alone, so the clones' SE wires across the spine kept up to
# 740 ps of slew at SS. They are repaired here with scan_en free.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $scan_enable
