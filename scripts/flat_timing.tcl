# Flat timing of the engine with every tile's own netlist and parasitics, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT_DIR)
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set engine_spef $::env(FLAT_ENGINE_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set tile_count $::env(FLAT_TILE_COUNT)
set sdc $::env(FLAT_SDC)
# Instances whose parasitics are left out, only for the fault test
set skipped_spefs [expr {[info exists ::env(FLAT_SKIP_SPEF)] ? $::env(FLAT_SKIP_SPEF) : {}}]
set label "$mode $corner"
file mkdir $out_dir
set failures 0

proc fail {text} {
  global label failures
  puts "FAIL: flat timing $label: $text"
  incr failures
}

proc finish {} {
  global failures label
  if {$failures} {
    puts "FAIL: flat timing $label: $failures problems"
    exit 1
  }
  puts "flat timing $label: done"
  exit 0
}

# Runs an input step with its messages in a file of their own. Any warning
# or error there stops the run, since a name that a reader drops would
# otherwise leave a net or an exception out without stopping anything.
proc checked {step body {allowed {}}} {
  global out_dir
  set file $out_dir/$step.msg
  set started [clock seconds]
  sta::redirect_file_begin $file
  set status [catch {uplevel 1 $body} message]
  sta::redirect_file_end
  puts "$step: [expr {[clock seconds] - $started}] s"
  set channel [open $file]
  set text [read $channel]
  close $channel
  puts -nonewline $text
  set problems 0
  foreach {line kind number} [regexp -all -inline -line {^(Warning|Error) (\d+)} $text] {
    if {$number ni $allowed} {
      incr problems
    }
  }
  if {$status} {
    fail "$step stopped: $message"
    finish
  }
  if {$problems} {
    fail "$step gave $problems warnings or errors, see $file"
    finish
  }
  return $message
}

# Inputs
set srams {fakeram7_256x34 fakeram7_128x64 fakeregfile_32x46 fakeregfile_128x64}
foreach file [concat [list $engine_netlist $engine_spef $tile_netlist $tile_spef $sdc] [lmap sram $srams { set sram build/lib/$sram.lib }]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "no file $file"
  }
}
if {$failures} {
  finish
}

# Libraries as in read_libraries of the flow setup, with the clock gates
# mended as signoff mends them: OpenSTA takes the condition of the falling
# arc of an ICG with ENA or SE held high as disabling its only clock arc, and
# shift mode holds SE high.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_dir $out_dir/liberty
file mkdir $liberty_dir
set libraries {}
foreach flavor {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $nldm/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date.lib.gz
  }
  set sequential $nldm/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  set channel [open $sequential]
  set text [read $channel]
  close $channel
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$mended} {
    fail "no clock gate arc to mend in $sequential"
  }
  set copy $liberty_dir/[file tail $sequential]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  lappend libraries $copy
}
foreach sram $srams {
  lappend libraries build/lib/$sram.lib
}
suppress_msg 1212
checked libraries {
  foreach library $libraries {
    read_liberty $library
  }
}

# Netlists: the tile is a module of the netlist, never a Liberty cell
checked link {
  read_verilog $tile_netlist
  read_verilog $engine_netlist
  if {![link_design -no_black_boxes rlx_engine]} {
    error "rlx_engine does not link"
  }
}
set tiles [get_cells -quiet -filter "ref_name == rlx_tile" *]
if {[llength $tiles] != $tile_count} {
  fail "[llength $tiles] instances of rlx_tile, not $tile_count"
}
set tile_paths {}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    fail "[get_full_name $tile] is a leaf cell, not the tile's netlist"
  }
  lappend tile_paths [get_full_name $tile]
}
puts "tiles: $tile_paths"
puts "cells: [llength [get_cells -hierarchical *]]"

# Parasitics, the tile's file once for each instance
proc read_parasitics {} {
  global engine_spef tile_spef tile_paths skipped_spefs
  read_spef $engine_spef
  foreach path $tile_paths {
    if {$path in $skipped_spefs} {
      puts "parasitics of $path left out"
      continue
    }
    read_spef -path $path $tile_spef
  }
}
checked parasitics {
  read_parasitics
}

# Constraints, as signoff reads them for the engine: its SDC with the mode,
# corner and role set, after the tree
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE [dict get {SS slow FF fast} $corner]
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::env($name) [set ::$name]
}
set ::clock_tree_built 1

# The engine's port budgets count from the mean clock arrival at its own
# registers, as in its sign-off run, where the tiles are Liberty cells. In
# the flat netlist the tiles' registers and SRAMs are registers too, and
# would move that mean, so they are left out while the SDC is read.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  global tile_paths
  set found {}
  foreach object [::sta::all_registers_flat {*}$args] {
    set name [get_full_name $object]
    set inside 0
    foreach path $tile_paths {
      if {[string first $path/ $name] == 0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend found $object
    }
  }
  return $found
}
checked constraints {
  source $sdc
}
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers

# Tile exceptions, as the tile's own constraints give them. The engine's SDC
# sees the tile as a cell and holds none of them.
checked tile_constraints {
  # SRAMs have one view for every corner, so they carry twice the derate
  set sram_cells [get_lib_cells {*/fakeram7_256x34 */fakeram7_128x64 */fakeregfile_32x46 */fakeregfile_128x64}]
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells

  foreach path $tile_paths {
    # Gray pointers into two-flop synchronizers, bounded by one noc_clk period
    set write_gray [get_cells $path/edge_buffer/write_gray\[*\]*]
    set read_gray [get_cells $path/edge_buffer/read_gray\[*\]*]
    set write_first_stage [get_pins $path/edge_buffer/write_sync/stage1\[*\]*/D]
    set read_first_stage [get_pins $path/edge_buffer/read_sync/stage1\[*\]*/D]
    set_max_delay 1000 -ignore_clock_latency -from $write_gray -to $write_first_stage
    # Hold between unrelated clocks is meaningless on the synchronizer's input
    set_false_path -hold -from $write_gray -to $write_first_stage
    set_max_delay 1000 -ignore_clock_latency -from $read_gray -to $read_first_stage
    # Hold between unrelated clocks is meaningless on the synchronizer's input
    set_false_path -hold -from $read_gray -to $read_first_stage
    # Reset feedthroughs that carry no transition in core_clk
    set_false_path -through [get_pins $path/core_rst_n] -through [get_pins [list $path/req_tvalid $path/upd_in_ready\[*\]]]
  }
}

# Analysis as signoff sets it
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Loads set by the SDC reach the reduced nets only through a fresh read
checked parasitics_again {
  read_parasitics
}

# Annotation: every loaded net carries parasitics. A driver whose net has no
# other pin (an SRAM output bit that nothing reads) needs none.
sta::redirect_file_begin $out_dir/annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set channel [open $out_dir/annotation.rpt]
set annotation [split [read $channel] \n]
close $channel
set counts {}
set loaded {}
set unloaded 0
foreach line $annotation {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      fail "annotation report names $name, which is no pin"
      continue
    }
    if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
      lappend loaded [get_full_name $pin]
    } else {
      incr unloaded
    }
  } elseif {[string trim $line] ne ""} {
    fail "annotation report line not read: $line"
  }
}
if {[dict size $counts] != 2} {
  fail "annotation report has no counts"
}
puts [format "annotation: %s unannotated, %s partly, %d of them loaded, %d unloaded" \
  [dict get $counts unannotated] [dict get $counts {partially unannotated}] [llength $loaded] $unloaded]
if {[llength $loaded]} {
  fail "[llength $loaded] loaded nets without parasitics, first [lrange $loaded 0 4]"
}
if {$failures} {
  finish
}

# Worst slack, total negative slack and worst path of a path group. A
# failing endpoint past the limit fails the run, since its total would be short.
set path_limit 200000
proc group_slack {delay group} {
  set worst [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $worst]} {
    return {}
  }
  # A path object lives only until the next search, so read it first
  set path [lindex $worst 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -path_group [list $group] -slack_max 0 \
      -group_path_count $::path_limit -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set value [get_property $path slack]
    if {![dict exists $ends $pin] || $value < [dict get $ends $pin]} {
      dict set ends $pin $value
    }
  }
  if {[dict size $ends] >= $::path_limit} {
    fail "$group $delay: $::path_limit failing endpoints or more, the total is short"
  }
  set total 0.0
  foreach value [dict values $ends] {
    set total [expr {$total + $value}]
  }
  return [list $slack $total [dict size $ends] $start $end]
}

# Scan enable as the mode holds it, at every clock gate and scan flop
set scan_value [dict get {func 0 shift 1} $mode]
set scan_cells [concat [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] \
  [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*" *]]
set scan_other {}
foreach cell $scan_cells {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  if {[sta::pin_sim_logic_value $pin] ne $scan_value} {
    lappend scan_other [get_full_name $pin]
  }
}
puts "scan enable: [llength $scan_cells] SE pins, [llength $scan_other] not at $scan_value"
if {![llength $scan_cells] || [llength $scan_other]} {
  fail "[llength $scan_other] of [llength $scan_cells] SE pins not at $scan_value, first [lrange $scan_other 0 4]"
}

# Slack of every path group. The clocks are asynchronous and their periods
# have no common multiple within sta's reach (warning 1010), as in the
# engine's own sign-off run. sta then checks a crossing without an exception
# between the closest edges it finds (launch at 9999 ps, capture at 10000 in
# a two-flop test), so such a path fails here rather than passing unseen.
set rows {}
checked timing {
  set groups [lsort -unique [concat [lmap clock [all_clocks] { get_name $clock }] [sta::path_group_names]]]
  foreach group $groups {
    foreach {check delay} {setup max hold min} {
      lappend rows [string map {" " _} $group] $check [group_slack $delay $group]
    }
  }
} {1010}

# Results, one line a path group and check
set result [open $out_dir/result.txt w]
puts $result "session $mode $corner"
puts $result "applied sdc $sdc, clocks propagated, on_chip_variation, recovery and removal, gated clock checks"
set channel [open $sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(set_clock_uncertainty|set_timing_derate)\s} $line]} {
    puts $result "applied [file tail $sdc]: [string trim $line]"
  }
}
close $channel
puts $result "applied tile exceptions for [llength $tile_paths] instances, SRAM cell derate 0.90 early 1.10 late"
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $result [format "applied clock %s period %.1f ps" $name [get_property $clock period]]
}
foreach reference [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $reference ,] clock pin
  puts $result "applied port delays of $clock from $pin"
}
puts $result "applied scan_en $scan_value at [llength $scan_cells] clock gates and scan flops"
set timed 0
foreach {group check row} $rows {
  if {![llength $row]} {
    puts $result "slack $mode $corner $group $check none"
    continue
  }
  incr timed
  lassign $row worst total failing start end
  puts $result [format "slack %s %s %s %s %.2f %.2f %d %s %s" $mode $corner $group $check $worst $total $failing $start $end]
}
close $result
if {!$timed} {
  fail "no timed path"
}

# Reports of the worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out_dir/hold.rpt
exec cat $out_dir/result.txt >@ stdout
finish
