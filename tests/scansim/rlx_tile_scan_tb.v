// Scan shift through both chains of the placed tile netlist
`timescale 1ns / 1ps

module rlx_tile_scan_tb;

  reg         core_clk = 1'b0;
  reg         noc_clk = 1'b0;
  reg  [1:0]  scan_in = 2'bxx;
  wire [1:0]  scan_out;

  integer chain_length [0:1];
  integer length_0;
  integer length_1;
  integer cycles;
  integer seed;
  integer errors [0:1];
  integer early [0:1];
  integer compared [0:1];
  reg     pattern [0:1][0:65535];

  always #5 core_clk = ~core_clk;
  always #5 noc_clk = ~noc_clk;

  // functional inputs held at known values
  rlx_tile dut (
    .core_clk      (core_clk),
    .noc_clk       (noc_clk),
    .core_rst_n    (1'b0),
    .noc_rst_n     (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_tile_id   (3'd0),
    .edge_tdata    (64'd0),
    .edge_tvalid   (1'b0),
    .edge_tlast    (1'b0),
    .edge_tready   (),
    .req_tdata     (),
    .req_tvalid    (),
    .req_tlast     (),
    .req_tready    (1'b0),
    .cfg_tdata     (),
    .cfg_tvalid    (),
    .cfg_error     (),
    .upd_in_valid  (2'b00),
    .upd_in_data   (92'd0),
    .upd_in_ready  (),
    .upd_out_data  (),
    .upd_out_valid (),
    .upd_out_ready (1'b0),
    .window_bound  (33'd0),
    .window_clear  (1'b0),
    .window_dump   (1'b0),
    .min_in_dist   (32'd0),
    .min_in_idle   (1'b1),
    .min_out_dist  (),
    .min_out_idle  ()
  );

  // At the falling edge after n rising edges, a chain of N flops shows the
  // bit applied before rising edge n - N. Before that its last flop still
  // holds the unknown start state, so a shorter chain shows up as early
  // known bits and a longer one as X or wrong bits.
  task automatic shift(input integer chain);
    integer n;
    reg observed;
    begin
      for (n = 0; n < cycles; n = n + 1) begin
        if (chain == 0)
          @(negedge core_clk);
        else
          @(negedge noc_clk);
        observed = scan_out[chain];
        if (n < chain_length[chain]) begin
          if (observed !== 1'bx)
            early[chain] = early[chain] + 1;
        end else begin
          compared[chain] = compared[chain] + 1;
          if (observed !== pattern[chain][n - chain_length[chain]]) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= 3)
              $display("chain %0d: bit %0d reads %b, %b applied", chain, n - chain_length[chain],
                       observed, pattern[chain][n - chain_length[chain]]);
          end
        end
        scan_in[chain] = pattern[chain][n];
      end
    end
  endtask

  initial begin : run
    integer chain;
    integer n;
    if (!$value$plusargs("chain0=%d", length_0) || !$value$plusargs("chain1=%d", length_1)) begin
      $display("SCAN FAIL: chain lengths not given");
      $finish;
    end
    chain_length[0] = length_0;
    chain_length[1] = length_1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // load every flop with the pattern, then unload it
    cycles = 2 * chain_length[0] + 64;
    if (cycles > 65536) begin
      $display("SCAN FAIL: %0d cycles exceed the pattern store", cycles);
      $finish;
    end
    for (chain = 0; chain < 2; chain = chain + 1) begin
      errors[chain] = 0;
      early[chain] = 0;
      compared[chain] = 0;
      for (n = 0; n < cycles; n = n + 1)
        pattern[chain][n] = $random(seed);
    end

    fork
      shift(0);
      shift(1);
    join

    for (chain = 0; chain < 2; chain = chain + 1) begin
      if (errors[chain] == 0 && early[chain] == 0 && compared[chain] > chain_length[chain])
        $display("SCAN PASS chain %0d: %0d flops, %0d bits back in order after %0d cycles",
                 chain, chain_length[chain], compared[chain], chain_length[chain]);
      else
        $display("SCAN FAIL chain %0d: %0d flops, %0d of %0d bits wrong, %0d known before %0d cycles",
                 chain, chain_length[chain], errors[chain], compared[chain], early[chain], chain_length[chain]);
    end
    $finish;
  end

endmodule
