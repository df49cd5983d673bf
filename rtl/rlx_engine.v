// Shortest-path relaxation engine: eight tiles in two rows of four about the
// spine, with the update crossbar, the window bound from the row chains, the
// run sequencer, the request stream merge and the lane stages between them.
// Tiles 0 to 3 form the lower row and tiles 4 to 7 the upper row, each with
// its own minimum chain from west to east.
module rlx_engine (
  input  wire         core_clk,
  input  wire         noc_clk,
  input  wire         rst_n,

  // edge lanes
  input  wire [511:0] edge_tdata,
  input  wire [7:0]   edge_tvalid,
  input  wire [7:0]   edge_tlast,
  output wire [7:0]   edge_tready,

  // requests and dump
  output wire [63:0]  req_tdata,
  output wire         req_tvalid,
  output wire         req_tlast,
  input  wire         req_tready,

  // status
  output wire         status_busy,
  output wire         status_done,
  output wire         status_error,

  // scan
  input  wire         scan_en,
  input  wire [10:0]  scan_in,
  output wire [10:0]  scan_out
);

  localparam [31:0] INFINITY = 32'hFFFF_FFFF;

  wire         core_rst_n;
  wire         noc_rst_n;

  // tile lanes after the lane stages
  wire [511:0] lane_tdata;
  wire [7:0]   lane_tvalid;
  wire [7:0]   lane_tlast;
  wire [7:0]   lane_tready;

  // tile request streams
  wire [511:0] tile_req_tdata;
  wire [7:0]   tile_req_tvalid;
  wire [7:0]   tile_req_tlast;
  wire [7:0]   tile_req_tready;

  // configuration
  wire [511:0] tile_cfg_tdata;
  wire [7:0]   tile_cfg_tvalid;
  wire [7:0]   tile_cfg_error;

  // updates
  wire [367:0] upd_out_data;
  wire [7:0]   upd_out_valid;
  wire [7:0]   upd_out_ready;
  wire [15:0]  upd_in_valid;
  wire [735:0] upd_in_data;
  wire [31:0]  upd_in_ready;

  // chains, one link more than tiles per row
  wire [319:0] chain_dist;
  wire [9:0]   chain_idle;
  wire [8:0]   noc_scan;

  // window and sequencing
  wire [32:0]  window_bound;
  wire         window_clear;
  wire         window_dump;
  wire         rows_idle;
  wire         restart;
  wire         quiet;
  wire         seed_valid;
  wire [45:0]  seed_data;
  wire [31:0]  delta;
  wire         crossbar_empty;
  wire         crossbar_sending;
  wire         stream_empty;
  wire         dump_last;

  // Resets
  rlx_reset_sync u_reset_sync (
    .core_clk   (core_clk),
    .noc_clk    (noc_clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .noc_rst_n  (noc_rst_n)
  );

  // West ends of both rows
  assign chain_dist[31:0] = INFINITY;
  assign chain_idle[0] = 1'b1;
  assign chain_dist[191:160] = INFINITY;
  assign chain_idle[5] = 1'b1;

  // Tiles and lane stages. Tile t links chain entries row*5+column and the next.
  assign noc_scan[0] = scan_in[9];

  genvar tile_index;
  generate
    for (tile_index = 0; tile_index < 8; tile_index = tile_index + 1) begin : tile
      localparam LINK = (tile_index / 4) * 5 + (tile_index % 4);
      wire [1:0] tile_scan_out;

      rlx_lane_stage u_lane_stage (
        .clk        (noc_clk),
        .rst_n      (noc_rst_n),
        .scan_en    (scan_en),
        .in_tdata   (edge_tdata[64*tile_index +: 64]),
        .in_tvalid  (edge_tvalid[tile_index]),
        .in_tlast   (edge_tlast[tile_index]),
        .in_tready  (edge_tready[tile_index]),
        .out_tdata  (lane_tdata[64*tile_index +: 64]),
        .out_tvalid (lane_tvalid[tile_index]),
        .out_tlast  (lane_tlast[tile_index]),
        .out_tready (lane_tready[tile_index])
      );

      rlx_tile u_tile (
        .core_clk      (core_clk),
        .noc_clk       (noc_clk),
        .core_rst_n    (core_rst_n),
        .noc_rst_n     (noc_rst_n),
        .scan_en       (scan_en),
        .scan_in       ({noc_scan[tile_index], scan_in[tile_index]}),
        .scan_out      (tile_scan_out),
        .cfg_tile_id   (tile_index[2:0]),
        .edge_tdata    (lane_tdata[64*tile_index +: 64]),
        .edge_tvalid   (lane_tvalid[tile_index]),
        .edge_tlast    (lane_tlast[tile_index]),
        .edge_tready   (lane_tready[tile_index]),
        .req_tdata     (tile_req_tdata[64*tile_index +: 64]),
        .req_tvalid    (tile_req_tvalid[tile_index]),
        .req_tlast     (tile_req_tlast[tile_index]),
        .req_tready    (tile_req_tready[tile_index]),
        .cfg_tdata     (tile_cfg_tdata[64*tile_index +: 64]),
        .cfg_tvalid    (tile_cfg_tvalid[tile_index]),
        .cfg_error     (tile_cfg_error[tile_index]),
        .upd_in_valid  (upd_in_valid[2*tile_index +: 2]),
        .upd_in_data   (upd_in_data[92*tile_index +: 92]),
        .upd_in_ready  (upd_in_ready[4*tile_index +: 4]),
        .upd_out_data  (upd_out_data[46*tile_index +: 46]),
        .upd_out_valid (upd_out_valid[tile_index]),
        .upd_out_ready (upd_out_ready[tile_index]),
        .window_bound  (window_bound),
        .window_clear  (window_clear),
        .window_dump   (window_dump),
        .min_in_dist   (chain_dist[32*LINK +: 32]),
        .min_in_idle   (chain_idle[LINK]),
        .min_out_dist  (chain_dist[32*(LINK + 1) +: 32]),
        .min_out_idle  (chain_idle[LINK + 1])
      );

      assign scan_out[tile_index] = tile_scan_out[0];
      assign noc_scan[tile_index + 1] = tile_scan_out[1];
    end
  endgenerate

  // The engine's own chains are stitched with the scan flops in layout, so the
  // RTL ties their outputs low.
  assign scan_out[8] = 1'b0;
  assign scan_out[9] = noc_scan[8];
  assign scan_out[10] = 1'b0;

  // Update crossbar
  rlx_crossbar u_crossbar (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (upd_out_valid),
    .in_data        (upd_out_data),
    .in_ready       (upd_out_ready),
    .seed_valid     (seed_valid),
    .seed_data      (seed_data),
    .out_valid      (upd_in_valid),
    .out_data       (upd_in_data),
    .out_bank_ready (upd_in_ready),
    .empty          (crossbar_empty),
    .sending        (crossbar_sending)
  );

  // Window bound from the east ends of both rows
  rlx_min_reduce u_min_reduce (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .lower_dist   (chain_dist[159:128]),
    .lower_idle   (chain_idle[4]),
    .upper_dist   (chain_dist[319:288]),
    .upper_idle   (chain_idle[9]),
    .delta        (delta),
    .window_bound (window_bound),
    .rows_idle    (rows_idle)
  );

  rlx_termination u_termination (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .restart          (restart),
    .rows_idle        (rows_idle),
    .crossbar_empty   (crossbar_empty),
    .crossbar_sending (crossbar_sending),
    .stream_empty     (stream_empty),
    .quiet            (quiet)
  );

  rlx_config u_config (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_tdata    (tile_cfg_tdata[63:0]),
    .cfg_tvalid   (tile_cfg_tvalid),
    .cfg_error    (tile_cfg_error),
    .quiet        (quiet),
    .dump_last    (dump_last),
    .window_clear (window_clear),
    .window_dump  (window_dump),
    .restart      (restart),
    .seed_valid   (seed_valid),
    .seed_data    (seed_data),
    .delta        (delta),
    .status_busy  (status_busy),
    .status_done  (status_done),
    .status_error (status_error)
  );

  rlx_stream_mux u_stream_mux (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .tile_tdata  (tile_req_tdata),
    .tile_tvalid (tile_req_tvalid),
    .tile_tlast  (tile_req_tlast),
    .tile_tready (tile_req_tready),
    .req_tdata   (req_tdata),
    .req_tvalid  (req_tvalid),
    .req_tlast   (req_tlast),
    .req_tready  (req_tready),
    .dump_start  (window_dump),
    .dump_last   (dump_last),
    .empty       (stream_empty)
  );

endmodule
