// Request stream merge. A round-robin arbiter picks a tile a cycle ahead and
// offers it tready from a grant register in the next cycle, so no tile's tready
// depends on any tvalid in the same cycle. A grant is only given when the
// two-entry output skid buffer, which drives the req_ port, can take a beat in
// the granted cycle. During the dump the arbiter serves tile 0 until its last
// beat, then tile 1, and so on, and req_tlast is passed only on tile 7's last beat.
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
  function automatic [7:0] lowest8;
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
  function automatic [7:0] above8;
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

  reg  [7:0]   grant;
  wire [7:0]   take;
  wire [7:0]   waiting;
  wire [7:0]   upper;
  wire [7:0]   pick;
  wire [7:0]   grant_next;
  wire         pointer_clk;
  wire         dump_clk;
  reg  [7:0]   pointer_mask;
  reg  [7:0]   dump_tile;
  reg          dumping;
  reg  [46:0]  merged;
  reg  [63:0]  word;
  reg          last_seen;
  integer      tile_slot;

  // output skid buffer
  reg         out_valid;
  reg  [46:0] out_word;
  reg         hold_valid;
  reg  [46:0] hold_word;
  wire        out_clk;
  wire        hold_clk;
  wire        offer = |take;
  wire        out_free = ~out_valid | req_tready;
  wire        out_load = out_free & (hold_valid | offer);
  wire        hold_load = offer & ~out_free;
  wire        hold_valid_next = hold_load | (hold_valid & ~out_free);
  wire        room = ~hold_valid_next;

  // transfer from the granted tile
  assign take = grant & tile_tvalid;
  assign tile_tready = grant;

  always @* begin
    word = 64'd0;
    for (tile_slot = 0; tile_slot < 8; tile_slot = tile_slot + 1) begin
      word = word | (tile_tdata[64*tile_slot +: 64] & {64{grant[tile_slot]}});
    end
    merged = {|(tile_tlast & take) & dumping & dump_tile[7], word[63], word[44:0]};
  end

  // dump tile advances on each tile's last beat
  wire       tile_last = |(take & tile_tlast);
  wire       dump_advance = dumping & tile_last;
  wire [7:0] dump_tile_next = dump_start ? 8'd1 : dump_advance ? {dump_tile[6:0], 1'b0} : dump_tile;
  wire       dumping_next = dump_start | (dumping & ~(dump_advance & dump_tile[7]));

  // Grant for the next cycle. A tile that waits now, valid and not taken,
  // still waits then, so it is served first in round-robin order. With none
  // waiting, the tile just taken is granted again so that a tile alone keeps
  // one beat a cycle. During the dump only the dump tile is granted.
  assign waiting = tile_tvalid & ~take;
  assign upper = waiting & pointer_mask;
  assign pick = (|upper) ? lowest8(upper) : lowest8(waiting);
  assign grant_next = {8{room}} & (dumping_next ? dump_tile_next : (|waiting) ? pick : take);

  always @(posedge clk) begin
    if (!rst_n) begin
      grant <= 8'd0;
    end else begin
      grant <= grant_next;
    end
  end

  rlx_clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (((|waiting) & room) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always @(posedge pointer_clk) begin
    if (!rst_n) begin
      pointer_mask <= 8'hFF;
    end else begin
      pointer_mask <= above8(pick);
    end
  end

  rlx_clock_gate u_dump_gate (
    .clk       (clk),
    .enable    (dump_start | dump_advance | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (dump_clk)
  );

  always @(posedge dump_clk) begin
    if (!rst_n) begin
      dump_tile <= 8'd1;
      dumping <= 1'b0;
    end else begin
      dump_tile <= dump_tile_next;
      dumping <= dumping_next;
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
      out_valid <= 1'b0;
      hold_valid <= 1'b0;
      last_seen <= 1'b0;
    end else begin
      out_valid <= out_load | (out_valid & ~req_tready);
      hold_valid <= hold_valid_next;
      last_seen <= out_valid & req_tready & out_word[46];
    end
  end

  // bits 62:45 are zero in requests and dump beats
  assign req_tdata = {out_word[45], 18'd0, out_word[44:0]};
  // The synchronized reset falls at once with rst_n, so the host takes no beat
  // in the cycle before out_valid clears
  assign req_tvalid = out_valid & rst_n;
  assign req_tlast = out_valid & out_word[46];
  assign dump_last = last_seen;
  assign empty = ~out_valid & ~hold_valid;

endmodule
