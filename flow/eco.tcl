# Timing ECO on the routed database, with extracted parasitics

source flow/setup.tcl
source flow/corners.tcl
read_db $build/5_route.odb
set block [ord::get_db_block]
read_corner_libraries {SS FF}
set ::clock_tree_built 1
read_sdc $sdc
set_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $build/reports
file mkdir $reports

# Extracted parasitics for both corners. Extraction drops the router's
# patches from the database, so it runs in a session of its own
# (RLX_ECO_STEP=extract) and this one reads its SPEF.
if {[info exists ::env(RLX_ECO_STEP)] && $::env(RLX_ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_eco.spef
  exit 0
}
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_eco.spef
}
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC finds when it is read: read before the parasitics, it chose
# a register 16 ps later than the extracted mean on B0 run 9, so the flow
# read +15.6 ps on upd_in_ready[0] where sign-off read -0.6 ps (and B0 run
# 8 +7.7 against -4.1 ps on min_out_dist[12]). Read again on the extracted
# parasitics, it gives -0.8 ps.
read_sdc $sdc
set report [open $reports/6_eco_before.rpt w]
report_stage_slack $report
close $report
exec cat $reports/6_eco_before.rpt >@ stdout

# Every instance as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Setup repair by threshold voltage alone: every LVT or RVT cell on a
# failing path at SS takes its SLVT twin. A flavor swap keeps the cell's
# outline and pin shapes, so the routed wires stay as they are. Buffers or
# new sizes would need the touched nets routed again, and an incremental
# detailed route of this database broke connectivity on untouched nets and
# crashed (Tile clock tree and routing runs). The global router's callbacks
# follow every swap and crash unless its incremental mode is open; it is
# never closed, since no net is routed again. Paths within 15 ps of failing
# are swapped too: on B0 tile run 6 this extraction read +3.3 ps where
# sign-off read -2.0 ps on the same path, and on B0 run 8 the flow's worst
# setup was +7.7 ps where sign-off read -4.1 ps on the output
# min_out_dist[12]; the cause of that gap was not traced.
set setup_eco_margin 15.0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_route -start_incremental
set db [ord::get_db]
for {set round 1} {$round <= 4} {incr round} {
  set swaps 0
  foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_eco_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} faster]} {
        continue
      }
      set master [$db findMaster $faster]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr swaps
      }
    }
  }
  puts "eco: round $round, $swaps cells swapped"
  if {!$swaps} {
    break
  }
}

# Slew and load by threshold voltage: the driver of each pin over the
# kit's 320 ps, less 5%, or over its load limit takes its next faster
# flavor. The fetch list's long nets ended at 362 ps once routed on the
# tile's fifth run, where global routing had left them inside a 20% margin.
set_max_transition 304 [current_design]
for {set round 1} {$round <= 3} {incr round} {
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
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster] && ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
      continue
    }
    set master [$db findMaster $faster]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swaps
    }
  }
  puts "eco: slew round $round, [dict size $drivers] drivers over, $swaps swapped"
  if {!$swaps} {
    break
  }
}

# Hold by threshold voltage: on each path under the hold margin at FF or
# SS, with scan_en free so that shift paths count, one cell with setup
# slack to spare takes its next slower flavor, from the endpoint back. The
# capture register keeps its flavor, since its own hold time would move.
set setup_reserve 40.0
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
for {set round 1} {$round <= 6} {incr round} {
  # Output pins of each path by name first, since a slack query below
  # frees the paths
  set failing {}
  foreach corner {FF SS} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_eco_margin] {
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
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower] && ![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} {
        continue
      }
      if {[get_property $pin slack_max] < $setup_reserve || [$db findMaster $slower] eq "NULL"} {
        continue
      }
      dict set candidates [get_full_name $cell] [list $inst $slower]
      break
    }
  }
  foreach {inst slower} [concat {*}[dict values $candidates]] {
    $inst swapMaster [$db findMaster $slower]
  }
  puts "eco: hold round $round, [dict size $candidates] cells swapped to a slower flavor"
  if {![dict size $candidates]} {
    break
  }
}
set_case_analysis 0 $scan_enable

# Only flavor swaps, each cell otherwise as routed
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: new instance $name"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} {
    continue
  }
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {} ] ne [regsub {_ASAP7_75t_(L|R|SL)$} $new {}]} {
    error "eco: $name changed from $old to $new"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco: instances were removed"
}
puts "eco: $swapped cells swapped to another flavor"
stage_done $build/6_eco.odb

# Figures after the swaps, on the same parasitics, since no wire moved
set report [open $reports/6_eco.rpt w]
report_stage_slack $report
report_shift_hold $report $scan_enable
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes SS > $reports/6_eco_electrical.rpt
exec cat $reports/6_eco.rpt >@ stdout
