// Ping-pong frontier queues of one tile, each a FIFO in a single-port 128x64
// SRAM. Banks push into the next queue, one push a cycle, against a room
// signal that already counts every push decided but not yet written. Pops
// leave the current queue through the owning bank's pipeline, which returns
// the current distance; the queues swap when the current one is empty.
module rlx_frontier (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         window_clear,

  // pushes from the banks, bank b in slice b
  input  wire [3:0]   push_valid,
  output wire [3:0]   push_ready,
  input  wire [31:0]  push_row,
  input  wire [127:0] push_dist,
  input  wire [3:0]   push_decide,
  input  wire [3:0]   lower_valid,
  input  wire [127:0] lower_dist,
  output wire         queue_room,

  // pops through the banks
  output wire [3:0]   pop_req_valid,
  output wire [7:0]   pop_req_row,
  input  wire [3:0]   pop_req_accept,
  input  wire [3:0]   pop_done_valid,
  input  wire [31:0]  pop_done_row,
  input  wire [127:0] pop_done_dist,

  // popped vertices to rlx_fetch
  output wire         pop_valid,
  input  wire         pop_ready,
  output wire [9:0]   pop_vertex,
  output wire [31:0]  pop_dist,

  // status
  output wire [31:0]  queued_min,
  output wire         idle
);

  localparam [31:0] INFINITY = 32'hFFFF_FFFF;

  // Room is granted with eight entries kept back: up to four decisions sit
  // in the bank output registers and four more can be made in the cycle that
  // uses the registered room.
  localparam [8:0] ROOM_LIMIT = 9'd120;

  integer i;

  // queue state, physical queues 0 and 1
  reg         current_sel;
  reg  [6:0]  write_pointer [0:1];
  reg  [6:0]  read_pointer [0:1];
  reg  [7:0]  queue_count [0:1];
  reg  [31:0] queue_min [0:1];
  reg  [7:0]  reserved;
  reg         room_q;

  // head of the current queue
  reg         read_pending;
  wire [29:0] head_vertices;
  reg  [1:0]  head_count;
  reg  [1:0]  head_first;
  reg  [1:0]  head_last;

  // popped vertices
  reg  [2:0]  pops_in_flight;
  wire [167:0] result_words;
  reg  [2:0]  result_count;
  reg  [1:0]  result_first;
  reg  [1:0]  result_last;

  // queued minimum
  reg         note_valid;
  reg  [31:0] note_dist;
  reg  [31:0] queued_min_q;

  reg  [1:0]  push_turn;

  wire        next_sel = ~current_sel;

  // push arbitration, round robin from push_turn
  reg  [3:0] push_grant;
  reg  [1:0] grant_slot;

  always @* begin : push_arbiter
    integer k;
    reg [1:0] slot;
    push_grant = 4'd0;
    grant_slot = 2'd0;
    for (k = 3; k >= 0; k = k - 1) begin
      slot = push_turn + k[1:0];
      if (push_valid[slot]) begin
        push_grant = 4'd0;
        push_grant[slot] = 1'b1;
        grant_slot = slot;
      end
    end
  end

  wire push_write = |push_grant;

  reg [9:0]  push_vertex;
  reg [31:0] push_value;

  always @* begin
    push_vertex = 10'd0;
    push_value = 32'd0;
    for (i = 0; i < 4; i = i + 1) begin
      if (push_grant[i]) begin
        push_vertex = {push_row[8*i +: 8], i[1:0]};
        push_value = push_dist[32*i +: 32];
      end
    end
  end

  assign push_ready = push_grant;

  always @(posedge clk) begin
    if (!rst_n || window_clear) begin
      push_turn <= 2'd0;
    end else if (push_write) begin
      push_turn <= grant_slot + 2'd1;
    end
  end

  // pop offer and credit
  wire       head_valid = head_count != 2'd0;
  wire [9:0] head_front = head_vertices[10*head_first +: 10];
  wire       pop_credit = ({1'b0, pops_in_flight} + {1'b0, result_count}) < 4'd4;
  wire       offer = head_valid & pop_credit;
  wire       pop_accept = |(pop_req_accept & pop_req_valid);

  assign pop_req_valid = offer ? (4'd1 << head_front[1:0]) : 4'd0;
  assign pop_req_row = head_front[9:2];

  // Current queue read. Three head entries let a read issue without looking
  // at this cycle's pop accept, which comes late from the bank.
  wire [1:0] head_filled = head_count + {1'b0, read_pending};
  wire       read_issue = (queue_count[current_sel] != 8'd0) & (head_filled != 2'd3);
  wire       current_empty = (queue_count[current_sel] == 8'd0) & ~head_valid & ~read_pending;
  wire       swap = current_empty & (queue_count[next_sel] != 8'd0);

  // SRAM ports
  wire [63:0] read_data_0;
  wire [63:0] read_data_1;
  wire [63:0] push_word = {22'd0, push_vertex, push_value};

  wire enable_0 = current_sel ? push_write : read_issue;
  wire enable_1 = current_sel ? read_issue : push_write;

  rlx_sram_128x64 queue_0 (
    .clk          (clk),
    .chip_enable  (enable_0),
    .write_enable (current_sel),
    .address      (current_sel ? write_pointer[0] : read_pointer[0]),
    .write_data   (push_word),
    .read_data    (read_data_0)
  );

  rlx_sram_128x64 queue_1 (
    .clk          (clk),
    .chip_enable  (enable_1),
    .write_enable (~current_sel),
    .address      (current_sel ? read_pointer[1] : write_pointer[1]),
    .write_data   (push_word),
    .read_data    (read_data_1)
  );

  // The read data comes from the queue that was current in the read cycle; a
  // swap only happens with no read pending, so current_sel still names it.
  wire [63:0] read_word = current_sel ? read_data_1 : read_data_0;
  wire [9:0]  read_vertex = read_word[41:32];

  // pointers and counts
  always @(posedge clk) begin : queue_state
    integer q;
    if (!rst_n || window_clear) begin
      current_sel <= 1'b0;
      for (q = 0; q < 2; q = q + 1) begin
        write_pointer[q] <= 7'd0;
        read_pointer[q] <= 7'd0;
        queue_count[q] <= 8'd0;
      end
    end else begin
      if (swap) begin
        current_sel <= next_sel;
      end

      for (q = 0; q < 2; q = q + 1) begin
        if (push_write && next_sel == q[0]) begin
          write_pointer[q] <= write_pointer[q] + 7'd1;
        end

        if (read_issue && current_sel == q[0]) begin
          read_pointer[q] <= read_pointer[q] + 7'd1;
        end

        if (push_write && next_sel == q[0]) begin
          queue_count[q] <= queue_count[q] + 8'd1;
        end else if (read_issue && current_sel == q[0]) begin
          queue_count[q] <= queue_count[q] - 8'd1;
        end
      end
    end
  end

  // reservations and room
  wire [2:0] decide_count = {2'd0, push_decide[0]} + {2'd0, push_decide[1]}
                          + {2'd0, push_decide[2]} + {2'd0, push_decide[3]};
  wire [7:0] reserved_next = reserved + {5'd0, decide_count} - {7'd0, push_write};
  wire [8:0] room_demand = {1'b0, queue_count[next_sel]} + {1'b0, reserved} + {6'd0, decide_count};

  always @(posedge clk) begin
    if (!rst_n || window_clear) begin
      reserved <= 8'd0;
      room_q <= 1'b0;
    end else begin
      reserved <= reserved_next;
      room_q <= room_demand <= ROOM_LIMIT;
    end
  end

  assign queue_room = room_q;

  // head buffer
  genvar h;
  generate
    for (h = 0; h < 3; h = h + 1) begin : head_entry
      localparam [1:0] SLOT = h;
      reg  [9:0] vertex;
      wire       head_clk;

      rlx_clock_gate head_gate (
        .clk       (clk),
        .enable    (read_pending & (head_last == SLOT)),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
      );

      always @(posedge head_clk) begin
        vertex <= read_vertex;
      end

      assign head_vertices[10*h +: 10] = vertex;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n || window_clear) begin
      read_pending <= 1'b0;
      head_count <= 2'd0;
      head_first <= 2'd0;
      head_last <= 2'd0;
    end else begin
      read_pending <= read_issue;

      if (read_pending) begin
        head_last <= (head_last == 2'd2) ? 2'd0 : head_last + 2'd1;
      end

      if (pop_accept) begin
        head_first <= (head_first == 2'd2) ? 2'd0 : head_first + 2'd1;
      end

      head_count <= head_filled - {1'b0, pop_accept};
    end
  end

  // popped vertex results, at most one bank a cycle
  wire        done = |pop_done_valid;
  reg  [41:0] done_word;

  always @* begin
    done_word = 42'd0;
    for (i = 0; i < 4; i = i + 1) begin
      if (pop_done_valid[i]) begin
        done_word = {pop_done_row[8*i +: 8], i[1:0], pop_done_dist[32*i +: 32]};
      end
    end
  end

  wire pop_take = pop_valid & pop_ready;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : result_entry
      localparam [1:0] SLOT = g;
      reg  [41:0] word;
      wire        result_clk;

      rlx_clock_gate result_gate (
        .clk       (clk),
        .enable    (done & (result_last == SLOT)),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
      );

      always @(posedge result_clk) begin
        word <= done_word;
      end

      assign result_words[42*g +: 42] = word;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n || window_clear) begin
      pops_in_flight <= 3'd0;
      result_count <= 3'd0;
      result_first <= 2'd0;
      result_last <= 2'd0;
    end else begin
      pops_in_flight <= pops_in_flight + {2'd0, pop_accept} - {2'd0, done};
      result_count <= result_count + {2'd0, done} - {2'd0, pop_take};

      if (done) begin
        result_last <= result_last + 2'd1;
      end

      if (pop_take) begin
        result_first <= result_first + 2'd1;
      end
    end
  end

  assign pop_valid = result_count != 3'd0;
  wire [41:0] result_front = result_words[42*result_first +: 42];

  assign pop_vertex = result_front[41:32];
  assign pop_dist = result_front[31:0];

  // Queued minimum. Every lowering goes to both queues, because an improved
  // queued vertex may sit in either one; a stale low value only narrows the
  // window until the queue empties.
  wire [31:0] lower_0 = lower_valid[0] ? lower_dist[31:0] : INFINITY;
  wire [31:0] lower_1 = lower_valid[1] ? lower_dist[63:32] : INFINITY;
  wire [31:0] lower_2 = lower_valid[2] ? lower_dist[95:64] : INFINITY;
  wire [31:0] lower_3 = lower_valid[3] ? lower_dist[127:96] : INFINITY;
  wire [31:0] lower_01 = (lower_1 < lower_0) ? lower_1 : lower_0;
  wire [31:0] lower_23 = (lower_3 < lower_2) ? lower_3 : lower_2;
  wire [31:0] lower_all = (lower_23 < lower_01) ? lower_23 : lower_01;
  wire        note_load = (|lower_valid) | ~rst_n;
  wire        note_clk;

  rlx_clock_gate note_gate (
    .clk       (clk),
    .enable    (note_load),
    .scan_en   (scan_en),
    .gated_clk (note_clk)
  );

  always @(posedge note_clk) begin
    note_dist <= lower_all;
  end

  always @(posedge clk) begin
    if (!rst_n || window_clear) begin
      note_valid <= 1'b0;
    end else begin
      note_valid <= |lower_valid;
    end
  end

  // At a swap the new next queue keeps the old next minimum while pushes are
  // still reserved, because those pushes will land in it.
  wire        keep_reserved = (reserved != 8'd0) | (|push_decide);
  wire        next_empty = (queue_count[next_sel] == 8'd0) & ~keep_reserved;
  wire [31:0] noted = note_valid ? note_dist : INFINITY;

  always @(posedge clk) begin : minimum_state
    integer q;
    reg [31:0] base;
    if (!rst_n || window_clear) begin
      queue_min[0] <= INFINITY;
      queue_min[1] <= INFINITY;
      queued_min_q <= INFINITY;
    end else begin
      for (q = 0; q < 2; q = q + 1) begin
        base = queue_min[q];
        if (swap && current_sel == q[0]) begin
          base = keep_reserved ? queue_min[next_sel] : INFINITY;
        end else if (current_empty && !swap && current_sel == q[0]) begin
          base = INFINITY;
        end else if (next_empty && next_sel == q[0]) begin
          base = INFINITY;
        end
        queue_min[q] <= (noted < base) ? noted : base;
      end
      queued_min_q <= (queue_min[1] < queue_min[0]) ? queue_min[1] : queue_min[0];
    end
  end

  assign queued_min = queued_min_q;

  assign idle = (queue_count[0] == 8'd0) & (queue_count[1] == 8'd0) & ~head_valid & ~read_pending
              & (pops_in_flight == 3'd0) & (result_count == 3'd0) & (reserved == 8'd0) & ~note_valid;

  // Assertions for simulation
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!read_pending || read_word[63:42] == 22'd0) else $error("rlx_frontier: queue word padding not zero");
      assert (!read_pending || read_word[31:0] != INFINITY) else $error("rlx_frontier: queued vertex at infinity");
      assert (!push_write || queue_count[next_sel] != 8'd128) else $error("rlx_frontier: push into a full queue");
      assert (!push_write || reserved != 8'd0) else $error("rlx_frontier: push without reservation");
      assert ((pop_done_valid & (pop_done_valid - 4'd1)) == 4'd0) else $error("rlx_frontier: two pop results in one cycle");
      assert (!done || result_count != 3'd4 || pop_take) else $error("rlx_frontier: pop result buffer overrun");
    end
  end

endmodule
