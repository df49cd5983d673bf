// Tile control: registers the window_clear and window_dump pulses for the
// tile, and owns the req_ stream. Fetch requests go out while no dump runs.
// A dump takes the four banks' row streams in turn, bank 0 to 3 for each row,
// so the beats leave in local vertex order with req_tlast on vertex 1023.
// Configuration words from the lane are registered onto cfg_.
module rlx_tile_control (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [2:0]  tile_id,

  // window pulses
  input  wire        window_clear,
  input  wire        window_dump,
  output wire        clear,
  output wire        dump,

  // fetch requests
  input  wire        request_valid,
  input  wire [63:0] request_data,
  output wire        request_ready,

  // bank dump streams
  input  wire [3:0]   dump_valid,
  input  wire [127:0] dump_dist,
  output wire [3:0]   dump_ready,

  // request/result stream
  output wire [63:0] req_tdata,
  output wire        req_tvalid,
  output wire        req_tlast,
  input  wire        req_tready,

  // configuration words
  input  wire        config_valid,
  input  wire [63:0] config_data,
  output wire [63:0] cfg_tdata,
  output wire        cfg_tvalid,

  output wire        idle
);

  // window pulses
  reg clear_q;
  reg dump_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
      dump_q <= 1'b0;
    end else begin
      clear_q <= window_clear;
      dump_q <= window_dump;
    end
  end

  assign clear = clear_q;
  assign dump = dump_q;

  // dump order
  reg        dumping;
  reg [9:0]  dump_vertex;
  wire [1:0] dump_bank = dump_vertex[1:0];
  wire       last_vertex = &dump_vertex;

  reg [31:0] bank_dist;

  always @* begin
    case (dump_bank)
      2'd0: bank_dist = dump_dist[31:0];
      2'd1: bank_dist = dump_dist[63:32];
      2'd2: bank_dist = dump_dist[95:64];
      default: bank_dist = dump_dist[127:96];
    endcase
  end

  // stream select
  reg         skid_valid;
  wire        beat_valid = dumping ? dump_valid[dump_bank] : request_valid;
  wire [64:0] beat = dumping ? {last_vertex, 1'b1, 18'd0, tile_id, dump_vertex, bank_dist}
                             : {1'b0, request_data};
  wire        take = beat_valid & ~skid_valid;
  wire        dump_take = dumping & take;

  assign request_ready = ~dumping & ~skid_valid;
  assign dump_ready = (dumping & ~skid_valid) ? (4'd1 << dump_bank) : 4'd0;

  // A clear aborts a dump, because the banks stop their dump streams on it.
  always @(posedge clk) begin
    if (!rst_n || clear_q) begin
      dumping <= 1'b0;
      dump_vertex <= 10'd0;
    end else if (dump_q) begin
      dumping <= 1'b1;
      dump_vertex <= 10'd0;
    end else if (dump_take) begin
      dumping <= ~last_vertex;
      dump_vertex <= dump_vertex + 10'd1;
    end
  end

  // output and skid registers
  reg        out_valid;
  reg [64:0] out_beat;
  reg [64:0] skid_beat;
  wire       out_clk;
  wire       skid_clk;

  wire out_load = ~out_valid | req_tready;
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
    out_beat <= skid_valid ? skid_beat : beat;
  end

  always @(posedge skid_clk) begin
    skid_beat <= beat;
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

  // No beat leaves at the first edge of a reset
  assign req_tvalid = out_valid & rst_n;
  assign req_tlast = out_beat[64];
  assign req_tdata = out_beat[63:0];

  // configuration words
  reg        cfg_valid_q;
  reg [63:0] cfg_data_q;
  wire       cfg_clk;

  rlx_clock_gate cfg_gate (
    .clk       (clk),
    .enable    (config_valid),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always @(posedge cfg_clk) begin
    cfg_data_q <= config_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= config_valid;
    end
  end

  assign cfg_tvalid = cfg_valid_q;
  assign cfg_tdata = cfg_data_q;

  assign idle = ~clear_q & ~dump_q & ~dumping & ~out_valid & ~skid_valid & ~cfg_valid_q;

endmodule
