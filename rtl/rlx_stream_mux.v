// Request stream merge. Each tile's request stream enters a two-entry skid
// buffer, so its tready is a register, and a round-robin arbiter moves one head
// a cycle into the output skid buffer, whose first entry drives the req_ port.
// During the dump the arbiter serves tile 0 until its last beat, then tile 1,
// and so on, and req_tlast is passed only on tile 7's last beat.
module rlx_stream_mux (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // tile request streams
  input  wire [511:0] tile_tdata,
  input  wire [7:0]   tile_tvalid,
  input  wire [7:0]   tile_tlast,
  output wire [7:0]   tile_tready,

  // engine request stream
  output wire [63:0]  req_tdata,
  output wire         req_tvalid,
  output wire         req_tlast,
  input  wire         req_tready,

  // dump control
  input  wire         dump_start,
  output wire         dump_last,
  output wire         empty
);

  // lowest set bit
  function [7:0] lowest8;
    input [7:0] value;
    integer bit_index;
    reg seen;
    begin
      seen = 1'b0;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        lowest8[bit_index] = value[bit_index] & ~seen;
        seen = seen | value[bit_index];
      end
    end
  endfunction

  // bits above a one-hot position
  function [7:0] above8;
    input [7:0] position;
    integer bit_index;
    reg seen;
    begin
      seen = 1'b0;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        above8[bit_index] = seen;
        seen = seen | position[bit_index];
      end
    end
  endfunction

  wire [7:0]   head_valid;
  wire [519:0] head_word;
  wire [7:0]   taken;
  wire [7:0]   eligible;
  wire [7:0]   upper;
  wire [7:0]   winner;
  wire         pointer_clk;
  wire         dump_clk;
  reg  [7:0]   pointer_mask;
  reg  [7:0]   dump_tile;
  reg          dumping;
  reg  [64:0]  merged;
  reg          last_seen;
  integer      tile_slot;

  // tile skid buffers
  genvar tile_index;
  generate
    for (tile_index = 0; tile_index < 8; tile_index = tile_index + 1) begin : tile
      reg         ready;
      reg         main_valid;
      reg  [64:0] main_word;
      reg         skid_valid;
      reg  [64:0] skid_word;
      wire        main_clk;
      wire        skid_clk;
      wire        take = tile_tvalid[tile_index] & ready;
      wire        main_free = ~main_valid | taken[tile_index];
      wire        main_load = main_free & (skid_valid | take);
      wire        skid_load = take & ~main_free;
      wire        skid_valid_next = skid_load | (skid_valid & ~main_free);
      wire [64:0] incoming = {tile_tlast[tile_index], tile_tdata[64*tile_index +: 64]};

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
        main_word <= skid_valid ? skid_word : incoming;
      end

      always @(posedge skid_clk) begin
        skid_word <= incoming;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          ready <= 1'b0;
          main_valid <= 1'b0;
          skid_valid <= 1'b0;
        end else begin
          ready <= ~skid_valid_next;
          main_valid <= main_load | (main_valid & ~taken[tile_index]);
          skid_valid <= skid_valid_next;
        end
      end

      assign tile_tready[tile_index] = ready;
      assign head_valid[tile_index] = main_valid;
      assign head_word[65*tile_index +: 65] = main_word;
    end
  endgenerate

  // output skid buffer
  reg         out_ready;
  reg         out_valid;
  reg  [64:0] out_word;
  reg         hold_valid;
  reg  [64:0] hold_word;
  wire        out_clk;
  wire        hold_clk;
  wire        offer = |winner;
  wire        out_free = ~out_valid | req_tready;
  wire        out_load = out_free & (hold_valid | offer);
  wire        hold_load = offer & ~out_free;
  wire        hold_valid_next = hold_load | (hold_valid & ~out_free);

  // arbitration, tile order during the dump
  assign eligible = head_valid & (dumping ? dump_tile : 8'hFF) & {8{out_ready}};
  assign upper = eligible & pointer_mask;
  assign winner = (|upper) ? lowest8(upper) : lowest8(eligible);
  assign taken = winner;

  always @* begin
    merged = 65'd0;
    for (tile_slot = 0; tile_slot < 8; tile_slot = tile_slot + 1) begin
      merged = merged | (head_word[65*tile_slot +: 65] & {65{winner[tile_slot]}});
    end
    merged[64] = merged[64] & dumping & dump_tile[7];
  end

  rlx_clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (offer | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always @(posedge pointer_clk) begin
    if (!rst_n) begin
      pointer_mask <= 8'hFF;
    end else begin
      pointer_mask <= above8(winner);
    end
  end

  // dump tile advances on each tile's last beat
  wire [7:0] tile_tlast_head;
  wire       tile_last = |(winner & tile_tlast_head);

  generate
    for (tile_index = 0; tile_index < 8; tile_index = tile_index + 1) begin : last_bit
      assign tile_tlast_head[tile_index] = head_word[65*tile_index + 64];
    end
  endgenerate

  rlx_clock_gate u_dump_gate (
    .clk       (clk),
    .enable    (dump_start | (dumping & offer & tile_last) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (dump_clk)
  );

  always @(posedge dump_clk) begin
    if (!rst_n) begin
      dump_tile <= 8'd1;
      dumping <= 1'b0;
    end else if (dump_start) begin
      dump_tile <= 8'd1;
      dumping <= 1'b1;
    end else begin
      dump_tile <= {dump_tile[6:0], 1'b0};
      dumping <= ~dump_tile[7];
    end
  end

  rlx_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  rlx_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always @(posedge out_clk) begin
    out_word <= hold_valid ? hold_word : merged;
  end

  always @(posedge hold_clk) begin
    hold_word <= merged;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_ready <= 1'b0;
      out_valid <= 1'b0;
      hold_valid <= 1'b0;
      last_seen <= 1'b0;
    end else begin
      out_ready <= ~hold_valid_next;
      out_valid <= out_load | (out_valid & ~req_tready);
      hold_valid <= hold_valid_next;
      last_seen <= out_valid & req_tready & out_word[64];
    end
  end

  assign req_tdata = out_word[63:0];
  assign req_tvalid = out_valid;
  assign req_tlast = out_valid & out_word[64];
  assign dump_last = last_seen;
  assign empty = ~|head_valid & ~out_valid & ~hold_valid;

endmodule
