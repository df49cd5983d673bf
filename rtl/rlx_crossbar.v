// Update crossbar from the eight tiles' update outputs to their sixteen update
// inputs. Target port p of tile o carries banks 2p and 2p+1, so the two updates
// that a tile receives in one cycle always go to different banks. Each source
// keeps an eight-entry buffer, searched per target port like virtual output
// queues, and the allocator runs in three registered stages: every target port
// grants one source with an entry for it, every source accepts up to two grants,
// and the send stage loads the output register when the bank's ready is high in
// that cycle. An entry whose bank was not ready stays in the buffer and is
// allocated again.
module rlx_crossbar (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // tile update outputs
  input  wire [7:0]   in_valid,
  input  wire [367:0] in_data,
  output wire [7:0]   in_ready,

  // seed update, merged into source 0
  input  wire         seed_valid,
  input  wire [45:0]  seed_data,

  // tile update inputs, port 2o+p is input p of tile o
  output wire [15:0]  out_valid,
  output wire [735:0] out_data,
  input  wire [31:0]  out_bank_ready,

  // state for termination
  output wire         empty,
  output wire         sending
);

  localparam WIDTH = 46;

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

  function automatic [15:0] lowest16;
    input [15:0] value;
    integer bit_index;
    reg seen;
    begin
      seen = 1'b0;
      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
        lowest16[bit_index] = value[bit_index] & ~seen;
        seen = seen | value[bit_index];
      end
    end
  endfunction

  // highest set bit
  function automatic [15:0] highest16;
    input [15:0] value;
    integer bit_index;
    reg seen;
    begin
      seen = 1'b0;
      for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1) begin
        highest16[bit_index] = value[bit_index] & ~seen;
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

  function automatic [15:0] above16;
    input [15:0] position;
    integer bit_index;
    reg seen;
    begin
      seen = 1'b0;
      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
        above16[bit_index] = seen;
        seen = seen | position[bit_index];
      end
    end
  endfunction

  // Source buffers (entry 8s+e). An entry is free for the grant stage when it
  // is valid and named by neither a grant nor a selection register.
  reg  [63:0]       entry_valid;
  reg  [63:0]       entry_free;
  wire [64*WIDTH-1:0] entry_data;
  reg  [7:0]        ready;
  wire [7:0]        arrive;
  wire [8*WIDTH-1:0] arrive_data;
  wire [63:0]       entry_write;
  wire [63:0]       entry_valid_next;
  wire [63:0]       entry_granted_next;
  wire [63:0]       entry_selected_next;

  // Grant stage, per target port
  reg  [15:0]       grant_valid;
  reg  [127:0]      grant_source;
  reg  [127:0]      grant_entry;
  reg  [15:0]       grant_bank;
  wire [127:0]      request;
  wire [1023:0]     head;
  wire [127:0]      head_bank;
  wire [1023:0]     granted_marks;

  // Accept stage: select per source read port 2s+r, route per target port
  reg  [127:0]      select_entry;
  reg  [15:0]       route_valid;
  reg  [255:0]      route_port;
  reg  [15:0]       route_bank;
  wire [127:0]      accept_first;
  wire [127:0]      accept_last;

  // Send stage
  wire [16*WIDTH-1:0] read_data;
  wire [15:0]       send;
  wire [15:0]       sent;
  reg  [15:0]       target_valid;
  reg               empty_state;

  genvar source_index;
  genvar entry_index;
  genvar port_index;
  genvar target_index;

  generate
    for (source_index = 0; source_index < 8; source_index = source_index + 1) begin : source
      wire [7:0]  valid_now = entry_valid[8*source_index +: 8];
      wire [7:0]  available = entry_free[8*source_index +: 8];
      wire [7:0]  free_slot = lowest8(~valid_now);
      wire [45:0] incoming = arrive_data[WIDTH*source_index +: WIDTH];
      wire [3:0]  incoming_port = {incoming[44:42], incoming[33]};
      wire [7:0]  cleared;
      wire [15:0] grants;
      wire [15:0] grant_upper;
      wire [15:0] grant_lower;
      wire [15:0] first;
      wire [15:0] last;
      wire [15:0] accept_mask;
      wire [15:0] accept_mask_next;
      wire        accept_clk;
      reg  [15:0] accept_mask_state;

      // Arrival. The seed takes source 0's arrival slot without a handshake. It
      // is issued only after clearing, with every tile idle and this buffer
      // empty, so tile 0 offers nothing in that cycle and an entry is free.
      if (source_index == 0) begin : seed_merge
        assign arrive[0] = (in_valid[0] & ready[0]) | seed_valid;
        assign arrive_data[WIDTH-1:0] = seed_valid ? seed_data : in_data[WIDTH-1:0];
      end else begin : tile_only
        assign arrive[source_index] = in_valid[source_index] & ready[source_index];
        assign arrive_data[WIDTH*source_index +: WIDTH] = in_data[WIDTH*source_index +: WIDTH];
      end

      assign entry_write[8*source_index +: 8] = free_slot & {8{arrive[source_index]}};

      // entries
      for (entry_index = 0; entry_index < 8; entry_index = entry_index + 1) begin : entry
        wire       entry_clk;
        reg [45:0] value;

        rlx_clock_gate u_gate (
          .clk       (clk),
          .enable    (entry_write[8*source_index + entry_index]),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        always @(posedge entry_clk) begin
          value <= incoming;
        end

        assign entry_data[WIDTH*(8*source_index + entry_index) +: WIDTH] = value;
      end

      // candidates per target port, the arriving update included
      for (target_index = 0; target_index < 16; target_index = target_index + 1) begin : candidate
        wire [7:0] found;
        wire [7:0] first_found;
        wire [7:0] bank_bits;

        for (entry_index = 0; entry_index < 8; entry_index = entry_index + 1) begin : slot
          wire [2:0]  stored_tile = entry_data[WIDTH*(8*source_index + entry_index) + 42 +: 3];
          wire [1:0]  stored_bank = entry_data[WIDTH*(8*source_index + entry_index) + 32 +: 2];
          wire [3:0]  stored_port = {stored_tile, stored_bank[1]};
          wire        stored_match = available[entry_index] &
                                     (stored_port == target_index);
          wire        incoming_match = arrive[source_index] & free_slot[entry_index] &
                                       (incoming_port == target_index);
          assign found[entry_index] = stored_match | incoming_match;
          assign bank_bits[entry_index] = valid_now[entry_index] ? stored_bank[0] : incoming[32];
        end

        assign first_found = lowest8(found);
        assign head[128*source_index + 8*target_index +: 8] = first_found;
        assign request[8*target_index + source_index] = |found;
        assign head_bank[8*target_index + source_index] = |(first_found & bank_bits);
      end

      // accept up to two grants, first and last in round-robin order
      for (target_index = 0; target_index < 16; target_index = target_index + 1) begin : granted
        assign grants[target_index] = grant_valid[target_index] &
                                      grant_source[8*target_index + source_index];
      end

      assign accept_mask = accept_mask_state;
      assign grant_upper = grants & accept_mask;
      assign grant_lower = grants & ~accept_mask;
      assign first = (|grant_upper) ? lowest16(grant_upper) : lowest16(grant_lower);
      assign last = (|grant_lower) ? highest16(grant_lower) : highest16(grant_upper);
      assign accept_first[16*source_index +: 16] = first;
      assign accept_last[16*source_index +: 16] = last & ~first;
      assign accept_mask_next = above16(first);

      rlx_clock_gate u_accept_gate (
        .clk       (clk),
        .enable    ((|grants) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (accept_clk)
      );

      always @(posedge accept_clk) begin
        if (!rst_n) begin
          accept_mask_state <= 16'hFFFF;
        end else begin
          accept_mask_state <= accept_mask_next;
        end
      end

      // read ports
      for (port_index = 0; port_index < 2; port_index = port_index + 1) begin : read_port
        wire [7:0]  chosen = select_entry[16*source_index + 8*port_index +: 8];
        reg  [45:0] picked;
        integer     slot;

        always @* begin
          picked = {WIDTH{1'b0}};
          for (slot = 0; slot < 8; slot = slot + 1) begin
            picked = picked | (entry_data[WIDTH*(8*source_index + slot) +: WIDTH] & {WIDTH{chosen[slot]}});
          end
        end

        assign read_data[WIDTH*(2*source_index + port_index) +: WIDTH] = picked;
      end

      // entry state
      assign cleared = (select_entry[16*source_index +: 8] & {8{sent[2*source_index]}}) |
                       (select_entry[16*source_index + 8 +: 8] & {8{sent[2*source_index + 1]}});
      assign entry_valid_next[8*source_index +: 8] = (valid_now & ~cleared) |
                                                     entry_write[8*source_index +: 8];
    end
  endgenerate

  // Grant stage
  generate
    for (target_index = 0; target_index < 16; target_index = target_index + 1) begin : target
      reg  [7:0]  grant_mask;
      wire [7:0]  requests = request[8*target_index +: 8];
      wire [7:0]  upper = requests & grant_mask;
      wire [7:0]  winner = (|upper) ? lowest8(upper) : lowest8(requests);
      wire        grant_clk;
      reg  [7:0]  entry_pick;
      reg         bank_pick;
      integer     source_slot;

      always @* begin
        entry_pick = 8'd0;
        bank_pick = 1'b0;
        for (source_slot = 0; source_slot < 8; source_slot = source_slot + 1) begin
          entry_pick = entry_pick | (head[128*source_slot + 8*target_index +: 8] & {8{winner[source_slot]}});
          bank_pick = bank_pick | (head_bank[8*target_index + source_slot] & winner[source_slot]);
        end
      end

      wire [7:0]  grant_mask_next = above8(winner);

      rlx_clock_gate u_grant_gate (
        .clk       (clk),
        .enable    ((|requests) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (grant_clk)
      );

      always @(posedge grant_clk) begin
        if (!rst_n) begin
          grant_mask <= 8'hFF;
        end else begin
          grant_mask <= grant_mask_next;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          grant_valid[target_index] <= 1'b0;
        end else begin
          grant_valid[target_index] <= |requests;
        end
        grant_source[8*target_index +: 8] <= winner;
        grant_entry[8*target_index +: 8] <= entry_pick;
        grant_bank[target_index] <= bank_pick;
      end

      // granted entries stay out of the next search
      for (entry_index = 0; entry_index < 8; entry_index = entry_index + 1) begin : mark
        wire [7:0] by_source;
        for (port_index = 0; port_index < 8; port_index = port_index + 1) begin : per_source
          assign by_source[port_index] = winner[port_index] &
                                         head[128*port_index + 8*target_index + entry_index];
        end
        assign granted_marks[64*target_index + 8*entry_index +: 8] = by_source;
      end
    end
  endgenerate

  generate
    for (source_index = 0; source_index < 8; source_index = source_index + 1) begin : granted_entry
      for (entry_index = 0; entry_index < 8; entry_index = entry_index + 1) begin : flag
        wire [15:0] by_target;
        for (target_index = 0; target_index < 16; target_index = target_index + 1) begin : per_target
          assign by_target[target_index] = granted_marks[64*target_index + 8*entry_index + source_index];
        end
        assign entry_granted_next[8*source_index + entry_index] = |by_target;
      end
    end
  endgenerate

  // Accept stage registers
  generate
    for (source_index = 0; source_index < 8; source_index = source_index + 1) begin : select
      reg [7:0] first_entry;
      reg [7:0] last_entry;
      integer   target_slot;

      always @* begin
        first_entry = 8'd0;
        last_entry = 8'd0;
        for (target_slot = 0; target_slot < 16; target_slot = target_slot + 1) begin
          first_entry = first_entry | (grant_entry[8*target_slot +: 8] & {8{accept_first[16*source_index + target_slot]}});
          last_entry = last_entry | (grant_entry[8*target_slot +: 8] & {8{accept_last[16*source_index + target_slot]}});
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          select_entry[16*source_index +: 16] <= 16'd0;
        end else begin
          select_entry[16*source_index +: 16] <= {last_entry, first_entry};
        end
      end

      assign entry_selected_next[8*source_index +: 8] = first_entry | last_entry;
    end

    for (target_index = 0; target_index < 16; target_index = target_index + 1) begin : route
      wire [15:0] ports;
      for (source_index = 0; source_index < 8; source_index = source_index + 1) begin : per_source
        assign ports[2*source_index] = accept_first[16*source_index + target_index];
        assign ports[2*source_index + 1] = accept_last[16*source_index + target_index];
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          route_valid[target_index] <= 1'b0;
          route_port[16*target_index +: 16] <= 16'd0;
        end else begin
          route_valid[target_index] <= |ports;
          route_port[16*target_index +: 16] <= ports;
        end
        route_bank[target_index] <= grant_bank[target_index];
      end
    end
  endgenerate

  // Send stage
  generate
    for (target_index = 0; target_index < 16; target_index = target_index + 1) begin : output_port
      wire [1:0]  bank_ready = out_bank_ready[2*target_index +: 2];
      wire        data_clk;
      reg  [45:0] gathered;
      reg  [41:0] data;
      localparam [3:0] PORT = target_index;
      wire [2:0]  tile_number = PORT[3:1];
      wire        upper_banks = PORT[0];
      integer     port_slot;

      assign send[target_index] = route_valid[target_index] &
                                  (route_bank[target_index] ? bank_ready[1] : bank_ready[0]);

      always @* begin
        gathered = {WIDTH{1'b0}};
        for (port_slot = 0; port_slot < 16; port_slot = port_slot + 1) begin
          gathered = gathered | (read_data[WIDTH*port_slot +: WIDTH] & {WIDTH{route_port[16*target_index + port_slot]}});
        end
      end

      rlx_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (send[target_index]),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
      );

      // tile bits and bank bit 1 follow from the port
      always @(posedge data_clk) begin
        data <= {gathered[45], gathered[41:34], gathered[32:0]};
      end

      assign out_data[WIDTH*target_index +: WIDTH] = {data[41], tile_number, data[40:33], upper_banks, data[32:0]};
    end

    for (port_index = 0; port_index < 16; port_index = port_index + 1) begin : read_sent
      wire [15:0] by_target;
      for (target_index = 0; target_index < 16; target_index = target_index + 1) begin : per_target
        assign by_target[target_index] = route_port[16*target_index + port_index] & send[target_index];
      end
      assign sent[port_index] = |by_target;
    end
  endgenerate

  // Buffer state, ready and termination flags
  generate
    for (source_index = 0; source_index < 8; source_index = source_index + 1) begin : room
      always @(posedge clk) begin
        if (!rst_n) begin
          ready[source_index] <= 1'b0;
        end else begin
          ready[source_index] <= ~&entry_valid_next[8*source_index +: 8];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 64'd0;
      entry_free <= 64'd0;
      target_valid <= 16'd0;
      empty_state <= 1'b1;
    end else begin
      entry_valid <= entry_valid_next;
      entry_free <= entry_valid_next & ~entry_granted_next & ~entry_selected_next;
      target_valid <= send;
      empty_state <= ~|entry_valid_next;
    end
  end

  assign in_ready = ready;
  assign out_valid = target_valid;
  assign empty = empty_state & ~|target_valid;
  assign sending = |target_valid;

endmodule
