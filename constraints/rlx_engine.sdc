# rlx_engine constraints in ps and fF; SIGNOFF_MODE selects func (default) or shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "rlx_engine.sdc: no mode $mode"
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

# Scan enable
if {$mode eq "func"} {
  # Functional mode: scan flops take D and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode: scan flops take SI and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set noc [at_mean_arrival noc_clk]

# Port groups
set lane_in     [get_ports {edge_tdata[*] edge_tvalid[*] edge_tlast[*]}]
set lane_ready  [get_ports {edge_tready[*]}]
set stream_out  [get_ports {req_tdata[*] req_tvalid req_tlast}]
set stream_in   [get_ports req_tready]
set status_out  [get_ports {status_busy status_done status_error}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set noc_scan_in   [get_ports {scan_in[9] scan_in[10]}]
set noc_scan_out  [get_ports {scan_out[9] scan_out[10]}]

if {$mode eq "shift"} {
  # Shift: every synchronous port gets 20% of the 10 ns period on the outside
  set core_inputs [concat $stream_in $core_scan_in]
  set core_outputs [concat $stream_out $status_out $core_scan_out]
  set noc_inputs [concat $lane_in $noc_scan_in]
  set noc_outputs [concat $lane_ready $noc_scan_out]
  set_input_delay {*}$core -max 2000 $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  set_output_delay {*}$core -max 2000 $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs
  set_input_delay {*}$noc -max 2000 $noc_inputs
  set_input_delay {*}$noc -min 0 $noc_inputs
  set_output_delay {*}$noc -max 2000 $noc_outputs
  set_output_delay {*}$noc -min 0 $noc_outputs
} else {
  # Edge lanes, noc_clk
  set_input_delay {*}$noc -max 450 $lane_in
  set_input_delay {*}$noc -min 0 $lane_in
  set_output_delay {*}$noc -max 450 $lane_ready
  set_output_delay {*}$noc -min 0 $lane_ready

  # Request and result stream, core_clk
  set_output_delay {*}$core -max 500 $stream_out
  set_output_delay {*}$core -min 0 $stream_out
  set_input_delay {*}$core -max 500 $stream_in
  set_input_delay {*}$core -min 0 $stream_in

  # Status, core_clk
  set_output_delay {*}$core -max 450 $status_out
  set_output_delay {*}$core -min 0 $status_out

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

# Reset synchronizers
set reset_clears [get_pins {u_reset_sync/core_stage*/RESETN u_reset_sync/noc_stage*/RESETN}]
set core_release [get_cells {u_reset_sync/core_stage2*}]
set release_first_stage [get_pins {u_reset_sync/noc_stage1*/D}]

# rst_n clears the synchronizer flops at once and is released through their
# second stages, so its recovery is bounded by one noc_clk period
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $reset_clears
# Removal needs no check: a first stage released too close to an edge is
# settled by its second stage, which samples a low at that edge either way
set_false_path -hold -from [get_ports rst_n] -to $reset_clears

# The core_clk reset release crosses into noc_clk through the noc pair, so
# noc_clk leaves reset last; bounded by one noc_clk period
set_max_delay 1000 -ignore_clock_latency -from $core_release -to $release_first_stage
# Hold between unrelated clocks is meaningless on the synchronizer's input
set_false_path -hold -from $core_release -to $release_first_stage

# Tiles
# The reset feedthroughs to a tile's req_tvalid and upd_in_ready carry no
# transition in core_clk, as the tile's own constraints give
set_false_path -through [get_pins {tile[*].u_tile/core_rst_n}] -through [get_pins {tile[*].u_tile/req_tvalid tile[*].u_tile/upd_in_ready[*]}]

# noc_rst_n reaches edge_tready through each lane stage's AND, and through
# each tile's noc_rst_n and edge_tready into its lane stage. Neither carries a
# transition in noc_clk. A fall is the asynchronous clear. noc_rst_n rises
# one noc_clk edge after the synchronizer's first stage, and at that earlier
# edge every ready register behind it loaded a low, so the ANDs stay low.
# rst_n is held through scan shift, so this holds in both modes.
# The tile testbench asserts the tile's edge_tready low in the first cycle
# after noc_rst_n rises.
set noc_release [get_cells {u_reset_sync/noc_stage2*}]
set_false_path -from $noc_release -to $lane_ready
set_false_path -through [get_pins {tile[*].u_tile/noc_rst_n}] -through [get_pins {tile[*].u_tile/edge_tready}]
# A tile ties the seed flag of its outgoing updates low, since only the
# engine seeds a run, and its timing view has no arc for a constant output
set_case_analysis 0 [get_pins {tile[*].u_tile/upd_out_data[45]}]
