# Threshold-voltage swaps on a routed database. A swap keeps the cell's
# outline and pin shapes, so no wire moves and the extracted parasitics
# still hold. The caller has read the database, both corners' Liberty and
# parasitics, and the SDC with scan_en held at 0.

# The flavor one step faster or slower than a master's, or ""
proc flavor_next {name direction} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem flavor]} {
    return ""
  }
  set index [expr {[lsearch -exact $order $flavor] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}

# Setup: every LVT or RVT cell on a path within margin of failing at SS
# takes its SLVT twin, unless one of its pins is within hold_guard of a
# hold miss with scan_en free, since a faster cell there would break hold
# and the hold pass cannot slow a cell with little setup slack.
proc flavor_setup_swaps {margin hold_guard scan_enable {rounds 4}} {
  set db [ord::get_db]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set candidates {}
    foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        set name [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_SL$} $name]} {
          continue
        }
        set faster [regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL}]
        if {$faster ne $name && [$db findMaster $faster] ne "NULL"} {
          dict set candidates [get_full_name $cell] [list $inst $faster]
        }
      }
    }
    # Hold on the candidates' pins, shift paths included
    unset_case_analysis $scan_enable
    set swaps 0
    set guarded 0
    dict for {cell_name candidate} $candidates {
      lassign $candidate inst faster
      set close 0
      foreach pin [get_pins -of_objects [get_cells $cell_name]] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $hold_guard} {
          set close 1
          break
        }
      }
      if {$close} {
        incr guarded
        continue
      }
      $inst swapMaster [$db findMaster $faster]
      incr swaps
    }
    set_case_analysis 0 $scan_enable
    puts "flavor: setup round $round, $swaps cells swapped, $guarded kept for hold"
    incr total $swaps
    if {!$swaps} {
      break
    }
  }
  return $total
}

# Slew and load: the driver of each pin over limit (ps) or over its load
# limit at SS takes its next faster flavor. scan_en is free here, since a
# net held constant by case analysis carries no slew in the flow's timer.
proc flavor_slew_swaps {limit scan_enable {rounds 3}} {
  set db [ord::get_db]
  set total 0
  unset_case_analysis $scan_enable
  set_max_transition $limit [current_design]
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -scenes SS
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
        continue
      }
      set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
      if {$iterm eq "NULL"} {
        continue
      }
      if {![$iterm isOutputSignal]} {
        set iterm [[$iterm getNet] getFirstOutput]
      }
      if {$iterm ne "NULL" && $iterm ne "" && [[$iterm getNet] getSigType] ne "CLOCK"} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
    set swaps 0
    foreach inst [dict values $drivers] {
      set faster [flavor_next [[$inst getMaster] getName] faster]
      if {$faster ne "" && [$db findMaster $faster] ne "NULL"} {
        $inst swapMaster [$db findMaster $faster]
        incr swaps
      }
    }
    puts "flavor: slew round $round, [dict size $drivers] drivers over, $swaps swapped"
    incr total $swaps
    if {!$swaps} {
      break
    }
  }
  set_case_analysis 0 $scan_enable
  return $total
}

# Hold: on each path under margin at FF or SS, with scan_en free, one cell
# with setup_reserve of setup slack takes its next slower flavor, from the
# endpoint back. The capture register keeps its flavor, since its own hold
# time would move.
proc flavor_hold_swaps {margin setup_reserve scan_enable {rounds 6}} {
  set db [ord::get_db]
  set total 0
  unset_case_analysis $scan_enable
  for {set round 1} {$round <= $rounds} {incr round} {
    # Output pins of each path by name first, since a slack query below
    # frees the paths
    set failing {}
    foreach corner {FF SS} {
      foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        set capture [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        set outputs {}
        foreach point [lreverse [get_property $path points]] {
          set pin [get_property $point pin]
          if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            lappend outputs [get_full_name $pin]
          }
        }
        lappend failing $capture $outputs
      }
    }
    set candidates {}
    foreach {capture outputs} $failing {
      foreach pin_name $outputs {
        set pin [get_pins $pin_name]
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] eq $capture || [dict exists $candidates [get_full_name $cell]]} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"} {
          continue
        }
        set slower [flavor_next [[$inst getMaster] getName] slower]
        if {$slower eq "" || [get_property $pin slack_max] < $setup_reserve || [$db findMaster $slower] eq "NULL"} {
          continue
        }
        dict set candidates [get_full_name $cell] [list $inst $slower]
        break
      }
    }
    foreach {inst slower} [concat {*}[dict values $candidates]] {
      $inst swapMaster [$db findMaster $slower]
    }
    puts "flavor: hold round $round, [dict size $candidates] cells swapped to a slower flavor"
    incr total [dict size $candidates]
    if {![dict size $candidates]} {
      break
    }
  }
  set_case_analysis 0 $scan_enable
  return $total
}

# Clock arrival at SS. Sign-off holds the registers at ports within 5% of
# the period of their clock's mean arrival; after routing, the gated
# branches of the engine's lane stages came about 23 ps earlier than the
# placement estimate had them, ungated ones not, and the first finished B0
# engine's tile[3].u_lane_stage/ready read 50.7 ps after the noc_clk mean
# (50 allowed). Each register more than fraction of that limit after the
# mean takes the next faster flavor on the clock buffers above it, from the
# register up, one at a time until it is within, as long as every register
# below the buffer arrives after the mean; one as far before the mean takes
# slower ones, while every register below arrives before it. Clock gates
# and macros are no registers here, as in the port budgets. A swap moves no
# wire. Returns the number of swaps.
proc flavor_clock_arrival {pin clock} {
  # The arrival search reads the graph as it stands: timing is updated
  # first, as the port budgets' own search does
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival $clock SS]} {
    error "flavor: no SS arrival of $clock at [get_full_name $pin]"
  }
  return [expr {[dict get $arrival $clock SS] * 1e12}]
}

# Register clock pins below a clock buffer, through buffers and gates
proc flavor_registers_below {inst} {
  set pins {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {![[$load getMaster] isBlock]} {
        lappend pins [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc flavor_skew_swaps {fraction} {
  set db [ord::get_db]
  set total 0
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $latencies {
    set period [get_property [get_clocks $clock] period]
    set bound [expr {$fraction * 0.05 * $period}]
    set mean [mean_clock_arrival $clock SS]
    set outliers {}
    dict for {pin corners} $pins {
      set off [expr {[dict get $corners SS] * 1e12 - $mean}]
      if {abs($off) > $bound} {
        lappend outliers [list [expr {abs($off)}] $pin]
      }
    }
    foreach outlier [lsort -real -decreasing -index 0 $outliers] {
      set pin [lindex $outlier 1]
      set name [get_full_name $pin]
      set off [expr {[flavor_clock_arrival $pin $clock] - $mean}]
      set direction [expr {$off > 0 ? "faster" : "slower"}]
      set net [[sta::sta_to_db_pin $pin] getNet]
      set swaps 0
      while {abs($off) > $bound} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
          break
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
          break
        }
        set same 1
        foreach below [flavor_registers_below $inst] {
          if {([flavor_clock_arrival $below $clock] - $mean) * $off <= 0} {
            set same 0
            break
          }
        }
        if {!$same} {
          break
        }
        set next [flavor_next [[$inst getMaster] getName] $direction]
        if {$next ne "" && [$db findMaster $next] ne "NULL"} {
          set old [[$inst getMaster] getName]
          $inst swapMaster [$db findMaster $next]
          incr swaps
          set off [expr {[flavor_clock_arrival $pin $clock] - $mean}]
          puts [format "flavor: skew, %s from %s to %s, %s now %+.1f ps from the %s mean" [$inst getName] $old $next \
            $name $off $clock]
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
      puts [format "flavor: skew, %s %+.1f ps from the %s mean (%.1f allowed here) after %d swaps" $name $off $clock \
        $bound $swaps]
      incr total $swaps
    }
  }
  return $total
}

# Every instance's master by name, to compare after the swaps
proc flavor_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Only flavor swaps since before: an error on a new, removed or resized
# cell. Returns the number of swapped cells.
proc flavor_check {block before} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "flavor: new instance $name"
    }
    set old [dict get $before $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} {
      continue
    }
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $new {}]} {
      error "flavor: $name changed from $old to $new"
    }
    incr swapped
  }
  if {[llength [$block getInsts]] != [dict size $before]} {
    error "flavor: instances were removed"
  }
  return $swapped
}
