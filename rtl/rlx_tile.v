// One tile of the relaxation engine, holding 1,024 vertices in four banks.
// Updates from the crossbar are registered at the port and routed to their
// bank by vertex bits 1:0. Popped vertices become fetch requests on req_, and
// the adjacency words that come back on the edge lane are paired with their
// source distance and relaxed into updates on upd_out_.
module rlx_tile #(
  parameter PENDING_DEPTH = 8
) (
  input  wire        core_clk,
  input  wire        noc_clk,
  input  wire        core_rst_n,
  input  wire        noc_rst_n,
  input  wire        scan_en,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out,
  input  wire [2:0]  cfg_tile_id,

  // edge lane
  input  wire [63:0] edge_tdata,
  input  wire        edge_tvalid,
  input  wire        edge_tlast,
  output wire        edge_tready,

  // requests and dump
  output wire [63:0] req_tdata,
  output wire        req_tvalid,
  output wire        req_tlast,
  input  wire        req_tready,

  // configuration words
  output wire [63:0] cfg_tdata,
  output wire        cfg_tvalid,
  output wire        cfg_error,

  // updates
  input  wire [1:0]  upd_in_valid,
  input  wire [91:0] upd_in_data,
  output wire [3:0]  upd_in_ready,
  output wire [45:0] upd_out_data,
  output wire        upd_out_valid,
  input  wire        upd_out_ready,

  // window
  input  wire [32:0] window_bound,
  input  wire        window_clear,
  input  wire        window_dump,

  // minimum chain
  input  wire [31:0] min_in_dist,
  input  wire        min_in_idle,
  output wire [31:0] min_out_dist,
  output wire        min_out_idle
);

  // Scan chains are stitched in layout, so the RTL ties scan_out low. The
  // edge_tlast bit repeats bit 62 of the word and is not stored.
  assign scan_out = 2'b00;

  wire clear;
  wire dump;

  // Update port registers keep the seed flag, the local vertex and the
  // distance. The tile bits of the vertex were used by the crossbar already.
  reg  [1:0]  port_valid;
  reg  [42:0] port_data_0;
  reg  [42:0] port_data_1;
  wire        port_clk_0;
  wire        port_clk_1;

  rlx_clock_gate port_gate_0 (
    .clk       (core_clk),
    .enable    (upd_in_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (port_clk_0)
  );

  rlx_clock_gate port_gate_1 (
    .clk       (core_clk),
    .enable    (upd_in_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (port_clk_1)
  );

  always @(posedge port_clk_0) begin
    port_data_0 <= {upd_in_data[45], upd_in_data[41:0]};
  end

  always @(posedge port_clk_1) begin
    port_data_1 <= {upd_in_data[91], upd_in_data[87:46]};
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_valid <= 2'b00;
    end else begin
      port_valid <= upd_in_valid;
    end
  end

  // bank routing, vertex bits 1:0
  reg  [3:0]  bank_upd_valid;
  reg  [31:0] bank_upd_row;
  reg  [127:0] bank_upd_dist;
  reg  [3:0]  bank_upd_seed;

  always @* begin : route
    integer b;
    reg select_0;
    reg select_1;
    for (b = 0; b < 4; b = b + 1) begin
      select_0 = port_valid[0] & (port_data_0[33:32] == b[1:0]);
      select_1 = port_valid[1] & (port_data_1[33:32] == b[1:0]);
      bank_upd_valid[b] = select_0 | select_1;
      bank_upd_row[8*b +: 8] = select_0 ? port_data_0[41:34] : port_data_1[41:34];
      bank_upd_dist[32*b +: 32] = select_0 ? port_data_0[31:0] : port_data_1[31:0];
      bank_upd_seed[b] = select_0 ? port_data_0[42] : port_data_1[42];
    end
  end

  // banks
  wire [3:0]   pop_req_valid;
  wire [7:0]   pop_req_row;
  wire [3:0]   pop_req_accept;
  wire [3:0]   pop_done_valid;
  wire [31:0]  pop_done_row;
  wire [127:0] pop_done_dist;
  wire         queue_room;
  wire [3:0]   push_decide;
  wire [3:0]   lower_valid;
  wire [127:0] lower_dist;
  wire [3:0]   push_valid;
  wire [3:0]   push_ready;
  wire [31:0]  push_row;
  wire [127:0] push_dist;
  wire [3:0]   dump_valid;
  wire [3:0]   dump_ready;
  wire [127:0] dump_dist;
  wire [127:0] flagged_min;
  wire [3:0]   bank_idle;

  genvar g;

  generate
    for (g = 0; g < 4; g = g + 1) begin : bank
      rlx_bank #(
        .PENDING_DEPTH (PENDING_DEPTH)
      ) unit (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .window_bound   (window_bound),
        .window_clear   (clear),
        .window_dump    (dump),
        .upd_valid      (bank_upd_valid[g]),
        .upd_row        (bank_upd_row[8*g +: 8]),
        .upd_dist       (bank_upd_dist[32*g +: 32]),
        .upd_seed       (bank_upd_seed[g]),
        .upd_ready      (upd_in_ready[g]),
        .pop_req_valid  (pop_req_valid[g]),
        .pop_req_row    (pop_req_row),
        .pop_req_accept (pop_req_accept[g]),
        .pop_done_valid (pop_done_valid[g]),
        .pop_done_row   (pop_done_row[8*g +: 8]),
        .pop_done_dist  (pop_done_dist[32*g +: 32]),
        .queue_room     (queue_room),
        .push_decide    (push_decide[g]),
        .lower_valid    (lower_valid[g]),
        .lower_dist     (lower_dist[32*g +: 32]),
        .push_valid     (push_valid[g]),
        .push_ready     (push_ready[g]),
        .push_row       (push_row[8*g +: 8]),
        .push_dist      (push_dist[32*g +: 32]),
        .dump_valid     (dump_valid[g]),
        .dump_ready     (dump_ready[g]),
        .dump_dist      (dump_dist[32*g +: 32]),
        .flagged_min    (flagged_min[32*g +: 32]),
        .idle           (bank_idle[g])
      );
    end
  endgenerate

  // frontier queues
  wire        pop_valid;
  wire        pop_ready;
  wire [9:0]  pop_vertex;
  wire [31:0] pop_dist;
  wire [31:0] queued_min;
  wire        frontier_idle;

  rlx_frontier frontier (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .window_clear   (clear),
    .push_valid     (push_valid),
    .push_ready     (push_ready),
    .push_row       (push_row),
    .push_dist      (push_dist),
    .push_decide    (push_decide),
    .lower_valid    (lower_valid),
    .lower_dist     (lower_dist),
    .queue_room     (queue_room),
    .pop_req_valid  (pop_req_valid),
    .pop_req_row    (pop_req_row),
    .pop_req_accept (pop_req_accept),
    .pop_done_valid (pop_done_valid),
    .pop_done_row   (pop_done_row),
    .pop_done_dist  (pop_done_dist),
    .pop_valid      (pop_valid),
    .pop_ready      (pop_ready),
    .pop_vertex     (pop_vertex),
    .pop_dist       (pop_dist),
    .queued_min     (queued_min),
    .idle           (frontier_idle)
  );

  // edge buffer
  wire        word_valid;
  wire [63:0] word_data;
  wire        word_ready;
  wire        buffer_empty;

  rlx_edge_buffer edge_buffer (
    .noc_clk     (noc_clk),
    .noc_rst_n   (noc_rst_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .edge_tdata  (edge_tdata),
    .edge_tvalid (edge_tvalid),
    .edge_tready (edge_tready),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_ready  (word_ready),
    .empty       (buffer_empty)
  );

  // fetch
  wire        request_valid;
  wire [63:0] request_data;
  wire        request_ready;
  wire        config_valid;
  wire [63:0] config_data;
  wire        edge_valid;
  wire        edge_ready;
  wire [31:0] edge_source_dist;
  wire [31:0] edge_weight;
  wire [12:0] edge_vertex;
  wire        fetch_idle;

  rlx_fetch fetch (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .tile_id          (cfg_tile_id),
    .clear            (clear),
    .pop_valid        (pop_valid),
    .pop_ready        (pop_ready),
    .pop_vertex       (pop_vertex),
    .pop_dist         (pop_dist),
    .request_valid    (request_valid),
    .request_data     (request_data),
    .request_ready    (request_ready),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_ready       (word_ready),
    .config_valid     (config_valid),
    .config_data      (config_data),
    .edge_valid       (edge_valid),
    .edge_source_dist (edge_source_dist),
    .edge_weight      (edge_weight),
    .edge_vertex      (edge_vertex),
    .edge_ready       (edge_ready),
    .error            (cfg_error),
    .idle             (fetch_idle)
  );

  // relax
  wire relax_idle;

  rlx_relax relax (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .edge_valid       (edge_valid),
    .edge_ready       (edge_ready),
    .edge_source_dist (edge_source_dist),
    .edge_weight      (edge_weight),
    .edge_vertex      (edge_vertex),
    .upd_out_valid    (upd_out_valid),
    .upd_out_data     (upd_out_data),
    .upd_out_ready    (upd_out_ready),
    .idle             (relax_idle)
  );

  // control, req_ and cfg_
  wire control_idle;

  rlx_tile_control control (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tile_id       (cfg_tile_id),
    .window_clear  (window_clear),
    .window_dump   (window_dump),
    .clear         (clear),
    .dump          (dump),
    .request_valid (request_valid),
    .request_data  (request_data),
    .request_ready (request_ready),
    .dump_valid    (dump_valid),
    .dump_dist     (dump_dist),
    .dump_ready    (dump_ready),
    .req_tdata     (req_tdata),
    .req_tvalid    (req_tvalid),
    .req_tlast     (req_tlast),
    .req_tready    (req_tready),
    .config_valid  (config_valid),
    .config_data   (config_data),
    .cfg_tdata     (cfg_tdata),
    .cfg_tvalid    (cfg_tvalid),
    .idle          (control_idle)
  );

  // minimum chain
  wire other_idle = ~(|port_valid) & buffer_empty & fetch_idle & relax_idle & control_idle;

  rlx_min_chain min_chain (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .flagged_min   (flagged_min),
    .queued_min    (queued_min),
    .bank_idle     (bank_idle),
    .frontier_idle (frontier_idle),
    .other_idle    (other_idle),
    .min_in_dist   (min_in_dist),
    .min_in_idle   (min_in_idle),
    .min_out_dist  (min_out_dist),
    .min_out_idle  (min_out_idle)
  );

endmodule
