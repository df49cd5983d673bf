// Tile minimum and idle bit on the west-to-east row chain. The own minimum
// over the four flagged minimums and the queued minimum is formed in two
// registered steps, so the chain stage itself holds a single compare. The own
// idle bit is delayed with it, which keeps both a snapshot of the same cycle.
module rlx_min_chain (
  input  wire         clk,
  input  wire         rst_n,

  // own minimum and idle parts
  input  wire [127:0] flagged_min,
  input  wire [31:0]  queued_min,
  input  wire [3:0]   bank_idle,
  input  wire         frontier_idle,
  input  wire         other_idle,

  // chain
  input  wire [31:0]  min_in_dist,
  input  wire         min_in_idle,
  output wire [31:0]  min_out_dist,
  output wire         min_out_idle
);

  localparam [31:0] INFINITY = 32'hFFFF_FFFF;

  reg  [31:0] pair_low;
  reg  [31:0] pair_high;
  reg  [31:0] queued;
  reg         parts_idle;
  reg  [31:0] own_min;
  reg         own_idle;
  reg  [31:0] chain_min;
  reg         chain_idle;

  // bank pairs
  wire [31:0] bank_0 = flagged_min[31:0];
  wire [31:0] bank_1 = flagged_min[63:32];
  wire [31:0] bank_2 = flagged_min[95:64];
  wire [31:0] bank_3 = flagged_min[127:96];
  wire [31:0] low_pair = (bank_1 < bank_0) ? bank_1 : bank_0;
  wire [31:0] high_pair = (bank_3 < bank_2) ? bank_3 : bank_2;

  // own minimum
  wire [31:0] banks_min = (pair_high < pair_low) ? pair_high : pair_low;
  wire [31:0] tile_min = (queued < banks_min) ? queued : banks_min;

  // chain stage
  wire [31:0] passed_min = (min_in_dist < own_min) ? min_in_dist : own_min;

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_low <= INFINITY;
      pair_high <= INFINITY;
      queued <= INFINITY;
      parts_idle <= 1'b0;
      own_min <= INFINITY;
      own_idle <= 1'b0;
      chain_min <= INFINITY;
      chain_idle <= 1'b0;
    end else begin
      pair_low <= low_pair;
      pair_high <= high_pair;
      queued <= queued_min;
      parts_idle <= (&bank_idle) & frontier_idle & other_idle;
      own_min <= tile_min;
      own_idle <= parts_idle;
      chain_min <= passed_min;
      chain_idle <= own_idle & min_in_idle;
    end
  end

  assign min_out_dist = chain_min;
  assign min_out_idle = chain_idle;

endmodule
