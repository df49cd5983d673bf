# Register clock arrivals of one level at one corner, extracted parasitics; exits 1 on a miss

# Spread at most 10% of the period, the width of the band about the mean
# (5% either side) that sign-off holds port registers to
set spread_limit_share 0.10
# Latency limits (Clock budgets in the specification). In a tile, 350 ps:
# the 5% early and late derates cost about a tenth of a tree that two
# registers don't share, here 35 ps, near the 30 ps of setup uncertainty.
# At the engine, 600 ps from the spine's centre: about 295 ps of trunk to
# the farthest tile pin and the tile's own insertion.
set latency_limits {rlx_tile 350.0 rlx_engine 600.0}
# Where a level's latency counts from (Clock budgets in the specification):
# the tile's clock pin, and on the engine the trunk's buffer at the spine's
# centre, where the clock paths of an engine register and a tile register
# part
set latency_origins {
  rlx_tile {}
  rlx_engine {core_clk clkbuf_trunk_core_clk_centre/Y noc_clk clkbuf_trunk_noc_clk_centre/Y}
}

source flow/setup.tcl
set corner $::env(RLX_CORNER)
set database $::env(RLX_CHECK_DB)
set spef $::env(RLX_CHECK_SPEF)
foreach path [list $database $spef] {
  if {![file exists $path]} {
    puts "FAIL inputs: $path does not exist"
    exit 1
  }
}
read_db $database
read_libraries $corner
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

# Every driver with a load has parasitics; unread macro outputs and unused
# inputs have none
set failures 0
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "FAIL parasitics: no annotation report"
  exit 1
}
set block [ord::get_db_block]
set loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    puts "FAIL parasitics: unparsed line '$line'"
    exit 1
  }
  set db_net [$term getNet]
  set loads 0
  if {$db_net ne "NULL"} {
    foreach iterm [$db_net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    foreach bterm [$db_net getBTerms] {
      incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
    }
  }
  if {$loads > 0} {
    lappend loaded $name
  }
}
if {$loaded eq {}} {
  puts "PASS parasitics: $unannotated unannotated drivers, none with a load"
} else {
  puts "FAIL parasitics: [llength $loaded] unannotated drivers with loads [lrange $loaded 0 4]"
  incr failures
}

# Clock gates and macros are no sinks of the tree and are left out, as in
# the flow's final report
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {core_clk noc_clk} {
  if {![dict exists $arrivals $clock]} {
    puts "FAIL $clock/$corner: no register clocked"
    incr failures
    continue
  }
  set times {}
  dict for {pin corners} [dict get $arrivals $clock] {
    dict for {name time} $corners {
      lappend times [expr {$time * 1e12}]
    }
  }
  set period [expr {[[sta::find_clock $clock] period] * 1e12}]
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
  puts [format "%s %s: %d registers, first %.1f, mean %.1f, last %.1f ps" $clock $corner [llength $times] \
    [lindex $sorted 0] $mean [lindex $sorted end]]
  set spread_limit [expr {$spread_limit_share * $period}]
  set verdict [expr {$spread <= $spread_limit ? "PASS" : "FAIL"}]
  puts [format "%s %s/%s/spread: %.1f ps (limit %.1f ps)" $verdict $clock $corner $spread $spread_limit]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  set origins [dict get $latency_origins $level]
  set latency_limit_ps [dict get $latency_limits $level]
  set origin 0.0
  set origin_name "the clock port"
  if {[dict exists $origins $clock]} {
    set origin_name [dict get $origins $clock]
    set origin_pin [get_pins -quiet $origin_name]
    if {[llength $origin_pin] != 1} {
      puts "FAIL $clock/$corner/latency: no pin $origin_name"
      incr failures
      continue
    }
    # One corner is loaded, and sta names it default, as the register
    # arrivals above take it
    set origin_arrival [::clock_arrival::at_vertex [lindex [$origin_pin vertices] 0] rise]
    if {![dict exists $origin_arrival $clock] || [dict size [dict get $origin_arrival $clock]] != 1} {
      puts "FAIL $clock/$corner/latency: no single $clock arrival at $origin_name"
      incr failures
      continue
    }
    set origin [expr {[lindex [dict values [dict get $origin_arrival $clock]] 0] * 1e12}]
  }
  set latency [expr {[lindex $sorted end] - $origin}]
  set verdict [expr {$latency <= $latency_limit_ps ? "PASS" : "FAIL"}]
  puts [format "%s %s/%s/latency: mean %.1f, max %.1f ps, %.1f ps after %s at %.1f ps (limit %.1f ps)" $verdict $clock $corner \
    $mean [lindex $sorted end] $latency $origin_name $origin $latency_limit_ps]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

if {$failures > 0} {
  puts "CHECK FAIL: $failures items on $database at $corner"
  exit 1
}
puts "CHECK PASS: $database at $corner"
