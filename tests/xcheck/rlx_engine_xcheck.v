// Four-state reset check of the engine control outputs
`timescale 1ns / 10fs

module rlx_engine_xcheck;

  localparam real CORE_HALF = 0.5555;
  localparam real NOC_HALF = 0.5;
  localparam real RESET_NS = 10.0;
  localparam integer CYCLES = 400;
  localparam integer PACKET_CYCLE = 200;

  reg          core_clk = 1'b0;
  reg          noc_clk = 1'b0;
  reg          rst_n = 1'b0;
  reg  [511:0] edge_tdata = 512'd0;
  reg  [7:0]   edge_tvalid = 8'd0;
  reg  [7:0]   edge_tlast = 8'd0;
  wire [7:0]   edge_tready;
  wire [63:0]  req_tdata;
  wire         req_tvalid;
  wire         req_tlast;
  reg          req_tready = 1'b1;
  wire         status_busy;
  wire         status_done;
  wire         status_error;
  reg          scan_en = 1'b0;
  reg  [10:0]  scan_in = 11'd0;
  wire [10:0]  scan_out;

  // Icarus 13 gives $isunknown of a concatenation as 1 even when every bit
  // is known, so the outputs are gathered into vectors and tested by XOR.
  wire [4:0]   core_control = {status_busy, status_done, status_error, req_tvalid, req_tlast};

  integer core_cycles = 0;
  integer noc_cycles = 0;
  integer unknown_cycles = 0;
  integer words_sent = 0;
  reg     checking = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(NOC_HALF) noc_clk = ~noc_clk;

  // no initialization of the design state
  rlx_engine dut (
    .core_clk     (core_clk),
    .noc_clk      (noc_clk),
    .rst_n        (rst_n),
    .edge_tdata   (edge_tdata),
    .edge_tvalid  (edge_tvalid),
    .edge_tlast   (edge_tlast),
    .edge_tready  (edge_tready),
    .req_tdata    (req_tdata),
    .req_tvalid   (req_tvalid),
    .req_tlast    (req_tlast),
    .req_tready   (req_tready),
    .status_busy  (status_busy),
    .status_done  (status_done),
    .status_error (status_error),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // control outputs, sampled mid-cycle
  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles = core_cycles + 1;
      if ((^core_control) === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 5)
          $display("unknown at %0.3f ns, core cycle %0d: busy %b done %b error %b req_tvalid %b req_tlast %b",
                   $realtime, core_cycles, status_busy, status_done, status_error, req_tvalid, req_tlast);
      end
    end
  end

  always @(negedge noc_clk) begin
    if (checking) begin
      noc_cycles = noc_cycles + 1;
      if ((^edge_tready) === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 5)
          $display("unknown at %0.3f ns: edge_tready %b", $realtime, edge_tready);
      end
    end
  end

  // DELTA of 0, then START: refused, so status_error must rise
  task send_config(input [3:0] number, input [31:0] value, input last);
    begin
      @(posedge noc_clk);
      edge_tdata[63:0] <= {1'b1, last, 2'b00, number, 24'd0, value};
      edge_tlast[0] <= last;
      edge_tvalid[0] <= 1'b1;
      @(posedge noc_clk);
      while (edge_tready[0] !== 1'b1)
        @(posedge noc_clk);
      edge_tvalid[0] <= 1'b0;
      edge_tlast[0] <= 1'b0;
      edge_tdata[63:0] <= 64'd0;
      words_sent = words_sent + 1;
    end
  endtask

  initial begin
    #(RESET_NS);
    @(negedge core_clk);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("XCHECK reset released at %0.3f ns", $realtime);

    repeat (PACKET_CYCLE) @(posedge core_clk);
    send_config(4'd0, 32'd0, 1'b0);
    send_config(4'd2, 32'd0, 1'b1);

    while (core_cycles < CYCLES)
      @(posedge core_clk);

    if (unknown_cycles != 0)
      $display("XCHECK FAIL: %0d sampled cycles with X or Z on a control output in %0d core_clk and %0d noc_clk cycles",
               unknown_cycles, core_cycles, noc_cycles);
    else if (status_error !== 1'b1 || status_busy !== 1'b0 || status_done !== 1'b0)
      $display("XCHECK FAIL: refused START gave busy %b done %b error %b, expected 0 0 1",
               status_busy, status_done, status_error);
    else
      $display("XCHECK PASS: no X or Z on control outputs in %0d core_clk and %0d noc_clk cycles after %0.1f ns of reset, refused START flagged",
               core_cycles, noc_cycles, RESET_NS);
    $finish;
  end

  // hang guard
  initial begin
    #(RESET_NS + 4.0 * CYCLES);
    $display("XCHECK FAIL: time-out, %0d config words sent", words_sent);
    $finish;
  end

endmodule
