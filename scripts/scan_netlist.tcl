# Tile netlist and per-clock scan flop counts from the placed database

set database $::env(SCAN_DATABASE)
set out_dir $::env(SCAN_OUT_DIR)

read_db $database
source flow/scan.tcl
set block [ord::get_db_block]

write_verilog $out_dir/rlx_tile_placed.v

# Flops by clock port, found through clock gates and buffers
set counts [dict create core_clk 0 noc_clk 0]
set masters [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  dict incr masters $master_name
  if {[string match SDFH* $master_name]} {
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $counts $root]} {
      error "scan flop [$inst getName] on clock '$root'"
    }
    dict incr counts $root
  }
}

set chains [open $out_dir/chains.txt w]
puts $chains "0 [dict get $counts core_clk]"
puts $chains "1 [dict get $counts noc_clk]"
close $chains

set cells [open $out_dir/masters.txt w]
foreach name [lsort [dict keys $masters]] {
  puts $cells "$name [dict get $masters $name]"
}
close $cells
puts "scan flops: core_clk [dict get $counts core_clk], noc_clk [dict get $counts noc_clk]"
