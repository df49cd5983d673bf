// One bank of 256 distances and its read-modify-write pipeline. Updates, pops,
// sweep rows and dump rows share one lookup slot a cycle. Each operation finds
// its row in the pending-update table or reads the SRAM, and resolves two cycles
// later in the merge stage, where the table entry carries the newest value of
// the row from one operation to the next. Changed rows wait in the table and
// are written back in cycles without a read.
module rlx_bank #(
  parameter PENDING_DEPTH = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // window control
  input  wire [32:0] window_bound,
  input  wire        window_clear,
  input  wire        window_dump,

  // update from the tile port register
  input  wire        upd_valid,
  input  wire [7:0]  upd_row,
  input  wire [31:0] upd_dist,
  input  wire        upd_seed,
  output wire        upd_ready,

  // pop from the current queue
  input  wire        pop_req_valid,
  input  wire [7:0]  pop_req_row,
  output wire        pop_req_accept,
  output wire        pop_done_valid,
  output wire [7:0]  pop_done_row,
  output wire [31:0] pop_done_dist,

  // frontier decision and push
  input  wire        queue_room,
  output wire        push_decide,
  output wire        lower_valid,
  output wire [31:0] lower_dist,
  output wire        push_valid,
  input  wire        push_ready,
  output wire [7:0]  push_row,
  output wire [31:0] push_dist,

  // dump
  output wire        dump_valid,
  input  wire        dump_ready,
  output wire [31:0] dump_dist,

  // status
  output wire [31:0] flagged_min,
  output wire        idle
);

  localparam DEPTH = PENDING_DEPTH;
  localparam [4:0] DEPTH_COUNT = PENDING_DEPTH;
  localparam [31:0] INFINITY = 32'hFFFF_FFFF;
  localparam [33:0] CLEAR_WORD = {2'b00, 32'hFFFF_FFFF};

  localparam [1:0] OP_UPDATE = 2'd0;
  localparam [1:0] OP_POP = 2'd1;
  localparam [1:0] OP_SWEEP = 2'd2;
  localparam [1:0] OP_DUMP = 2'd3;

  // lowest set bit
  function [DEPTH-1:0] lowest_one;
    input [DEPTH-1:0] bits;
    begin
      lowest_one = bits & (~bits + {{(DEPTH-1){1'b0}}, 1'b1});
    end
  endfunction

  // pending-update table
  reg  [DEPTH-1:0] entry_valid;
  reg  [DEPTH-1:0] entry_dirty;
  reg  [DEPTH-1:0] entry_push;
  wire [8*DEPTH-1:0]  entry_rows;
  wire [34*DEPTH-1:0] entry_values;

  // pipeline
  reg              lookup_valid;
  reg  [1:0]       lookup_op;
  reg  [7:0]       lookup_row;
  reg  [31:0]      lookup_dist;
  reg              lookup_seed;

  reg              read_valid;
  reg  [1:0]       read_op;
  reg  [7:0]       read_row;
  reg  [31:0]      read_dist;
  reg              read_seed;
  reg  [DEPTH-1:0] read_index;
  reg              read_miss;

  reg              merge_valid;
  reg  [1:0]       merge_op;
  reg  [7:0]       merge_row;
  reg  [31:0]      merge_dist;
  reg              merge_seed;
  reg  [DEPTH-1:0] merge_index;
  reg              merge_miss;
  reg  [33:0]      merge_word;

  // control state
  reg              ready_q;
  reg              ready_prev;
  reg  [1:0]       starve_count;
  reg              prefer_sweep;
  reg  [2:0]       sweep_wait;

  reg              clear_active;
  reg  [7:0]       clear_row;

  reg  [8:0]       sweep_remaining;
  reg  [7:0]       sweep_row;
  reg              sweep_running;
  reg              overflow_bit;

  reg  [8:0]       dump_remaining;
  reg  [7:0]       dump_row;
  reg  [1:0]       dump_count;
  reg              dump_head;
  reg              dump_tail;
  reg  [31:0]      dump_data_0;
  reg  [31:0]      dump_data_1;

  reg  [8:0]       flag_count;
  reg              flag_up;
  reg              flag_down;
  reg  [31:0]      flagged_min_q;
  reg  [31:0]      sweep_min;
  reg              note_valid;
  reg  [31:0]      note_dist;

  reg              offer_valid;
  reg  [DEPTH-1:0] offer_index;
  reg  [7:0]       offer_row;
  reg  [31:0]      offer_dist;

  reg              decide_q;
  reg              lower_q;
  reg  [31:0]      lower_dist_q;

  wire [33:0]      sram_read_data;
  wire             bound_changed;

  // table occupancy
  reg  [4:0] occupancy;

  always @* begin : count_entries
    integer e;
    occupancy = 5'd0;
    for (e = 0; e < DEPTH; e = e + 1) begin
      occupancy = occupancy + {4'd0, entry_valid[e]};
    end
  end

  // Entries are reserved for every update the registered ready may already
  // have let in (two cycles of ready history) and for the lookup stage, so an
  // update that reaches the bank always finds a free entry on a miss.
  wire [4:0] reserved = occupancy + {4'd0, lookup_valid} + {4'd0, ready_q} + {4'd0, ready_prev};
  wire       local_room = reserved < DEPTH_COUNT;

  // operation select
  wire [2:0] dump_in_flight = {2'd0, lookup_valid & (lookup_op == OP_DUMP)}
                            + {2'd0, read_valid & (read_op == OP_DUMP)}
                            + {2'd0, merge_valid & (merge_op == OP_DUMP)};

  wire dump_credit = ({1'b0, dump_count} + dump_in_flight) < 3'd2;
  wire dump_want = (dump_remaining != 9'd0) & dump_credit;
  wire sweep_want = sweep_remaining != 9'd0;

  // A sweep row gives its slot to a waiting write-back, because its read
  // would take the SRAM port, and dirty entries that cannot retire fill the
  // table and drop the update ready. With an empty lookup stage one dirty
  // entry retires this cycle and does not hold the sweep. A sweep row also
  // waits while two or more pushes are outstanding. The four banks share one
  // queue write a cycle, and during a sweep of flagged rows the entries that
  // hold waiting pushes would otherwise fill the table. One outstanding push
  // does not hold the sweep, which keeps narrow windows at their old speed.
  // After seven slots given up the sweep row goes anyway, so a sweep always
  // progresses.
  wire dirty_several = |(entry_dirty & (entry_dirty - {{(DEPTH-1){1'b0}}, 1'b1}));
  wire write_waiting = dirty_several | ((|entry_dirty) & lookup_valid);
  wire push_waiting = |(entry_push & (entry_push - {{(DEPTH-1){1'b0}}, 1'b1}));
  wire sweep_go = sweep_want & (~(write_waiting | push_waiting) | (sweep_wait == 3'd7));
  wire local_ok = ~upd_valid & ~clear_active & local_room;
  wire grant_dump = local_ok & dump_want;
  wire grant_pop = local_ok & ~dump_want & pop_req_valid & (~sweep_go | ~prefer_sweep);
  wire grant_sweep = local_ok & ~dump_want & sweep_go & (~pop_req_valid | prefer_sweep);
  wire sweep_held = local_ok & ~dump_want & sweep_want & ~sweep_go;
  wire enter = (upd_valid & ~clear_active) | grant_dump | grant_pop | grant_sweep;

  assign pop_req_accept = grant_pop;

  // A waiting pop, sweep or dump drops ready for one cycle after three lost
  // slots, which opens a hole in the update stream two cycles later.
  wire local_blocked = (dump_want | pop_req_valid | sweep_want) & upd_valid & ~clear_active;
  wire starve_force = local_blocked & (starve_count == 2'd3);

  wire [4:0] reserved_next = reserved + {4'd0, enter};
  wire clear_busy_next = window_clear | (clear_active & (clear_row != 8'd255));
  wire ready_next = ~clear_busy_next & ~starve_force & (reserved_next < DEPTH_COUNT);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_prev <= 1'b0;
      starve_count <= 2'd0;
      prefer_sweep <= 1'b0;
      sweep_wait <= 3'd0;
    end else begin
      ready_q <= ready_next;
      ready_prev <= ready_q;

      if (!local_blocked || starve_force) begin
        starve_count <= 2'd0;
      end else begin
        starve_count <= starve_count + 2'd1;
      end

      if (grant_pop) begin
        prefer_sweep <= 1'b1;
      end else if (grant_sweep) begin
        prefer_sweep <= 1'b0;
      end

      if (grant_sweep) begin
        sweep_wait <= 3'd0;
      end else if (sweep_held) begin
        sweep_wait <= sweep_wait + 3'd1;
      end
    end
  end

  // No update is taken at the first edge of a reset
  assign upd_ready = ready_q & rst_n;

  // lookup stage registers
  reg  [1:0]  enter_op;
  reg  [7:0]  enter_row;
  wire        lookup_clk;

  always @* begin
    if (upd_valid) begin
      enter_op = OP_UPDATE;
      enter_row = upd_row;
    end else if (grant_dump) begin
      enter_op = OP_DUMP;
      enter_row = dump_row;
    end else if (grant_pop) begin
      enter_op = OP_POP;
      enter_row = pop_req_row;
    end else begin
      enter_op = OP_SWEEP;
      enter_row = sweep_row;
    end
  end

  rlx_clock_gate lookup_gate (
    .clk       (clk),
    .enable    (enter),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  always @(posedge lookup_clk) begin
    lookup_op <= enter_op;
    lookup_row <= enter_row;
    lookup_dist <= upd_dist;
    lookup_seed <= upd_seed & upd_valid;
  end

  always @(posedge clk) begin
    if (!rst_n || window_clear) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= enter;
    end
  end

  // table lookup
  reg [DEPTH-1:0] lookup_hit;

  always @* begin : match_rows
    integer e;
    for (e = 0; e < DEPTH; e = e + 1) begin
      lookup_hit[e] = entry_valid[e] & (entry_rows[8*e +: 8] == lookup_row);
    end
  end

  wire             lookup_miss = lookup_valid & ~(|lookup_hit);
  wire [DEPTH-1:0] free_one = lowest_one(~entry_valid);
  wire [DEPTH-1:0] allocate = lookup_miss ? free_one : {DEPTH{1'b0}};
  wire [DEPTH-1:0] lookup_index = (|lookup_hit) ? lookup_hit : free_one;

  // SRAM port: clearing, else a read on a miss, else one write-back
  wire [DEPTH-1:0] retire_one = lowest_one(entry_dirty);
  wire             retire = ~clear_active & ~lookup_miss & (|entry_dirty);
  wire [DEPTH-1:0] retire_write = retire ? retire_one : {DEPTH{1'b0}};

  reg  [7:0]  retire_row;
  reg  [33:0] retire_word;

  always @* begin : retire_mux
    integer e;
    retire_row = 8'd0;
    retire_word = 34'd0;
    for (e = 0; e < DEPTH; e = e + 1) begin
      retire_row = retire_row | (entry_rows[8*e +: 8] & {8{retire_one[e]}});
      retire_word = retire_word | (entry_values[34*e +: 34] & {34{retire_one[e]}});
    end
  end

  wire        sram_enable = clear_active | lookup_miss | retire;
  wire        sram_write = clear_active | ~lookup_miss;
  wire [7:0]  sram_address = clear_active ? clear_row : (lookup_miss ? lookup_row : retire_row);
  wire [33:0] sram_write_data = clear_active ? CLEAR_WORD : retire_word;

  rlx_sram_256x34 memory (
    .clk          (clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data)
  );

  // read stage registers
  wire read_clk;

  rlx_clock_gate read_gate (
    .clk       (clk),
    .enable    (lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always @(posedge read_clk) begin
    read_op <= lookup_op;
    read_row <= lookup_row;
    read_dist <= lookup_dist;
    read_seed <= lookup_seed;
    read_index <= lookup_index;
    read_miss <= lookup_miss;
  end

  always @(posedge clk) begin
    if (!rst_n || window_clear) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  // merge stage registers, SRAM data registered here
  wire merge_clk;
  wire word_clk;
  wire word_load = read_valid & read_miss;

  rlx_clock_gate merge_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  rlx_clock_gate word_gate (
    .clk       (clk),
    .enable    (word_load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always @(posedge merge_clk) begin
    merge_op <= read_op;
    merge_row <= read_row;
    merge_dist <= read_dist;
    merge_seed <= read_seed;
    merge_index <= read_index;
    merge_miss <= read_miss;
  end

  always @(posedge word_clk) begin
    merge_word <= sram_read_data;
  end

  always @(posedge clk) begin
    if (!rst_n || window_clear) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read_valid;
    end
  end

  // Current value of the row. A miss takes the SRAM word; every later
  // operation on the row takes the entry, which the previous merge has
  // just written, so the merge loop closes through the entry register.
  reg [33:0] entry_current;

  always @* begin : current_mux
    integer e;
    entry_current = 34'd0;
    for (e = 0; e < DEPTH; e = e + 1) begin
      entry_current = entry_current | (entry_values[34*e +: 34] & {34{merge_index[e]}});
    end
  end

  wire [33:0] current = merge_miss ? merge_word : entry_current;
  wire [31:0] current_dist = current[31:0];
  wire        current_pending = current[32];
  wire        current_queued = current[33];

  wire merge_update = merge_valid & (merge_op == OP_UPDATE);
  wire merge_pop = merge_valid & (merge_op == OP_POP);
  wire merge_sweep = merge_valid & (merge_op == OP_SWEEP);
  wire merge_dump = merge_valid & (merge_op == OP_DUMP);
  wire improves = merge_update & (merge_dist < current_dist);

  // frontier decision
  wire decide_push;
  wire decide_flag;
  wire decide_unflag;
  wire decide_overflow;

  rlx_window window (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .window_bound    (window_bound),
    .bound_changed   (bound_changed),
    .update_improves (improves),
    .update_seed     (merge_seed),
    .candidate_dist  (merge_dist),
    .sweep_row       (merge_sweep),
    .current_dist    (current_dist),
    .current_queued  (current_queued),
    .current_pending (current_pending),
    .queue_room      (queue_room),
    .push            (decide_push),
    .set_pending     (decide_flag),
    .clear_pending   (decide_unflag),
    .overflow        (decide_overflow)
  );

  // new value
  wire [31:0] new_dist = improves ? merge_dist : current_dist;
  wire        new_queued = (current_queued | decide_push) & ~merge_pop;
  wire        new_pending = (current_pending | decide_flag) & ~decide_unflag;
  wire [33:0] new_word = {new_queued, new_pending, new_dist};
  wire        changed = improves | decide_push | (merge_pop & current_queued);

  wire [DEPTH-1:0] merge_write = merge_valid ? merge_index : {DEPTH{1'b0}};

  // entry registers
  genvar g;
  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : table_entry
      reg  [7:0]  row;
      reg  [33:0] value;
      wire        row_clk;
      wire        value_clk;

      rlx_clock_gate row_gate (
        .clk       (clk),
        .enable    (allocate[g]),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      rlx_clock_gate value_gate (
        .clk       (clk),
        .enable    (merge_write[g]),
        .scan_en   (scan_en),
        .gated_clk (value_clk)
      );

      always @(posedge row_clk) begin
        row <= lookup_row;
      end

      always @(posedge value_clk) begin
        value <= new_word;
      end

      assign entry_rows[8*g +: 8] = row;
      assign entry_values[34*g +: 34] = value;
    end
  endgenerate

  // Entry state. An entry stays while a write or push waits or while an
  // operation in the lookup or read stage holds it; the merge-stage operation
  // is done at the end of this cycle.
  wire             push_transfer = offer_valid & push_ready;
  wire [DEPTH-1:0] push_done = push_transfer ? offer_index : {DEPTH{1'b0}};
  wire [DEPTH-1:0] in_flight = (lookup_valid ? lookup_index : {DEPTH{1'b0}})
                             | (read_valid ? read_index : {DEPTH{1'b0}});
  wire [DEPTH-1:0] dirty_next = (changed ? merge_write : {DEPTH{1'b0}}) | (entry_dirty & ~retire_write);
  wire [DEPTH-1:0] push_next = (decide_push ? merge_write : {DEPTH{1'b0}}) | (entry_push & ~push_done);
  wire [DEPTH-1:0] valid_next = allocate | (entry_valid & (dirty_next | push_next | in_flight));

  always @(posedge clk) begin
    if (!rst_n || window_clear) begin
      entry_valid <= {DEPTH{1'b0}};
      entry_dirty <= {DEPTH{1'b0}};
      entry_push <= {DEPTH{1'b0}};
    end else begin
      entry_valid <= valid_next;
      entry_dirty <= dirty_next;
      entry_push <= push_next;
    end
  end

  // push offer
  wire [DEPTH-1:0] offer_mask = offer_valid ? offer_index : {DEPTH{1'b0}};
  wire [DEPTH-1:0] offer_candidates = entry_push & ~offer_mask;
  wire [DEPTH-1:0] offer_pick = lowest_one(offer_candidates);
  wire             offer_load = (~offer_valid | push_ready) & (|offer_candidates);
  wire             offer_clk;

  reg  [7:0]  pick_row;
  reg  [31:0] pick_dist;

  always @* begin : offer_mux
    integer e;
    pick_row = 8'd0;
    pick_dist = 32'd0;
    for (e = 0; e < DEPTH; e = e + 1) begin
      pick_row = pick_row | (entry_rows[8*e +: 8] & {8{offer_pick[e]}});
      pick_dist = pick_dist | (entry_values[34*e +: 32] & {32{offer_pick[e]}});
    end
  end

  rlx_clock_gate offer_gate (
    .clk       (clk),
    .enable    (offer_load),
    .scan_en   (scan_en),
    .gated_clk (offer_clk)
  );

  always @(posedge offer_clk) begin
    offer_index <= offer_pick;
    offer_row <= pick_row;
    offer_dist <= pick_dist;
  end

  always @(posedge clk) begin
    if (!rst_n || window_clear) begin
      offer_valid <= 1'b0;
    end else if (offer_load) begin
      offer_valid <= 1'b1;
    end else if (push_ready) begin
      offer_valid <= 1'b0;
    end
  end

  assign push_valid = offer_valid;
  assign push_row = offer_row;
  assign push_dist = offer_dist;

  // decision outputs, registered
  wire lower_event = decide_push | (improves & current_queued);
  wire lower_clk;

  rlx_clock_gate lower_gate (
    .clk       (clk),
    .enable    (lower_event),
    .scan_en   (scan_en),
    .gated_clk (lower_clk)
  );

  always @(posedge lower_clk) begin
    lower_dist_q <= new_dist;
  end

  always @(posedge clk) begin
    if (!rst_n || window_clear) begin
      decide_q <= 1'b0;
      lower_q <= 1'b0;
    end else begin
      decide_q <= decide_push;
      lower_q <= lower_event;
    end
  end

  assign push_decide = decide_q;
  assign lower_valid = lower_q;
  assign lower_dist = lower_dist_q;

  // pop result
  assign pop_done_valid = merge_pop;
  assign pop_done_row = merge_row;
  assign pop_done_dist = current_dist;

  // clearing
  wire restart = ~rst_n | window_clear;
  wire clear_clk;

  rlx_clock_gate clear_gate (
    .clk       (clk),
    .enable    (restart | clear_active),
    .scan_en   (scan_en),
    .gated_clk (clear_clk)
  );

  always @(posedge clear_clk) begin
    if (restart) begin
      clear_row <= 8'd0;
    end else begin
      clear_row <= clear_row + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
    end else if (window_clear) begin
      clear_active <= 1'b1;
    end else if (clear_active) begin
      clear_active <= clear_row != 8'd255;
    end
  end

  // flagged rows
  wire flag_new = decide_flag & ~current_pending;
  wire left_flagged = merge_sweep & current_pending & ~current_queued & ~decide_push;
  wire note_event = decide_flag | left_flagged;
  wire note_clk;

  rlx_clock_gate note_gate (
    .clk       (clk),
    .enable    (note_event),
    .scan_en   (scan_en),
    .gated_clk (note_clk)
  );

  always @(posedge note_clk) begin
    note_dist <= new_dist;
  end

  always @(posedge clk) begin
    if (restart) begin
      note_valid <= 1'b0;
    end else begin
      note_valid <= note_event;
    end
  end

  // The count follows the merge one cycle later, off the merge loop; a
  // registered new flag already counts as a flag.
  wire count_clk;

  always @(posedge clk) begin
    if (restart) begin
      flag_up <= 1'b0;
      flag_down <= 1'b0;
    end else begin
      flag_up <= flag_new;
      flag_down <= decide_unflag;
    end
  end

  rlx_clock_gate count_gate (
    .clk       (clk),
    .enable    (restart | flag_up | flag_down),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always @(posedge count_clk) begin
    if (restart) begin
      flag_count <= 9'd0;
    end else if (flag_up) begin
      flag_count <= flag_count + 9'd1;
    end else begin
      flag_count <= flag_count - 9'd1;
    end
  end

  wire flag_none = (flag_count == 9'd0) & ~flag_up;

  // sweep control
  wire sweep_ops = (lookup_valid & (lookup_op == OP_SWEEP))
                 | (read_valid & (read_op == OP_SWEEP))
                 | merge_sweep;
  wire sweep_trigger = bound_changed | (overflow_bit & queue_room & ~sweep_running);
  wire sweep_start = sweep_trigger & ~flag_none & ~clear_active;
  wire sweep_finish = sweep_running & ~sweep_start & (sweep_remaining == 9'd0) & ~sweep_ops;

  wire sweep_count_clk;
  wire sweep_row_clk;

  rlx_clock_gate sweep_count_gate (
    .clk       (clk),
    .enable    (restart | sweep_start | grant_sweep),
    .scan_en   (scan_en),
    .gated_clk (sweep_count_clk)
  );

  rlx_clock_gate sweep_row_gate (
    .clk       (clk),
    .enable    (restart | grant_sweep),
    .scan_en   (scan_en),
    .gated_clk (sweep_row_clk)
  );

  always @(posedge sweep_count_clk) begin
    if (restart) begin
      sweep_remaining <= 9'd0;
    end else if (sweep_start) begin
      sweep_remaining <= 9'd256;
    end else begin
      sweep_remaining <= sweep_remaining - 9'd1;
    end
  end

  always @(posedge sweep_row_clk) begin
    if (restart) begin
      sweep_row <= 8'd0;
    end else begin
      sweep_row <= sweep_row + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (restart) begin
      sweep_running <= 1'b0;
      overflow_bit <= 1'b0;
    end else begin
      if (sweep_start) begin
        sweep_running <= 1'b1;
      end else if (sweep_finish) begin
        sweep_running <= 1'b0;
      end

      if (decide_overflow) begin
        overflow_bit <= 1'b1;
      end else if (sweep_start) begin
        overflow_bit <= 1'b0;
      end
    end
  end

  // Flagged minimum. The reported value only falls during a sweep; the sweep
  // builds a fresh minimum over the rows it leaves flagged plus new flags and
  // replaces the reported value when it ends.
  wire        note_lower = note_valid & (note_dist < flagged_min_q);
  wire        sweep_lower = note_valid & (note_dist < sweep_min);
  wire [31:0] sweep_min_noted = sweep_lower ? note_dist : sweep_min;
  wire        flagged_load = restart | sweep_finish | flag_none | note_lower;
  wire        sweep_min_load = restart | sweep_start | sweep_lower;
  wire        flagged_clk;
  wire        sweep_min_clk;

  rlx_clock_gate flagged_gate (
    .clk       (clk),
    .enable    (flagged_load),
    .scan_en   (scan_en),
    .gated_clk (flagged_clk)
  );

  rlx_clock_gate sweep_min_gate (
    .clk       (clk),
    .enable    (sweep_min_load),
    .scan_en   (scan_en),
    .gated_clk (sweep_min_clk)
  );

  always @(posedge flagged_clk) begin
    if (restart || flag_none) begin
      flagged_min_q <= INFINITY;
    end else if (sweep_finish) begin
      flagged_min_q <= sweep_min_noted;
    end else begin
      flagged_min_q <= note_dist;
    end
  end

  always @(posedge sweep_min_clk) begin
    if (restart || sweep_start) begin
      sweep_min <= INFINITY;
    end else begin
      sweep_min <= note_dist;
    end
  end

  assign flagged_min = flagged_min_q;

  // dump
  wire dump_push = merge_dump;
  wire dump_pop = dump_valid & dump_ready;
  wire dump_write_clk_0;
  wire dump_write_clk_1;

  wire dump_count_clk;

  rlx_clock_gate dump_count_gate (
    .clk       (clk),
    .enable    (restart | window_dump | grant_dump),
    .scan_en   (scan_en),
    .gated_clk (dump_count_clk)
  );

  always @(posedge dump_count_clk) begin
    if (restart) begin
      dump_remaining <= 9'd0;
      dump_row <= 8'd0;
    end else if (window_dump) begin
      dump_remaining <= 9'd256;
      dump_row <= 8'd0;
    end else begin
      dump_remaining <= dump_remaining - 9'd1;
      dump_row <= dump_row + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (restart) begin
      dump_count <= 2'd0;
      dump_head <= 1'b0;
      dump_tail <= 1'b0;
    end else begin
      if (dump_push) begin
        dump_tail <= ~dump_tail;
      end

      if (dump_pop) begin
        dump_head <= ~dump_head;
      end

      if (dump_push && !dump_pop) begin
        dump_count <= dump_count + 2'd1;
      end else if (dump_pop && !dump_push) begin
        dump_count <= dump_count - 2'd1;
      end
    end
  end

  rlx_clock_gate dump_gate_0 (
    .clk       (clk),
    .enable    (dump_push & ~dump_tail),
    .scan_en   (scan_en),
    .gated_clk (dump_write_clk_0)
  );

  rlx_clock_gate dump_gate_1 (
    .clk       (clk),
    .enable    (dump_push & dump_tail),
    .scan_en   (scan_en),
    .gated_clk (dump_write_clk_1)
  );

  always @(posedge dump_write_clk_0) begin
    dump_data_0 <= current_dist;
  end

  always @(posedge dump_write_clk_1) begin
    dump_data_1 <= current_dist;
  end

  assign dump_valid = dump_count != 2'd0;
  assign dump_dist = dump_head ? dump_data_1 : dump_data_0;

  // idle
  wire dump_busy = (dump_remaining != 9'd0) | (dump_count != 2'd0);
  wire sweep_busy = sweep_running | (sweep_remaining != 9'd0);

  assign idle = ~lookup_valid & ~read_valid & ~merge_valid & ~(|entry_valid)
              & flag_none & ~sweep_busy & ~clear_active & ~dump_busy & ~offer_valid;

  // Assertions for simulation

  // Commit bound. Updates resolve in order, so each merge of an update
  // retires the oldest outstanding one. Bit k of update_age is an update
  // that entered the bank (cycle 0, the tile port register) k+1 cycles ago;
  // one still open at age 8 has missed the 7-cycle bound.
  reg [7:0] update_age;
  reg [7:0] age_open;
  reg       age_found;

  always @* begin : age_retire
    integer k;
    age_open = update_age;
    age_found = 1'b0;
    for (k = 7; k >= 0; k = k - 1) begin
      if (merge_update && !age_found && age_open[k]) begin
        age_open[k] = 1'b0;
        age_found = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n || window_clear) begin
      update_age <= 8'd0;
    end else begin
      update_age <= {age_open[6:0], upd_valid};
      assert (!update_age[7]) else $error("rlx_bank: update not committed within 7 cycles of the tile port");
      assert (!merge_update || age_found) else $error("rlx_bank: update merged that never entered");
    end
  end

  // ready protocol and table
  reg ready_old;

  always @(posedge clk) begin
    ready_old <= ready_prev;
    if (rst_n) begin
      assert (!upd_valid || ready_old) else $error("rlx_bank: update arrived without ready two cycles before");
      assert (!upd_valid || !clear_active) else $error("rlx_bank: update arrived while clearing");
      assert (!lookup_miss || (|free_one)) else $error("rlx_bank: pending-update table full on a miss");
      assert (!dump_push || dump_count != 2'd2 || dump_pop) else $error("rlx_bank: dump buffer overrun");
    end
  end

endmodule
