// Register stage for one edge lane in the spine, on noc_clk. A two-entry skid
// buffer keeps the lane at one word a cycle while tready toward the host comes
// from a register. The register is gated with the synchronized reset, so
// tready falls as soon as rst_n does and no word is taken into logic in reset.
module rlx_lane_stage (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // from the lane pins
  input  wire [63:0] in_tdata,
  input  wire        in_tvalid,
  input  wire        in_tlast,
  output wire        in_tready,

  // to the tile
  output wire [63:0] out_tdata,
  output wire        out_tvalid,
  output wire        out_tlast,
  input  wire        out_tready
);

  reg         ready;
  reg         main_valid;
  reg  [64:0] main_word;
  reg         skid_valid;
  reg  [64:0] skid_word;
  wire        main_clk;
  wire        skid_clk;

  wire        take = in_tvalid & ready;
  wire        main_free = ~main_valid | out_tready;
  wire        main_load = main_free & (skid_valid | take);
  wire        skid_load = take & ~main_free;
  wire        skid_valid_next = skid_load | (skid_valid & ~main_free);

  // data registers
  rlx_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  rlx_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always @(posedge main_clk) begin
    main_word <= skid_valid ? skid_word : {in_tlast, in_tdata};
  end

  always @(posedge skid_clk) begin
    skid_word <= {in_tlast, in_tdata};
  end

  // handshake state
  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready <= ~skid_valid_next;
      main_valid <= main_load | (main_valid & ~out_tready);
      skid_valid <= skid_valid_next;
    end
  end

  assign in_tready = ready & rst_n;
  assign out_tvalid = main_valid;
  assign out_tdata = main_word[63:0];
  assign out_tlast = main_word[64];

endmodule
