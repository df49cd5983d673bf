// Engine minimum and window bound from the two row chains

module rlx_min_reduce (
  input  wire        clk,
  input  wire        rst_n,

  // east ends of the row chains
  input  wire [31:0] lower_dist,
  input  wire        lower_idle,
  input  wire [31:0] upper_dist,
  input  wire        upper_idle,

  input  wire [31:0] delta,

  output wire [32:0] window_bound,
  output wire        rows_idle
);

  localparam [31:0] INFINITY = 32'hFFFF_FFFF;

  reg  [31:0] lower_min;
  reg  [31:0] upper_min;
  reg  [1:0]  row_idle;
  reg  [31:0] engine_min;
  reg         both_idle;
  reg  [32:0] bound;

  wire [31:0] smaller = (upper_min < lower_min) ? upper_min : lower_min;

  always @(posedge clk) begin
    if (!rst_n) begin
      lower_min <= INFINITY;
      upper_min <= INFINITY;
      row_idle <= 2'b00;
      engine_min <= INFINITY;
      both_idle <= 1'b0;
      bound <= {1'b0, INFINITY};
    end else begin
      lower_min <= lower_dist;
      upper_min <= upper_dist;
      row_idle <= {upper_idle, lower_idle};
      engine_min <= smaller;
      both_idle <= &row_idle;
      bound <= {1'b0, engine_min} + {1'b0, delta};
    end
  end

  assign window_bound = bound;
  assign rows_idle = both_idle;

endmodule
