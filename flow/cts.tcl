# Clock trees, timing repair on the built trees and legal placement

source flow/setup.tcl
source flow/corners.tcl
read_db $build/3_place.odb
set block [ord::get_db_block]
read_corner_libraries {SS FF}
read_sdc $sdc
set_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# SRAM clock pins off the clock nets
# The tree builder puts macro clock pins on a tree of their own, which
# clocked the SRAMs well before their registers and cost hold buffers. The
# pins are taken off here and hung on the register tree below. Hardened
# blocks stay on: the tree builder balances them by the insertion delay in
# their timing views.
set clock_nets {}
foreach port [get_ports {core_clk noc_clk}] {
  lappend clock_nets [[$block findBTerm [get_name $port]] getNet]
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [info exists tree_clock_masters] && [lsearch -exact $tree_clock_masters [[$inst getMaster] getName]] >= 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact $clock_nets $net] >= 0} {
      lappend macro_clock_pins $iterm $net
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $macro_clock_pins] / 2}] SRAM clock pins taken off the clock nets"

# Register trees
# No dummy loads: with two corners loaded the tree builder finds no
# physical master for its dummy inverter and stops (CTS-0118).
set clock_buffer BUFx12_ASAP7_75t_L
# A level may bound its leaf clusters (cts_cluster_size, cts_cluster_diameter)
set cluster_args {}
if {[info exists cts_cluster_size]} {
  lappend cluster_args -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
}
# A level may build its trees by a script of its own
set own_tree [file exists flow/$level/clock_tree.tcl]
if {$own_tree} {
  source flow/$level/clock_tree.tcl
} else {
  clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -repair_clock_nets \
    -dont_use_dummy_load {*}$cluster_args
}

# Sinks across a macro from their leaf buffer. The tree builder clusters
# sinks by distance alone: on the tile's tenth run one leaf buffer east of
# bank 2's SRAM drove five registers on its west side, the router took
# that branch 90 um round the macro on M2 to M4, and the five saw 113.6 ps
# of clock slew at TT. Such a sink moves to the nearest leaf buffer of the
# same parent net that no macro separates from it.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc crosses_macro {x1 y1 x2 y2} {
  global macro_boxes
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set bottom [expr {min($y1, $y2)}]
  set top [expr {max($y1, $y2)}]
  foreach box $macro_boxes {
    lassign $box box_left box_bottom box_right box_top
    if {$left < $box_right && $right > $box_left && $bottom < $box_top && $top > $box_bottom} {
      return 1
    }
  }
  return 0
}

set leaves_by_parent {}
foreach inst [expr {$own_tree ? {} : [$block getInsts]}] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  if {$input eq "" || $input eq "NULL" || $output eq "" || $output eq "NULL"} {
    continue
  }
  set sinks_only 1
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set sinks_only 0
    }
  }
  if {$sinks_only} {
    dict lappend leaves_by_parent [$input getName] [list $inst $output]
  }
}

set sink_moves 0
dict for {parent leaves} $leaves_by_parent {
  foreach leaf $leaves {
    lassign $leaf inst net
    lassign [$inst getLocation] buffer_x buffer_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found sink_x sink_y
      if {![crosses_macro $buffer_x $buffer_y $sink_x $sink_y]} {
        continue
      }
      set best ""
      set best_distance 0
      foreach other $leaves {
        lassign $other other_inst other_net
        lassign [$other_inst getLocation] other_x other_y
        if {$other_inst eq $inst || [crosses_macro $other_x $other_y $sink_x $sink_y]} {
          continue
        }
        set distance [expr {abs($other_x - $sink_x) + abs($other_y - $sink_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $other_net
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        incr sink_moves
      }
    }
  }
}
puts "cts: $sink_moves sinks moved to a leaf buffer on their side of a macro"

# Leaf buffers at their registers. Below a clock gate the tree builder left
# the buffers that drive registers at its branch points: the buffer of bank
# 3's lookup registers stood 50 um east of them, and bank 2's 25 um away,
# whose eleven registers then saw 90 to 94 ps of clock slew at TT once
# routed. Each buffer that drives only sinks moves to their centre, and is
# legalized with the rest below.
set leaf_moves 0
foreach inst [expr {$own_tree ? {} : [$block getInsts]}] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set sinks_only 1
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set sinks_only 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {!$sinks_only || ![llength $xs]} {
    continue
  }
  set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$inst getLocation] x y
  if {abs($centre_x - $x) + abs($centre_y - $y) > [microns 5.0]} {
    $inst setLocation $centre_x $centre_y
    incr leaf_moves
  }
}
puts "cts: $leaf_moves leaf buffers moved to their sinks' centre"

# Leaves split at a macro. A leaf whose sinks lie on both sides of a macro
# keeps no good place for its buffer: on the tile's fourteenth run the leaf
# of the frontier's queue_min registers had eight sinks west of bank 2's
# SRAM and eight east of it, its buffer was moved to their centre, inside
# the macro, and legalized to the east side, and the west eight saw
# 129.6 ps of clock slew at TT once routed. The sink moves above judge a
# sink from the buffer's place before that move, so they missed it. Here
# the sinks of each leaf are grouped so that a macro separates no two
# sinks of a group (both L-shaped routes between them cross it); the largest group keeps the buffer, moved to its
# centre, and every other group gets a buffer of the same master on the
# same parent net at its own centre. Leaves that drive clock gates are
# left as built, since the tree builder balances the gated branches below
# them.
# A macro separates two points when both L-shaped routes between them
# cross it
proc segment_blocked {x1 y1 x2 y2} {
  global macro_boxes
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set bottom [expr {min($y1, $y2)}]
  set top [expr {max($y1, $y2)}]
  foreach box $macro_boxes {
    lassign $box box_left box_bottom box_right box_top
    if {$left < $box_right && $right > $box_left && $bottom < $box_top && $top > $box_bottom} {
      return 1
    }
  }
  return 0
}

proc macro_between {x1 y1 x2 y2} {
  set first [expr {[segment_blocked $x1 $y1 $x2 $y1] || [segment_blocked $x2 $y1 $x2 $y2]}]
  set second [expr {[segment_blocked $x1 $y1 $x1 $y2] || [segment_blocked $x1 $y2 $x2 $y2]}]
  return [expr {$first && $second}]
}

proc sink_groups {sinks} {
  set groups {}
  foreach sink $sinks {
    lassign $sink iterm x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach other $group {
        lassign $other other_iterm other_x other_y
        if {![macro_between $x $y $other_x $other_y]} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    lappend joined $sink
    set groups [concat $rest [list $joined]]
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
}

proc group_centre {group} {
  set xs {}
  set ys {}
  foreach sink $group {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set leaf_splits 0
foreach inst [expr {$own_tree ? {} : [$block getInsts]}] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  if {$input eq "" || $input eq "NULL" || $output eq "" || $output eq "NULL"} {
    continue
  }
  set sinks {}
  set sinks_only 1
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set sinks_only 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {!$sinks_only || [llength $sinks] < 2} {
    continue
  }
  set groups [sink_groups $sinks]
  if {[llength $groups] < 2} {
    continue
  }
  $inst setLocation {*}[group_centre [lindex $groups 0]]
  foreach group [lrange $groups 1 end] {
    set buffer [odb::dbInst_create $block [$inst getMaster] "clkbuf_split_$leaf_splits"]
    set net [odb::dbNet_create $block "clknet_split_$leaf_splits"]
    set name [$buffer getName]
    incr leaf_splits
    $net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
      set mterm [$buffer_pin getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $buffer_pin connect $input
      } else {
        $buffer_pin connect $net
      }
    }
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation {*}[group_centre $group]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s split at a macro: %d sinks to %s" [$inst getName] [llength $group] $name]
  }
}
puts "cts: $leaf_splits leaf buffers added where a leaf's sinks lay on both sides of a macro"

# Leaf nets of a tree: below its root through tree buffers only, so a net
# behind a clock gate is never chosen
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set register_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] && ![$master isBlock]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$iterm isClocked]} {
        incr register_loads
      }
    }
    if {$register_loads > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Each SRAM clock pin gets a clock buffer of its own, driven from the net
# above the nearest leaf of its clock's tree, so that it sits as many
# buffers down as the registers beside it. Hung on the leaf itself, the
# fetch list's two clock pins loaded that leaf until the registers on it
# saw 64.2 ps of clock slew at TT, over the 60 ps limit.
set sram_buffer_master [[ord::get_db] findMaster $clock_buffer]
set sram_buffer_count 0
foreach {iterm root} $macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $root] {
    set driver [net_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of [$root getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  # The net that feeds the leaf's buffer; the root itself if the leaf is
  # driven from the port
  set driver [net_driver $best]
  set parent $best
  if {$driver ne "" && ![[[$driver getInst] getMaster] isBlock]} {
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set parent [$input getNet]
      }
    }
  }
  set name "clkbuf_sram_$sram_buffer_count"
  incr sram_buffer_count
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach buffer_pin [$buffer getITerms] {
    set mterm [$buffer_pin getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $buffer_pin connect $parent
    } else {
      $buffer_pin connect $net
    }
  }
  $iterm connect $net
  # Beside the pin, outside the macro; legalized with the rest below
  set macro_box [[$iterm getInst] getBBox]
  set place_x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - [microns 3.0] : [$macro_box xMax] + [microns 3.0]}]
  set place_x [expr {max([[$block getCoreArea] xMin], min($place_x, [[$block getCoreArea] xMax] - [$sram_buffer_master getWidth]))}]
  $buffer setLocation $place_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on %s from %s, leaf driver %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $name [$parent getName] [ord::dbu_to_microns $best_distance]]
}

# Constraints again on the built trees: port budgets now count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
set report [open $reports/4_cts_pre_repair.rpt w]
report_stage_slack $report
close $report

# Setup at SS, with margin for routing
repair_electrical 10
repair_timing -setup -setup_margin 10 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

# Useful skew at the clock gates that still fail, and at port registers
# clocked well before the mean
skew_failing_clock_gates cts -placement 10
if {[skew_early_port_registers cts -placement 10]} {
  repair_timing -setup -setup_margin 10 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
}

# Hold at FF and SS. scan_en is freed meanwhile, so that the shift paths
# into every SI pin are repaired too; with no input delay in the functional
# mode it starts no path of its own.
set hold_margin 12
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 $scan_enable

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
stage_done $build/4_cts.odb

# Stage report
estimate_parasitics -placement
set report [open $reports/4_cts.rpt w]
report_stage_slack $report
report_shift_hold $report $scan_enable
report_register_arrival $report
report_clock_slew $report 40
foreach corner {SS FF} {
  sta::redirect_string_begin
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
  puts $report "corner $corner\n[sta::redirect_string_end]"
  foreach clock {core_clk noc_clk} {
    puts $report [format "mean_arrival %s %s %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {kind pattern} {tree clkbuf* hold hold* setup rebuffer*} {
    if {[string match $pattern $name]} {
      dict incr counts $kind
    }
  }
}
puts $report "inserted cells $counts"
# Leaf sinks that a macro separates from their legalized leaf buffer (both
# L-shaped routes cross it)
set separated 0
foreach inst [expr {$own_tree ? {} : [$block getInsts]}] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] buffer_x buffer_y
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[macro_between $buffer_x $buffer_y $x $y]} {
      incr separated
      puts $report "leaf sink across a macro: [[$iterm getInst] getName] from [$inst getName]"
    }
  }
}
puts $report "leaf sinks across a macro $separated"
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
exec cat $reports/4_cts.rpt >@ stdout
