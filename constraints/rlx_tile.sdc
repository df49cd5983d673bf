# rlx_tile constraints in ps and fF; SIGNOFF_MODE selects func (default), shift or views

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift views}} {
  error "rlx_tile.sdc: no mode $mode"
}

# Clocks
if {$mode ne "shift"} {
  set core_period 1111
  set noc_period 1000
} else {
  set core_period 10000
  set noc_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name noc_clk -period $noc_period [get_ports noc_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The kit gives the SRAMs one view, which every corner reads, so they carry
# twice the derate of cells that have a view per corner.
set sram_cells [get_lib_cells {*/fakeram7_256x34 */fakeram7_128x64 */fakeregfile_32x46 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Scan enable. The views mode is the functional one, for the tile's timing
# views.
if {$mode in {func views}} {
  # Functional mode: scan flops take D and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode: scan flops take SI and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads. The views mode leaves the clock ports undriven, because
# write_timing_model would add the driver's delay to every arc of the views.
set clock_ports [get_ports {core_clk noc_clk}]
if {$mode eq "views"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] $clock_ports]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set noc [at_mean_arrival noc_clk]

# Port groups
set update_in    [get_ports {upd_in_valid[*] upd_in_data[*]}]
set update_ready [get_ports {upd_in_ready[*]}]
set update_out   [get_ports {upd_out_valid upd_out_data[*]}]
set request_out  [get_ports {req_tvalid req_tdata[*] req_tlast}]
set config_out   [get_ports {cfg_tvalid cfg_tdata[*] cfg_error}]
set window_in    [get_ports {window_bound[*] window_clear window_dump}]
set chain_in     [get_ports {min_in_dist[*] min_in_idle}]
set chain_out    [get_ports {min_out_dist[*] min_out_idle}]
set lane_in      [get_ports {edge_tdata[*] edge_tvalid edge_tlast}]
set lane_ready   [get_ports edge_tready]
set core_scan_in  [get_ports {scan_in[0]}]
set core_scan_out [get_ports {scan_out[0]}]
set noc_scan_in   [get_ports {scan_in[1]}]
set noc_scan_out  [get_ports {scan_out[1]}]

if {$mode eq "shift"} {
  # Shift: every port gets 20% of the 10 ns period on the outside
  set noc_inputs [get_ports {edge_tdata[*] edge_tvalid edge_tlast noc_rst_n scan_in[1]}]
  set noc_outputs [get_ports {edge_tready scan_out[1]}]
  set core_inputs [delete_from_list [all_inputs] [concat $noc_inputs $clock_ports [get_ports scan_en]]]
  set core_outputs [delete_from_list [all_outputs] $noc_outputs]
  set_input_delay {*}$core -max 2000 $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  set_output_delay {*}$core -max 2000 $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs
  set_input_delay {*}$noc -max 2000 $noc_inputs
  set_input_delay {*}$noc -min 0 $noc_inputs
  set_output_delay {*}$noc -max 2000 $noc_outputs
  set_output_delay {*}$noc -min 0 $noc_outputs
} else {
  # Update ports, core_clk. The crossbar's output registers in the spine
  # reach the farthest tile in about 400 ps (clock to output 60 ps, 300 um of
  # buffered wire); the tile registers the update at the port, which needs
  # an input buffer, setup and 30 ps of uncertainty. The engine keeps 778 ps
  # (70%) and the tile 333 ps. upd_in_ready leaves a register in the bank
  # near the south edge and crosses the tile in about 200 ps, so the engine's
  # allocator keeps 778 ps. upd_out_ leaves the relax output register and
  # feeds the crossbar's input buffer, budgeted the same way. upd_out_ready
  # comes from a crossbar register and stalls the relax stage inside the
  # tile, which keeps half the period for that logic.
  set_input_delay {*}$core -max 778 $update_in
  set_input_delay {*}$core -min 0 $update_in
  set_output_delay {*}$core -max 778 $update_ready
  set_output_delay {*}$core -min 0 $update_ready
  set_output_delay {*}$core -max 778 $update_out
  set_output_delay {*}$core -min 0 $update_out
  set_input_delay {*}$core -max 556 [get_ports upd_out_ready]
  set_input_delay {*}$core -min 0 [get_ports upd_out_ready]

  # Request stream and configuration words, core_clk. Both leave registers
  # and meet the engine's stream multiplexer and configuration decoder in the
  # spine, which keep 778 ps. req_tready steers the request register and the
  # dump inside the tile, which keeps half the period.
  set_output_delay {*}$core -max 778 $request_out
  set_output_delay {*}$core -min 0 $request_out
  set_output_delay {*}$core -max 778 $config_out
  set_output_delay {*}$core -min 0 $config_out
  set_input_delay {*}$core -max 556 [get_ports req_tready]
  set_input_delay {*}$core -min 0 [get_ports req_tready]

  # Window broadcast, core_clk. One register in the spine drives all eight
  # tiles (about 350 um), and each bank registers the bound again near the
  # south edge, 80 um from the pins. The engine keeps 667 ps (60%) and the
  # tile 444 ps.
  set_input_delay {*}$core -max 667 $window_in
  set_input_delay {*}$core -min 0 $window_in

  # Minimum chain, core_clk. Neighbouring tiles face each other across a
  # channel of at most 12 um, so the engine's part is about 50 ps. The input
  # side holds the tile's compare of two 32-bit minimums and keeps 778 ps
  # (input delay 30%); the output leaves a register and keeps 278 ps (output
  # delay 75%). The two delays add to the period plus 55 ps of channel.
  set_input_delay {*}$core -max 333 $chain_in
  set_input_delay {*}$core -min 0 $chain_in
  set_output_delay {*}$core -max 833 $chain_out
  set_output_delay {*}$core -min 0 $chain_out

  # Static and reset inputs, core_clk. The tile number is tied in the engine.
  # core_rst_n leaves the engine's synchronizer and fans out to every
  # register with a reset and into clock gate enables, so the tile keeps 60%
  # of the period for its tree; the engine's broadcast gets 444 ps.
  set_input_delay {*}$core -max 556 [get_ports {cfg_tile_id[*]}]
  set_input_delay {*}$core -min 0 [get_ports {cfg_tile_id[*]}]
  set_input_delay {*}$core -max 444 [get_ports core_rst_n]
  set_input_delay {*}$core -min 0 [get_ports core_rst_n]

  # req_tvalid and upd_in_ready are registers ANDed with core_rst_n. No
  # transition reaches them from core_rst_n in the tile's clock: a fall is the
  # engine's asynchronous clear, and at a rise the registers still hold the
  # low that reset loaded, so the AND stays low. The testbench asserts both
  # outputs low in the first cycle after core_rst_n rises.
  set_false_path -from [get_ports core_rst_n] -to [get_ports {req_tvalid upd_in_ready[*]}]

  # Edge lane, noc_clk. The lane stage register in the spine sits next to
  # the tile's north edge, while the tile compares its buffer pointers with
  # the beat's tvalid before the ready register (eight gates after the input
  # buffers); the engine keeps 450 ps and the tile 550 ps. On engine run 6
  # the lane stage's data reached the tile pins at most 305 ps after the
  # engine's mean noc_clk arrival at SS.
  set_input_delay {*}$noc -max 450 $lane_in
  set_input_delay {*}$noc -min 0 $lane_in

  # edge_tready is the AND of a register and noc_rst_n, so noc_rst_n passes
  # straight through the tile. In the engine's placement the reset reached
  # the tile pins 437 ps after the clock and the lane stage's ready logic
  # took 212 ps with the clock gate's setup, so the engine keeps 440 ps on
  # noc_rst_n and 250 ps after edge_tready, and the tile 280 ps for the gate
  # and its wires.
  set_output_delay {*}$noc -max 250 $lane_ready
  set_output_delay {*}$noc -min 0 $lane_ready
  set_input_delay {*}$noc -max 440 [get_ports noc_rst_n]
  set_input_delay {*}$noc -min 0 [get_ports noc_rst_n]

  # Scan ports outside shift: 20% of their chain's clock
  set_input_delay {*}$core -max [expr {0.2 * $core_period}] $core_scan_in
  set_input_delay {*}$core -min 0 $core_scan_in
  set_output_delay {*}$core -max [expr {0.2 * $core_period}] $core_scan_out
  set_output_delay {*}$core -min 0 $core_scan_out
  set_input_delay {*}$noc -max [expr {0.2 * $noc_period}] $noc_scan_in
  set_input_delay {*}$noc -min 0 $noc_scan_in
  set_output_delay {*}$noc -max [expr {0.2 * $noc_period}] $noc_scan_out
  set_output_delay {*}$noc -min 0 $noc_scan_out
}

# Edge buffer pointers
set write_gray [get_cells {edge_buffer/write_gray[*]*}]
set read_gray [get_cells {edge_buffer/read_gray[*]*}]
set write_first_stage [get_pins {edge_buffer/write_sync/stage1[*]*/D}]
set read_first_stage [get_pins {edge_buffer/read_sync/stage1[*]*/D}]

# The Gray write pointer crosses from noc_clk into core_clk through a
# two-flop synchronizer. Its bits must land within one noc_clk period of each
# other for the Gray code to hold, so the path is bounded by one noc period
# instead of being timed between the two unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from $write_gray -to $write_first_stage
# Hold between unrelated clocks is meaningless on the synchronizer's input
set_false_path -hold -from $write_gray -to $write_first_stage

# The Gray read pointer crosses back from core_clk into noc_clk, bounded the
# same way
set_max_delay 1000 -ignore_clock_latency -from $read_gray -to $read_first_stage
# Hold between unrelated clocks is meaningless on the synchronizer's input
set_false_path -hold -from $read_gray -to $read_first_stage
