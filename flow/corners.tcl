# SS and FF in one session, for the stages after placement

# read_libraries in flow/setup.tcl reads one corner without -corner, which
# with two corners defined would put every file in both. It runs here with
# read_liberty bound to the corner, so the file list stays in one place.
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  rename ::read_liberty ::read_liberty_every_corner
  foreach corner $corners {
    proc ::read_liberty {path} "::read_liberty_every_corner -corner $corner \$path"
    read_libraries $corner
  }
  rename ::read_liberty {}
  rename ::read_liberty_every_corner ::read_liberty
}

# Worst slack and total negative slack of one clock at one corner
proc clock_slack {clock corner delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -path_group $clock \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    error "clock_slack: no $delay path of $clock at $corner"
  }
  return [list $worst $total $failing]
}

# One line a clock and check, setup at SS and hold at both corners
proc report_stage_slack {report} {
  foreach clock {core_clk noc_clk} {
    foreach {check delay corner} {setup max SS hold min FF hold min SS} {
      lassign [clock_slack $clock $corner $delay] worst total failing
      puts $report [format "%-6s %-8s %s  wns %7.1f ps  tns %9.1f ps  failing %d" $check $clock $corner $worst $total $failing]
    }
  }
}

# Hold of core_clk at FF with scan_en free, so that the shift paths count
proc report_shift_hold {report scan_enable} {
  unset_case_analysis $scan_enable
  lassign [clock_slack core_clk FF min] worst
  puts $report [format "hold   core_clk FF  wns %7.1f ps  with scan_en free" $worst]
  set_case_analysis 0 $scan_enable
}

# Clock arrival at the registers, macros and clock gates left out, as the
# port budgets count it (the SDC has sourced /opt/signoff/sdc.tcl)
proc report_register_arrival {report} {
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $arrivals {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
    dict for {corner values} $times {
      set sorted [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $report [format "arrival %-8s %s  registers %d  min %.1f  mean %.1f  max %.1f  spread %.1f ps" $clock $corner \
        [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
  }
}

# Useful skew at clock gates. A gate sits at the top of its own branch, so
# its clock arrives about 120 ps before the registers' mean, which the port
# budgets count from; the window bound into the banks' gates misses by that.
# A buffer ahead of a failing gate's clock pin moves the gate and its
# registers later, and repair then settles the paths out of them.
# A gate whose registers already arrive late_limit after the mean gets no
# further buffer: the port registers among them must stay within 5% of the
# period of the mean (55.6 ps on core_clk). Tile run 8 gave bank 2's
# bound gate a third buffer at global route, and its window-bound
# registers ended 72 ps after the mean.
proc gated_registers_late {gate clock} {
  set block [ord::get_db_block]
  set inst [sta::sta_to_db_inst $gate]
  set nets [list [[$inst findITerm GCLK] getNet]]
  set arrivals {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set pin [get_pins "[$load getName]/CLK"]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $arrival $clock SS]} {
          lappend arrivals [sta::time_sta_ui [dict get $arrival $clock SS]]
        }
      }
    }
  }
  if {![llength $arrivals]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [mean_clock_arrival $clock SS]}]
}

proc skew_failing_clock_gates {stage parasitics setup_margin} {
  set skew_buffer BUFx4_ASAP7_75t_L
  set late_limit 25.0
  set skew_count 0
  for {set round 1} {$round <= 2} {incr round} {
    set gates {}
    foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      set inst [get_cells -of_objects [get_property $path endpoint]]
      if {[string match ICG* [get_property $inst ref_name]] && [lsearch -exact $gates $inst] < 0} {
        lappend gates $inst
        dict set gate_clocks [get_full_name $inst] [get_name [get_property $path endpoint_clock]]
      }
    }
    # Lateness of each gate's registers first, since an insertion frees
    # the paths and arrivals
    set late {}
    foreach gate $gates {
      dict set late [get_full_name $gate] [gated_registers_late $gate [dict get $gate_clocks [get_full_name $gate]]]
    }
    set kept 0
    foreach gate $gates {
      set name [get_full_name $gate]
      if {[dict get $late $name] > $late_limit} {
        puts [format "%s: round %d, %s/CLK kept, its registers %.1f ps after the mean" $stage $round $name [dict get $late $name]]
        incr kept
        continue
      }
      set box [[sta::sta_to_db_inst $gate] getBBox]
      insert_buffer -buffer_cell $skew_buffer -load_pins [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name ${stage}_skew_[incr skew_count]
      puts [format "%s: round %d, %s ahead of %s/CLK, its registers %.1f ps after the mean" $stage $round $skew_buffer $name [dict get $late $name]]
    }
    if {$kept == [llength $gates]} {
      break
    }
    estimate_parasitics $parasitics
    repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
  }
}

# Useful skew at port registers. The port budgets count from the mean
# register arrival, so an input path into a register whose clock arrives
# well before the mean loses that difference. Routing moved the noc_clk
# capture register edge_buffer/ready_q from 19 to 37 ps before the mean on
# the tile's fifth run (-13.5 ps through twelve SLVT gates). A buffer ahead
# of such a register's clock pin brings it back towards the mean; hold
# repair follows in the caller.
proc skew_early_port_registers {stage parasitics setup_margin} {
  set skew_buffer BUFx2_ASAP7_75t_L
  set early_limit 8.0

  # Candidates first: the paths are gone once the netlist changes
  set candidates {}
  foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
    set start [get_property $path startpoint]
    if {![llength [get_ports -quiet [get_full_name $start]]]} {
      continue
    }
    set inst [get_cells -of_objects [get_property $path endpoint]]
    if {[string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    set clock_pin [get_pins -of_objects $inst -filter "is_clock"]
    if {[llength $clock_pin] == 1} {
      dict set candidates [get_full_name $clock_pin] [get_name [get_property $path endpoint_clock]]
    }
  }

  set skew_count 0
  set means {}
  dict for {pin_name clock} $candidates {
    if {![dict exists $means $clock]} {
      dict set means $clock [mean_clock_arrival $clock SS]
    }
    set clock_pin [get_pins $pin_name]
    set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock SS]} {
      continue
    }
    set early [expr {[dict get $means $clock] - [sta::time_sta_ui [dict get $arrivals $clock SS]]}]
    if {$early < $early_limit} {
      continue
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $clock_pin]] getBBox]
    insert_buffer -buffer_cell $skew_buffer -load_pins $clock_pin \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name ${stage}_port_skew_[incr skew_count]
    puts [format "%s: %s ahead of %s, clock %.1f ps before the %s mean" $stage $skew_buffer $pin_name $early $clock]
  }
  if {$skew_count} {
    estimate_parasitics $parasitics
  }
  return $skew_count
}

# Clock slew at SS on every register, gate and macro clock pin: the worst
# ten and the count over a limit, in ps
proc report_clock_slew {report limit} {
  set rows {}
  foreach pin [sta::all_registers -clock_pins] {
    lappend rows [list [get_property $pin slew_max] [get_full_name $pin]]
  }
  set sorted [lsort -real -decreasing -index 0 $rows]
  set over 0
  foreach row $sorted {
    if {[lindex $row 0] > $limit} {
      incr over
    }
  }
  puts $report [format "clock slew SS  pins %d  worst %.1f ps  over %.0f ps %d" [llength $rows] [lindex $sorted 0 0] $limit $over]
  foreach row [lrange $sorted 0 9] {
    puts $report [format "  %6.1f  %s" {*}$row]
  }
}
