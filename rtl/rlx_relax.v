// Relaxation of one edge a cycle: the source distance plus the edge weight,
// saturated at 0xFFFF_FFFE so a reached vertex never reads as unreached. The
// operands come straight from registers in the fetch unit and the edge
// buffer, and the sum is registered before it is saturated, so the carry
// chain has a cycle of its own. The update leaves on upd_out_ from a
// register with a skid register behind it, so the ready toward the fetch
// unit is a function of registers only.
module rlx_relax (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // edge from fetch
  input  wire        edge_valid,
  output wire        edge_ready,
  input  wire [31:0] edge_source_dist,
  input  wire [31:0] edge_weight,
  input  wire [12:0] edge_vertex,

  // update out
  output wire        upd_out_valid,
  output wire [45:0] upd_out_data,
  input  wire        upd_out_ready,

  output wire        idle
);

  localparam [31:0] SATURATED = 32'hFFFF_FFFE;

  reg        out_valid;
  reg [44:0] out_data;
  reg        skid_valid;
  reg [44:0] skid_data;

  // sum stage
  reg        sum_valid;
  reg [32:0] sum;
  reg [12:0] sum_vertex;
  wire       sum_clk;

  wire sum_move = sum_valid & ~skid_valid;
  wire sum_load = edge_valid & edge_ready;

  assign edge_ready = ~sum_valid | ~skid_valid;

  rlx_clock_gate sum_gate (
    .clk       (clk),
    .enable    (sum_load),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always @(posedge sum_clk) begin
    sum <= {1'b0, edge_source_dist} + {1'b0, edge_weight};
    sum_vertex <= edge_vertex;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= sum_load | (sum_valid & ~sum_move);
    end
  end

  // saturation
  wire        over = sum[32] | (&sum[31:0]);
  wire [31:0] candidate = over ? SATURATED : sum[31:0];
  wire [44:0] update = {sum_vertex, candidate};

  // output and skid registers
  wire       out_clk;
  wire       skid_clk;

  wire take = sum_move;
  wire out_load = ~out_valid | upd_out_ready;
  wire out_data_load = out_load & (skid_valid | take);
  wire skid_load = take & ~out_load;

  rlx_clock_gate out_gate (
    .clk       (clk),
    .enable    (out_data_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  rlx_clock_gate skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : update;
  end

  always @(posedge skid_clk) begin
    skid_data <= update;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= out_load ? (skid_valid | take) : 1'b1;
      skid_valid <= out_load ? 1'b0 : (skid_valid | take);
    end
  end

  assign upd_out_valid = out_valid;
  assign upd_out_data = {1'b0, out_data};
  assign idle = ~sum_valid & ~out_valid & ~skid_valid;

endmodule
