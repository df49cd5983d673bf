# Netlist and per-clock scan flop counts of one placed level

set database $::env(SCAN_DATABASE)
set out_dir $::env(SCAN_OUT_DIR)

read_db $database
source flow/scan.tcl
set block [ord::get_db_block]
set design [$block getName]

write_verilog $out_dir/${design}_placed.v

# Flops by clock port, found through clock gates and buffers. A plain flop
# would sit outside every chain, so it stops the count. The reset
# synchronizers' flops with clear are kept out of scan on purpose and are
# only listed.
set counts [dict create core_clk 0 noc_clk 0]
set masters [dict create]
set plain {}
set reset_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  dict incr masters $master_name
  if {[string match SDFH* $master_name]} {
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $counts $root]} {
      error "scan flop [$inst getName] on clock '$root'"
    }
    dict incr counts $root
  } elseif {[string match DFFASRHQNx1_* $master_name] && [string match *reset_sync* [$inst getName]]} {
    lappend reset_flops [$inst getName]
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {$plain ne {}} {
  error "[llength $plain] flops without a scan input: [lrange $plain 0 9]"
}

set clocks [open $out_dir/clocks.txt w]
foreach clock {core_clk noc_clk} {
  puts $clocks "$clock [dict get $counts $clock]"
}
close $clocks

set cells [open $out_dir/masters.txt w]
foreach name [lsort [dict keys $masters]] {
  puts $cells "$name [dict get $masters $name]"
}
close $cells
puts "scan flops in $design: core_clk [dict get $counts core_clk], noc_clk [dict get $counts noc_clk]"
puts "reset synchronizer flops out of scan in $design: [llength $reset_flops] $reset_flops"
