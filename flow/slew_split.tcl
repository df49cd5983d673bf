# Nets over a slew limit on extracted parasitics get a buffer for their far
# loads. repair_design judges a net by its placement estimate (with a SPEF
# read it falls back to wire-load models, EST-0027), and that estimate
# takes a straight wire where the route goes round a hardened block: on
# engine run 7 the SE net of tile[0]'s lane-stage clock gate and its clones
# (a BUFx12f in the south margin, three loads north and west of the tile)
# was routed to 465 ps at SS, and max_wire_length (150 um) did not catch it
# from the placement. Here each net with a load pin over the limit, as the
# extraction gives it, keeps the loads near its driver, and the loads
# nearer to the farthest load than to the driver (in straight lines) move
# to a new buffer. The buffer stands at the far load nearest their centre,
# where the placer then finds a legal site, since the centre may lie inside
# a macro.
# The wire from the driver to that buffer follows a way round the level's
# macros (hardened blocks and SRAMs): on the first finished B0 engine the
# split of tile[1]'s lane-stage gate enables put its buffer in the spine,
# 220 um of way round tile[1] from its driver in the south margin, and the
# buffer's input read 389 ps at SS. A way longer than the level's
# max_wire_length therefore gets repeaters along it, at equal steps. A way
# within max_wire_length gets none, so splits whose way is short are as
# before (engine run 8: 141.6 um, straight and free of macros).
# The caller has read the extracted parasitics and freed scan_en, whose
# nets are held constant otherwise and carry no slew. Returns the number of
# buffers, repeaters included.

# Macro outlines {xl yl xh yh} in DBU
proc split_obstacles {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# A point inside a macro (a macro's own pin) moves to just outside the
# nearest edge of that macro
proc split_outside {point obstacles step} {
  lassign $point x y
  foreach box $obstacles {
    lassign $box xl yl xh yh
    if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} {
      set moves [list [list [expr {$x - $xl}] [expr {$xl - $step}] $y] [list [expr {$xh - $x}] [expr {$xh + $step}] $y] \
        [list [expr {$y - $yl}] $x [expr {$yl - $step}]] [list [expr {$yh - $y}] $x [expr {$yh + $step}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] gap x y
      return [list $x $y]
    }
  }
  return $point
}

# Whether a horizontal or vertical segment crosses a macro's inside
proc split_segment_blocked {x1 y1 x2 y2 obstacles} {
  set xa [expr {min($x1, $x2)}]
  set xb [expr {max($x1, $x2)}]
  set ya [expr {min($y1, $y2)}]
  set yb [expr {max($y1, $y2)}]
  foreach box $obstacles {
    lassign $box xl yl xh yh
    if {$ya == $yb} {
      if {$ya > $yl && $ya < $yh && $xa < $xh && $xb > $xl} {
        return 1
      }
    } elseif {$xa > $xl && $xa < $xh && $ya < $yh && $yb > $yl} {
      return 1
    }
  }
  return 0
}

# The corner of a free L from one point to another (horizontal leg first,
# else vertical first), or "" where both cross a macro
proc split_l_corner {from to obstacles} {
  lassign $from x1 y1
  lassign $to x2 y2
  foreach corner [list [list $x2 $y1] [list $x1 $y2]] {
    lassign $corner cx cy
    if {![split_segment_blocked $x1 $y1 $cx $cy $obstacles] && ![split_segment_blocked $cx $cy $x2 $y2 $obstacles]} {
      return $corner
    }
  }
  return ""
}

# The shortest way of horizontal and vertical legs from one point to
# another round the macros: {length points}, in DBU. The way runs through
# the macros' corners, each taken a step outside its macro.
proc split_way {from to obstacles} {
  set step [ord::microns_to_dbu 1.0]
  set from [split_outside $from $obstacles $step]
  set to [split_outside $to $obstacles $step]
  set nodes [list $from $to]
  set die [[ord::get_db_block] getDieArea]
  foreach box $obstacles {
    lassign $box xl yl xh yh
    foreach corner [list [list [expr {$xl - $step}] [expr {$yl - $step}]] [list [expr {$xh + $step}] [expr {$yl - $step}]] \
      [list [expr {$xl - $step}] [expr {$yh + $step}]] [list [expr {$xh + $step}] [expr {$yh + $step}]]] {
      lassign $corner cx cy
      if {$cx < [$die xMin] || $cx > [$die xMax] || $cy < [$die yMin] || $cy > [$die yMax]} {
        continue
      }
      if {[split_outside $corner $obstacles 0] ne $corner} {
        continue
      }
      lappend nodes $corner
    }
  }
  # Dijkstra from node 0 to node 1
  set count [llength $nodes]
  set infinity 1e18
  set distance [lrepeat $count $infinity]
  set previous [lrepeat $count -1]
  set done [lrepeat $count 0]
  lset distance 0 0
  while {1} {
    set best -1
    for {set node 0} {$node < $count} {incr node} {
      if {![lindex $done $node] && [lindex $distance $node] < $infinity \
        && ($best < 0 || [lindex $distance $node] < [lindex $distance $best])} {
        set best $node
      }
    }
    if {$best < 0 || $best == 1} {
      break
    }
    lset done $best 1
    lassign [lindex $nodes $best] bx by
    for {set node 0} {$node < $count} {incr node} {
      if {[lindex $done $node]} {
        continue
      }
      lassign [lindex $nodes $node] nx ny
      set length [expr {[lindex $distance $best] + abs($nx - $bx) + abs($ny - $by)}]
      if {$length >= [lindex $distance $node]} {
        continue
      }
      if {[split_l_corner [lindex $nodes $best] [lindex $nodes $node] $obstacles] eq ""} {
        continue
      }
      lset distance $node $length
      lset previous $node $best
    }
  }
  if {[lindex $distance 1] >= $infinity} {
    error "slew_split: no way round the macros from $from to $to"
  }
  # The points of the way, with each leg's corner
  set points [list $to]
  set node 1
  while {$node != 0} {
    set back [lindex $previous $node]
    set corner [split_l_corner [lindex $nodes $back] [lindex $nodes $node] $obstacles]
    set points [linsert $points 0 [lindex $nodes $back] $corner]
    set node $back
  }
  return [list [expr {round([lindex $distance 1])}] $points]
}

# The point at a distance along a way's points
proc split_point_along {points distance} {
  set left $distance
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x1 y1
    lassign [lindex $points $index] x2 y2
    set leg [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$left <= $leg && $leg > 0} {
      set fraction [expr {$left / double($leg)}]
      return [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
    }
    set left [expr {$left - $leg}]
  }
  return [lindex $points end]
}

# The split of one net: {far group, buffer place, way from the driver}.
# driver is {x y}, loads a list of {key x y}, all in DBU.
proc split_plan {driver loads obstacles} {
  lassign $driver dx dy
  set far {}
  set far_distance -1
  foreach load $loads {
    lassign $load key x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $far_distance} {
      set far_distance $distance
      set far [list $x $y]
    }
  }
  lassign $far fx fy
  set group {}
  set sx 0
  set sy 0
  foreach load $loads {
    lassign $load key x y
    if {abs($x - $fx) + abs($y - $fy) <= abs($x - $dx) + abs($y - $dy)} {
      lappend group $load
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  set cx [expr {$sx / double([llength $group])}]
  set cy [expr {$sy / double([llength $group])}]
  set best {}
  set best_distance {}
  foreach load $group {
    lassign $load key x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [list $x $y]
    }
  }
  return [list $group $best [split_way $driver $best $obstacles]]
}

# Repeaters at equal steps along a way longer than spacing (DBU) from a
# net's driver to a buffer, each inserted ahead of the one after it.
# Returns their number.
proc split_repeat {inserted way spacing buffer_cell name} {
  lassign $way length points
  set steps [expr {int(ceil($length / double($spacing)))}]
  set next $inserted
  for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
    set along [expr {round($length * $step / double($steps))}]
    lassign [split_point_along $points $along] rx ry
    set rx [expr {round($rx)}]
    set ry [expr {round($ry)}]
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins "[$next getName]/A"] \
      -location [list [ord::dbu_to_microns $rx] [ord::dbu_to_microns $ry]] \
      -buffer_name ${name}_repeat_$step -net_name ${name}_repeat_${step}_net
    set next [[[$next findITerm A] getNet] getFirstOutput]
    if {$next eq "NULL" || $next eq ""} {
      error "slew_split: no repeater ahead of [$inserted getName]"
    }
    set next [$next getInst]
    puts [format "slew_split: %s repeated by %s at %.1f %.1f um, %.1f um along the way" [$inserted getName] \
      [$next getName] [ord::dbu_to_microns $rx] [ord::dbu_to_microns $ry] [ord::dbu_to_microns $along]]
  }
  return [expr {$steps - 1}]
}

proc split_slow_nets {limit buffer_cell prefix} {
  global max_wire_length
  set block [ord::get_db_block]
  set obstacles [split_obstacles]
  set spacing [ord::microns_to_dbu [expr {[info exists max_wire_length] ? $max_wire_length : 150.0}]]
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes SS
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set nets [$net getName] $net
  }
  set count 0
  set split 0
  foreach net [dict values $nets] {
    # The driver's place: an output pin or an input port
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
      lassign [$driver getAvgXY] found dx dy
    } else {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        puts "slew_split: [$net getName] has no single driver, left"
        continue
      }
      lassign [[lindex $bterms 0] getFirstPinLocation] found dx dy
    }
    if {!$found} {
      error "slew_split: no place for the driver of [$net getName]"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "slew_split: no place for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend loads [list $iterm $x $y]
      }
    }
    lassign [split_plan [list $dx $dy] $loads $obstacles] group best way
    lassign $best bx by
    lassign $way length points
    set pins {}
    foreach load $group {
      set iterm [lindex $load 0]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    incr split
    set name ${prefix}_$split
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]] \
      -buffer_name $name -net_name ${name}_net
    incr count
    # The new buffer, as the driver of its loads' net
    set inserted [[[[lindex $group 0 0] getNet] getFirstOutput] getInst]
    puts [format "slew_split: %s, %d of %d loads to %s at %.1f %.1f um, %.1f um of way from the driver" [$net getName] \
      [llength $group] [llength $loads] [$inserted getName] [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by] \
      [ord::dbu_to_microns $length]]
    incr count [split_repeat $inserted $way $spacing $buffer_cell $name]
  }
  return $count
}
