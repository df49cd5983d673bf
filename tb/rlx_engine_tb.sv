// Self-checking testbench of rlx_engine, one test per +test= run
module rlx_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int VERTICES = 8192;
  localparam int MAX_EDGES = 1 << 18;
  localparam int MAX_HEAP = MAX_EDGES + VERTICES;
  localparam int FETCH_DEPTH = 1024;
  localparam int INJECT_DEPTH = 64;
  localparam int REPORT_LIMIT = 12;
  localparam int DONE_LIMIT = 60000;
  localparam int CLEAR_CYCLES = 256;
  localparam int QUIET_CYCLES = 32;
  localparam int RESET_OFFSETS = 10;
  localparam real RATE_GOAL = 8000.0;
  localparam real RATE_FLOOR = 7999.5;
  localparam logic [31:0] INFINITY = 32'hFFFF_FFFF;
  localparam logic [31:0] SATURATED = 32'hFFFF_FFFE;
  localparam logic [3:0] DELTA_REGISTER = 4'd0;
  localparam logic [3:0] SOURCE_REGISTER = 4'd1;
  localparam logic [3:0] START_REGISTER = 4'd2;

  // Clocks and reset
  logic core_clk = 1'b0;
  logic noc_clk = 1'b0;
  // rst_n falls at time 0, so that the reset flops with an asynchronous clear see an edge
  logic rst_n = 1'b1;
  real core_period = 1.111;
  real core_high = 0.556;
  real core_phase = 0.3;

  // Engine ports
  logic [511:0] edge_tdata;
  logic [7:0] edge_tvalid = '0;
  logic [7:0] edge_tlast = '0;
  logic [7:0] edge_tready;
  logic [63:0] req_tdata;
  logic req_tvalid;
  logic req_tlast;
  logic req_tready = 1'b1;
  logic status_busy;
  logic status_done;
  logic status_error;
  logic [10:0] scan_out;
  logic [63:0] lane_word [8];

  rlx_engine dut (
    .core_clk(core_clk),
    .noc_clk(noc_clk),
    .rst_n(rst_n),
    .edge_tdata(edge_tdata),
    .edge_tvalid(edge_tvalid),
    .edge_tlast(edge_tlast),
    .edge_tready(edge_tready),
    .req_tdata(req_tdata),
    .req_tvalid(req_tvalid),
    .req_tlast(req_tlast),
    .req_tready(req_tready),
    .status_busy(status_busy),
    .status_done(status_done),
    .status_error(status_error),
    .scan_en(1'b0),
    .scan_in(11'b0),
    .scan_out(scan_out)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    assign edge_tdata[64 * lane +: 64] = lane_word[lane];
  end

  // Test control
  string test_name = "basic";
  int done_limit = DONE_LIMIT;
  int unsigned seed = 1;
  string run_label = "setup";
  int failures = 0;
  int reported = 0;
  longint unsigned graph_state = 64'h9E37_79B9_7F4A_7C15;
  longint unsigned host_state = 64'hD1B5_4A32_D192_ED03;

  // Graph in compressed rows
  int unsigned first_edge [VERTICES];
  int unsigned degree [VERTICES];
  int unsigned fill_edge [VERTICES];
  logic [12:0] edge_target [MAX_EDGES];
  logic [31:0] edge_weight [MAX_EDGES];
  int unsigned edge_total = 0;
  logic [12:0] stage_source [MAX_EDGES];
  logic [12:0] stage_target [MAX_EDGES];
  logic [31:0] stage_weight [MAX_EDGES];
  int unsigned stage_count = 0;

  // Reference distances
  logic [31:0] expected [VERTICES];
  bit settled [VERTICES];
  logic [31:0] heap_key [MAX_HEAP];
  logic [12:0] heap_vertex [MAX_HEAP];
  int heap_size = 0;
  bit reference_ready = 1'b0;

  // Host state
  logic [12:0] fetch_vertex [8][FETCH_DEPTH];
  longint fetch_due [8][FETCH_DEPTH];
  int fetch_head [8];
  int fetch_tail [8];
  logic [63:0] inject_word [8][INJECT_DEPTH];
  int inject_head [8];
  int inject_tail [8];
  bit lane_in_list [8];
  bit lane_answer [8];
  logic [12:0] lane_vertex [8];
  int unsigned lane_index [8];
  int stall_left [8];
  int lane_stall_percent [8];
  int lane_stall_max [8];
  int lane_gap [8];
  int lane_gap_left [8];
  int answer_delay_min = 0;
  int answer_delay_span = 1;
  int ready_percent = 100;
  int ready_burst_max = 1;
  int ready_hold = 0;
  logic ready_value = 1'b1;
  bit ready_alternate = 1'b0;
  int ready_low_left = 0;
  longint stream_held = 0;
  longint stream_stretch = 0;
  longint stream_longest = 0;
  bit host_reset = 1'b1;

  // Counters
  longint core_cycle = 0;
  longint noc_cycle = 0;
  longint edges_relaxed = 0;
  longint lane_words [8];
  longint start_words = 0;
  longint fetch_total = 0;
  longint last_fetch_cycle = 0;
  longint last_edge_cycle = 0;
  int reset_count = 0;
  real reset_fall = 0.0;
  int reset_noc_edges = 0;
  int reset_core_edges = 0;
  int release_core_edges = 0;
  int noc_after_core = 0;
  logic [7:0] fall_offered = '0;
  logic [63:0] fall_word [8];
  logic [7:0] fall_held = '0;

  // Run results
  logic [31:0] dumped [VERTICES];
  bit fetched_final [VERTICES];
  logic [31:0] last_fetched [VERTICES];
  longint first_fetch_cycle [VERTICES];
  int dump_count = 0;
  bit dump_complete = 1'b0;
  longint last_beat_cycle = 0;
  longint run_start_cycle = 0;
  longint run_fetch_base = 0;
  longint run_edge_base = 0;

  // Steady window, with the lanes' states traced per noc cycle
  localparam int TRACE_CYCLES = 16384;
  localparam int LANE_CAPACITY = 130;
  localparam int STEADY_CYCLES = 8000;
  localparam int STEADY_SEARCH_PERIODS = 2;
  localparam int STEADY_EXTRA_PERIODS = 1;
  localparam logic [1:0] LANE_IDLE = 2'd0;
  localparam logic [1:0] LANE_MOVING = 2'd1;
  localparam logic [1:0] LANE_HELD = 2'd2;
  bit measuring = 1'b0;
  bit tracing = 1'b0;
  int trace_length = 0;
  logic [1:0] lane_trace [8][TRACE_CYCLES];
  bit edge_trace [8][TRACE_CYCLES];
  longint window_fetches = 0;

  // Twin lane records
  localparam int TWIN_RECORD = 256;
  bit twin_recording = 1'b0;
  int twin_lane = 0;
  int twin_target = 0;
  longint twin_noc_base = 0;
  longint twin_core_base = 0;
  int twin_words = 0;
  int twin_requests = 0;
  longint twin_word_cycle [TWIN_RECORD];
  longint twin_request_cycle [TWIN_RECORD];
  int twin_request_vertex [TWIN_RECORD];

  // Output rule state
  bit request_waiting = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  bit done_was_high = 1'b0;
  bit error_was_high = 1'b0;
  longint done_start_mark = 0;
  longint error_start_mark = 0;
  int done_reset_mark = 0;
  int error_reset_mark = 0;

  // Failures
  function automatic void fail(string message);
    failures++;
    if (reported < 60) begin
      reported++;
      $display("FAIL %s t=%0.3f ns: %s", run_label, $realtime, message);
    end
  endfunction

  task automatic finish_bench();
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0) begin
      $display("test %s: all checks passed", test_name);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d failures", test_name, failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic abort(string message);
    fail(message);
    $display("state: busy %0b done %0b error %0b, dump beats %0d, fetches %0d, edges %0d, core cycle %0d",
             status_busy, status_done, status_error, dump_count, fetch_total - run_fetch_base,
             edges_relaxed - run_edge_base, core_cycle);
    for (int tile = 0; tile < 8; tile++)
      $display("  tile %0d: %0d lists waiting, in list %0b, lane valid %0b ready %0b",
               tile, fetch_tail[tile] - fetch_head[tile], lane_in_list[tile], edge_tvalid[tile], edge_tready[tile]);
    if (reference_ready && dump_count == 0)
      report_progress();
    finish_bench();
  endtask

  // Reached vertices that were never fetched at their final distance
  function automatic void report_progress();
    int reached;
    int done;
    int shown;
    reached = 0;
    done = 0;
    shown = 0;
    for (int vertex = 0; vertex < VERTICES; vertex++) begin
      if (expected[vertex] != INFINITY) begin
        reached++;
        if (fetched_final[vertex])
          done++;
        else if (shown < 8) begin
          shown++;
          $display("  vertex %0d (tile %0d row %0d bank %0d): expected 0x%08h, last fetched at 0x%08h%s",
                   vertex, vertex / 1024, (vertex / 4) % 256, vertex % 4, expected[vertex], last_fetched[vertex],
                   last_fetched[vertex] == INFINITY ? " (never)" : "");
        end
      end
    end
    $display("  %0d of %0d reached vertices fetched at their final distance, the last fetch request %0d core cycles ago",
             done, reached, core_cycle - last_fetch_cycle);
  endfunction

  // Random numbers
  function automatic longint unsigned xorshift(longint unsigned value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  function automatic int unsigned graph_pick(int unsigned range);
    graph_state = xorshift(graph_state);
    return int'((graph_state >> 20) % longint'(range));
  endfunction

  function automatic logic [31:0] graph_word();
    graph_state = xorshift(graph_state);
    return graph_state[51:20];
  endfunction

  function automatic int unsigned host_pick(int unsigned range);
    host_state = xorshift(host_state);
    return int'((host_state >> 20) % longint'(range));
  endfunction

  // Word formats
  function automatic logic [63:0] edge_word(logic [12:0] target, logic [31:0] weight, bit list_end);
    return {1'b0, list_end, 1'b0, 16'b0, target, weight};
  endfunction

  function automatic logic [63:0] empty_word();
    return {1'b0, 1'b1, 1'b1, 16'b0, 13'b0, 32'b0};
  endfunction

  function automatic logic [63:0] config_word(logic [3:0] number, logic [31:0] value, bit packet_end);
    return {1'b1, packet_end, 2'b0, number, 24'b0, value};
  endfunction

  function automatic int vertex_id(int tile, int row, int bank);
    return tile * 1024 + row * 4 + bank;
  endfunction

  function automatic logic [31:0] saturating_add(logic [31:0] distance, logic [31:0] weight);
    logic [32:0] sum;
    sum = {1'b0, distance} + {1'b0, weight};
    if (sum >= 33'h0_FFFF_FFFF)
      return SATURATED;
    return sum[31:0];
  endfunction

  // Graph building
  function automatic void graph_clear();
    stage_count = 0;
  endfunction

  function automatic void add_edge(int source, int target, logic [31:0] weight);
    if (stage_count >= MAX_EDGES) begin
      fail("graph larger than the bench's edge store");
      return;
    end
    stage_source[stage_count] = 13'(source);
    stage_target[stage_count] = 13'(target);
    stage_weight[stage_count] = weight;
    stage_count++;
  endfunction

  function automatic void graph_build();
    int unsigned running;
    int unsigned slot;
    for (int vertex = 0; vertex < VERTICES; vertex++)
      degree[vertex] = 0;
    for (int unsigned index = 0; index < stage_count; index++)
      degree[stage_source[index]]++;
    running = 0;
    for (int vertex = 0; vertex < VERTICES; vertex++) begin
      first_edge[vertex] = running;
      fill_edge[vertex] = running;
      running += degree[vertex];
    end
    for (int unsigned index = 0; index < stage_count; index++) begin
      slot = fill_edge[stage_source[index]];
      fill_edge[stage_source[index]]++;
      edge_target[slot] = stage_target[index];
      edge_weight[slot] = stage_weight[index];
    end
    edge_total = stage_count;
  endfunction

  function automatic logic [31:0] random_weight(int mode);
    int unsigned choice;
    case (mode)
      0: return 32'(graph_pick(16));
      1: return 32'(1 + graph_pick(1000));
      2: begin
        choice = graph_pick(10);
        if (choice < 6)
          return 32'(graph_pick(256));
        if (choice == 6)
          return 32'd0;
        if (choice == 7)
          return 32'h8000_0000 + 32'(graph_pick(4));
        if (choice == 8)
          return 32'h7FFF_FFFE + 32'(graph_pick(4));
        return 32'hFFFF_FF00 | 32'(graph_pick(256));
      end
      3: return 32'(graph_pick(4));
      4: return 32'(1 + graph_pick(1023));
      5: return 32'(graph_pick(2));
      default: return graph_word();
    endcase
  endfunction

  // Random graphs use vertex_span vertices of each tile, spread over rows and banks
  int vertex_span = 1024;

  function automatic int spread_vertex(int tile, int index);
    return tile * 1024 + (index * 389) % 1024;
  endfunction

  function automatic int random_vertex(logic [7:0] tiles);
    int tile;
    tile = int'(graph_pick(8));
    while (!tiles[tile])
      tile = int'(graph_pick(8));
    return spread_vertex(tile, int'(graph_pick(vertex_span)));
  endfunction

  // Every vertex gets a list with the given chance, of 0 to degree_limit edges
  function automatic void graph_random(int percent, int degree_limit, int mode, logic [7:0] tiles);
    int count;
    int vertex;
    graph_clear();
    for (int tile = 0; tile < 8; tile++) begin
      for (int index = 0; index < vertex_span; index++) begin
        vertex = spread_vertex(tile, index);
        if (tiles[tile] && graph_pick(100) < percent) begin
          count = int'(graph_pick(degree_limit + 1));
          for (int edge_index = 0; edge_index < count; edge_index++)
            add_edge(vertex, random_vertex(tiles), random_weight(mode));
        end
      end
    end
  endfunction

  function automatic int random_source(logic [7:0] tiles);
    int vertex;
    vertex = random_vertex(tiles);
    for (int tries = 0; tries < 64 && degree[vertex] == 0; tries++)
      vertex = random_vertex(tiles);
    return vertex;
  endfunction

  function automatic int reached_count();
    int count;
    count = 0;
    for (int vertex = 0; vertex < VERTICES; vertex++)
      if (expected[vertex] != INFINITY)
        count++;
    return count;
  endfunction

  // A source that reaches at least the given number of vertices, else the best of 32 tries
  function automatic int reaching_source(logic [7:0] tiles, int minimum);
    int best;
    int best_count;
    int vertex;
    int count;
    best = random_source(tiles);
    best_count = -1;
    for (int tries = 0; tries < 32; tries++) begin
      vertex = random_source(tiles);
      compute_reference(vertex);
      count = reached_count();
      if (count > best_count) begin
        best = vertex;
        best_count = count;
      end
      if (count >= minimum)
        break;
    end
    return best;
  endfunction

  // Reference: Dijkstra with saturating sums
  function automatic void heap_push(logic [31:0] key, logic [12:0] vertex);
    int child;
    int parent;
    if (heap_size >= MAX_HEAP) begin
      fail("reference heap overflow");
      return;
    end
    child = heap_size;
    heap_size++;
    while (child > 0) begin
      parent = (child - 1) / 2;
      if (heap_key[parent] <= key)
        break;
      heap_key[child] = heap_key[parent];
      heap_vertex[child] = heap_vertex[parent];
      child = parent;
    end
    heap_key[child] = key;
    heap_vertex[child] = vertex;
  endfunction

  function automatic void heap_pop(output logic [31:0] key, output logic [12:0] vertex);
    logic [31:0] last_key;
    logic [12:0] last_vertex;
    int parent;
    int child;
    key = heap_key[0];
    vertex = heap_vertex[0];
    heap_size--;
    last_key = heap_key[heap_size];
    last_vertex = heap_vertex[heap_size];
    parent = 0;
    forever begin
      child = 2 * parent + 1;
      if (child >= heap_size)
        break;
      if (child + 1 < heap_size && heap_key[child + 1] < heap_key[child])
        child++;
      if (heap_key[child] >= last_key)
        break;
      heap_key[parent] = heap_key[child];
      heap_vertex[parent] = heap_vertex[child];
      parent = child;
    end
    heap_key[parent] = last_key;
    heap_vertex[parent] = last_vertex;
  endfunction

  function automatic void compute_reference(int source);
    logic [31:0] distance;
    logic [31:0] candidate;
    logic [12:0] vertex;
    logic [12:0] target;
    for (int index = 0; index < VERTICES; index++) begin
      expected[index] = INFINITY;
      settled[index] = 1'b0;
    end
    heap_size = 0;
    expected[source] = 32'd0;
    heap_push(32'd0, 13'(source));
    while (heap_size > 0) begin
      heap_pop(distance, vertex);
      if (settled[vertex] || distance != expected[vertex])
        continue;
      settled[vertex] = 1'b1;
      for (int unsigned index = first_edge[vertex]; index < first_edge[vertex] + degree[vertex]; index++) begin
        target = edge_target[index];
        candidate = saturating_add(distance, edge_weight[index]);
        if (candidate < expected[target]) begin
          expected[target] = candidate;
          heap_push(candidate, target);
        end
      end
    end
    reference_ready = 1'b1;
  endfunction

  // Host queues
  function automatic void inject(int lane, logic [63:0] word);
    if (inject_tail[lane] - inject_head[lane] >= INJECT_DEPTH) begin
      fail($sformatf("bench injection queue of lane %0d overflows", lane));
      return;
    end
    inject_word[lane][inject_tail[lane] % INJECT_DEPTH] = word;
    inject_tail[lane]++;
  endfunction

  function automatic void send_packet(logic [31:0] delta, logic [31:0] source);
    inject(0, config_word(DELTA_REGISTER, delta, 1'b0));
    inject(0, config_word(SOURCE_REGISTER, source, 1'b0));
    inject(0, config_word(START_REGISTER, 32'd0, 1'b1));
  endfunction

  function automatic void flush_host();
    for (int lane = 0; lane < 8; lane++) begin
      fetch_head[lane] = fetch_tail[lane];
      inject_head[lane] = inject_tail[lane];
      lane_in_list[lane] = 1'b0;
      stall_left[lane] = 0;
      lane_gap_left[lane] = 0;
    end
  endfunction

  function automatic void set_stalls(int lane_percent, int lane_max, int ready, int ready_max, int delay_min, int delay_span);
    for (int lane = 0; lane < 8; lane++) begin
      lane_stall_percent[lane] = lane_percent;
      lane_stall_max[lane] = lane_max;
      lane_gap[lane] = 0;
    end
    ready_percent = ready;
    ready_burst_max = ready_max;
    answer_delay_min = delay_min;
    answer_delay_span = delay_span;
  endfunction

  // Next word of a lane, taken at a list boundary from injections first, then from answers
  function automatic bit lane_next(int lane, output logic [63:0] word, output bit answer);
    int unsigned index;
    bit list_end;
    word = '0;
    answer = 1'b0;
    if (stall_left[lane] > 0) begin
      stall_left[lane]--;
      return 1'b0;
    end
    if (lane_gap_left[lane] > 0) begin
      lane_gap_left[lane]--;
      return 1'b0;
    end
    if (lane_stall_percent[lane] > 0 && host_pick(100) < lane_stall_percent[lane]) begin
      stall_left[lane] = int'(host_pick(lane_stall_max[lane]));
      return 1'b0;
    end
    if (!lane_in_list[lane]) begin
      if (inject_head[lane] != inject_tail[lane]) begin
        word = inject_word[lane][inject_head[lane] % INJECT_DEPTH];
        inject_head[lane]++;
        return 1'b1;
      end
      if (fetch_head[lane] == fetch_tail[lane] || fetch_due[lane][fetch_head[lane] % FETCH_DEPTH] > noc_cycle)
        return 1'b0;
      lane_vertex[lane] = fetch_vertex[lane][fetch_head[lane] % FETCH_DEPTH];
      fetch_head[lane]++;
      answer = 1'b1;
      lane_gap_left[lane] = lane_gap[lane];
      if (degree[lane_vertex[lane]] == 0) begin
        word = empty_word();
        return 1'b1;
      end
      lane_in_list[lane] = 1'b1;
      lane_index[lane] = 0;
    end
    index = first_edge[lane_vertex[lane]] + lane_index[lane];
    list_end = lane_index[lane] + 1 == degree[lane_vertex[lane]];
    word = edge_word(edge_target[index], edge_weight[index], list_end);
    answer = 1'b1;
    lane_gap_left[lane] = lane_gap[lane];
    lane_index[lane]++;
    if (list_end)
      lane_in_list[lane] = 1'b0;
    return 1'b1;
  endfunction

  function automatic void lane_accepted(int lane, logic [63:0] word);
    if (twin_recording && lane == twin_lane && twin_words < TWIN_RECORD)
      twin_word_cycle[twin_words++] = noc_cycle - twin_noc_base;
    lane_words[lane]++;
    if (!word[63] && !word[61])
      edges_relaxed++;
    if (!word[63])
      last_edge_cycle = core_cycle;
    if (lane == 0 && word[63] && word[59:56] == START_REGISTER)
      start_words++;
  endfunction

  // Lanes
  always @(posedge noc_clk) begin
    bit taken;
    bit answer;
    logic [63:0] word;
    noc_cycle = noc_cycle + 1;

    // An edge in the same picosecond as the fall of rst_n is not counted, since its order is not defined
    if (!rst_n && $realtime > reset_fall + 0.002)
      reset_noc_edges++;
    else if (rst_n)
      reset_noc_edges = 0;
    // Both resets assert with rst_n, so no lane takes a word at any edge after the fall
    if (!rst_n && reset_noc_edges >= 1) begin
      if ((edge_tvalid & edge_tready) != 8'h00)
        fail($sformatf("lanes 0x%02h took a word at noc edge %0d of the reset", edge_tvalid & edge_tready, reset_noc_edges));
      else if (edge_tready != 8'h00)
        fail($sformatf("edge_tready 0x%02h at noc edge %0d of the reset", edge_tready, reset_noc_edges));
    end

    // Lanes that still hold, at the first edge, the word they offered at the fall
    if (!rst_n && reset_noc_edges == 1)
      for (int lane = 0; lane < 8; lane++)
        fall_held[lane] = fall_offered[lane] && edge_tvalid[lane] && !edge_tready[lane] && lane_word[lane] == fall_word[lane];
    // The core side leaves reset at its second edge after release at the earliest, and its release needs two more noc edges
    if (rst_n && release_core_edges >= 2 && noc_after_core < 1000)
      noc_after_core++;
    if (rst_n && (release_core_edges < 2 || noc_after_core <= 2) && edge_tready != 8'h00)
      fail($sformatf("edge_tready 0x%02h before the core side left reset", edge_tready));

    for (int lane = 0; lane < 8; lane++) begin
      taken = edge_tvalid[lane] && edge_tready[lane];
      if (tracing && trace_length < TRACE_CYCLES) begin
        lane_trace[lane][trace_length] = taken ? LANE_MOVING : edge_tvalid[lane] ? LANE_HELD : LANE_IDLE;
        edge_trace[lane][trace_length] = taken && !lane_word[lane][63] && !lane_word[lane][61];
      end
      if (taken && !host_reset)
        lane_accepted(lane, lane_word[lane]);
      if (host_reset) begin
        edge_tvalid[lane] <= 1'b0;
        lane_answer[lane] <= 1'b0;
      end else if (!edge_tvalid[lane] || taken) begin
        if (lane_next(lane, word, answer)) begin
          lane_word[lane] <= word;
          edge_tlast[lane] <= word[62];
          edge_tvalid[lane] <= 1'b1;
          lane_answer[lane] <= answer;
        end else begin
          edge_tvalid[lane] <= 1'b0;
          lane_answer[lane] <= 1'b0;
        end
      end
    end
    if (tracing && trace_length < TRACE_CYCLES)
      trace_length++;
  end

  // Both ports close as soon as rst_n falls
  always @(negedge rst_n) begin
    fall_offered = edge_tvalid;
    fall_word = lane_word;
    fall_held = '0;
    #0.001;
    if (!rst_n && edge_tready != 8'h00)
      fail($sformatf("edge_tready 0x%02h 1 ps after the fall of rst_n", edge_tready));
    if (!rst_n && req_tvalid)
      fail("req_tvalid 1 ps after the fall of rst_n");
  end

  // The engine must not end a run while the host still owes adjacency words
  function automatic void check_host_quiet();
    for (int tile = 0; tile < 8; tile++) begin
      if (fetch_head[tile] != fetch_tail[tile] || lane_in_list[tile] || (edge_tvalid[tile] && lane_answer[tile]))
        fail($sformatf("dump began while tile %0d still had %0d lists to receive", tile,
                       fetch_tail[tile] - fetch_head[tile] + int'(lane_in_list[tile] || lane_answer[tile])));
    end
  endfunction

  function automatic void request_beat(logic [63:0] data, logic last);
    logic [12:0] vertex;
    logic [31:0] distance;
    int tile;
    vertex = data[44:32];
    distance = data[31:0];
    tile = int'(vertex[12:10]);
    if (data[62:45] != '0)
      fail($sformatf("beat 0x%016h has bits 62:45 set", data));
    if (!data[63]) begin
      fetch_total++;
      last_fetch_cycle = core_cycle;
      // Clearing writes 256 rows, and the quiet count then needs 32 cycles before the seed
      if (fetch_total == run_fetch_base + 1 && core_cycle - run_start_cycle < CLEAR_CYCLES + QUIET_CYCLES)
        fail($sformatf("first fetch request %0d core cycles after status_busy rose, before clearing and the quiet count can end",
                       core_cycle - run_start_cycle));
      if (first_fetch_cycle[vertex] == 0)
        first_fetch_cycle[vertex] = core_cycle;
      if (twin_recording && tile == twin_target && twin_requests < TWIN_RECORD) begin
        twin_request_cycle[twin_requests] = core_cycle - twin_core_base;
        twin_request_vertex[twin_requests] = int'(vertex[9:0]);
        twin_requests++;
      end
      if (last)
        fail($sformatf("req_tlast on the fetch request of vertex %0d", vertex));
      if (dump_count != 0)
        fail($sformatf("fetch request of vertex %0d during the dump", vertex));
      if (distance == INFINITY)
        fail($sformatf("fetch request of vertex %0d at infinity", vertex));
      else if (reference_ready && distance < expected[vertex])
        fail($sformatf("fetch request of vertex %0d at 0x%08h, below its shortest distance 0x%08h", vertex, distance, expected[vertex]));
      if (reference_ready && distance == expected[vertex])
        fetched_final[vertex] = 1'b1;
      // A vertex is queued again only when an update lowers it below the distance of its last pop
      if (last_fetched[vertex] != INFINITY && distance >= last_fetched[vertex])
        fail($sformatf("fetch request of vertex %0d at 0x%08h after one at 0x%08h", vertex, distance, last_fetched[vertex]));
      last_fetched[vertex] = distance;
      if (measuring)
        window_fetches++;
      if (fetch_tail[tile] - fetch_head[tile] >= FETCH_DEPTH) begin
        fail($sformatf("more than %0d fetch requests of tile %0d unanswered", FETCH_DEPTH, tile));
      end else begin
        fetch_vertex[tile][fetch_tail[tile] % FETCH_DEPTH] = vertex;
        fetch_due[tile][fetch_tail[tile] % FETCH_DEPTH] = noc_cycle + answer_delay_min + host_pick(answer_delay_span);
        fetch_tail[tile]++;
      end
    end else begin
      if (dump_count == 0) begin
        check_host_quiet();
        // The last word's update takes four cycles through the crossbar and four more through the
        // chain stages of an eastmost tile before the quiet count of 32 can start
        if (core_cycle - last_edge_cycle < QUIET_CYCLES + 8)
          fail($sformatf("first dump beat %0d core cycles after the last edge word, within the quiet count",
                         core_cycle - last_edge_cycle));
      end
      if (dump_count >= VERTICES) begin
        fail($sformatf("dump beat 0x%016h after vertex 8191", data));
      end else begin
        if (vertex != 13'(dump_count))
          fail($sformatf("dump beat %0d carries vertex %0d", dump_count, vertex));
        if (last != (dump_count == VERTICES - 1))
          fail($sformatf("req_tlast %0b on the dump beat of vertex %0d", last, dump_count));
        dumped[dump_count] = distance;
        dump_count++;
        if (dump_count == VERTICES) begin
          dump_complete = 1'b1;
          last_beat_cycle = core_cycle;
        end
      end
    end
  endfunction

  function automatic logic next_ready();
    if (ready_low_left > 0) begin
      ready_low_left--;
      ready_value = 1'b0;
      return 1'b0;
    end
    if (ready_alternate && dump_count != 0 && (dump_count % 1024 >= 1000 || dump_count % 1024 < 8)) begin
      ready_value = ~ready_value;
      ready_hold = 0;
      return ready_value;
    end
    if (ready_hold > 0) begin
      ready_hold--;
      return ready_value;
    end
    ready_value = host_pick(100) < ready_percent;
    ready_hold = int'(host_pick(ready_burst_max));
    return ready_value;
  endfunction

  // Request stream and status
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;

    if (!rst_n) begin
      if ($realtime > reset_fall + 0.002)
        reset_core_edges++;
      release_core_edges = 0;
    end else begin
      reset_core_edges = 0;
      if (release_core_edges < 1000)
        release_core_edges++;
      if (release_core_edges == 2)
        noc_after_core = 0;
    end

    // req_tvalid is low from the fall, and the status outputs clear at the first edge after it
    if (!rst_n && reset_core_edges >= 1 && req_tvalid)
      fail($sformatf("req_tvalid%s at core edge %0d of the reset", req_tready ? " and req_tready" : "", reset_core_edges));
    if (!rst_n && reset_core_edges >= 2 && (status_busy || status_done || status_error))
      fail($sformatf("status busy %0b done %0b error %0b in reset", status_busy, status_done, status_error));

    if (rst_n && release_core_edges > 1) begin
      if (request_waiting && !req_tvalid)
        fail($sformatf("req_tvalid fell before beat 0x%016h transferred", held_data));
      else if (request_waiting && (req_tdata != held_data || req_tlast != held_last))
        fail($sformatf("req beat changed from 0x%016h to 0x%016h before it transferred", held_data, req_tdata));
      if (req_tvalid && !status_busy)
        fail($sformatf("req_tvalid with beat 0x%016h while status_busy is low", req_tdata));
      if (status_busy && status_done)
        fail("status_busy and status_done both high");
      if (done_was_high && !status_done && start_words == done_start_mark && reset_count == done_reset_mark)
        fail("status_done fell with no START");
      if (error_was_high && !status_error && start_words == error_start_mark && reset_count == error_reset_mark)
        fail("status_error fell with no START");
    end
    request_waiting = rst_n && req_tvalid && !req_tready;
    held_data = req_tdata;
    held_last = req_tlast;
    if (status_done && !done_was_high) begin
      done_start_mark = start_words;
      done_reset_mark = reset_count;
    end
    if (status_error && !error_was_high) begin
      error_start_mark = start_words;
      error_reset_mark = reset_count;
    end
    done_was_high = rst_n && release_core_edges > 1 && status_done;
    error_was_high = rst_n && release_core_edges > 1 && status_error;

    if (rst_n && !host_reset && req_tvalid && req_tready)
      request_beat(req_tdata, req_tlast);
    if (rst_n && req_tvalid && !req_tready) begin
      stream_held++;
      stream_stretch++;
      if (stream_stretch > stream_longest)
        stream_longest = stream_stretch;
    end else
      stream_stretch = 0;

    req_tready <= next_ready();
  end

  // Run steps
  function automatic void clear_run_state();
    for (int vertex = 0; vertex < VERTICES; vertex++) begin
      dumped[vertex] = 32'h0BAD_0BAD;
      fetched_final[vertex] = 1'b0;
      last_fetched[vertex] = INFINITY;
      first_fetch_cycle[vertex] = 0;
    end
    dump_count = 0;
    dump_complete = 1'b0;
    run_fetch_base = fetch_total;
    run_edge_base = edges_relaxed;
  endfunction

  task automatic await_start();
    int waited;
    waited = 0;
    while (inject_head[0] != inject_tail[0] || edge_tvalid[0]) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000)
        abort("lane 0 did not take the configuration packet");
    end
    waited = 0;
    while (!status_busy) begin
      @(posedge core_clk);
      waited++;
      if (waited > 64)
        abort("status_busy did not rise within 64 core cycles of START");
    end
    run_start_cycle = core_cycle;
    repeat (2) @(posedge core_clk);
    if (status_done)
      fail("status_done still high two cycles after status_busy rose");
    if (status_error)
      fail("status_error still high two cycles after status_busy rose");
  endtask

  task automatic start_run(string label, logic [31:0] delta, int source);
    run_label = label;
    compute_reference(source);
    clear_run_state();
    send_packet(delta, 32'(source));
    await_start();
  endtask

  function automatic void compare_dump();
    int mismatches;
    int unfetched;
    int reached;
    mismatches = 0;
    unfetched = 0;
    reached = 0;
    for (int vertex = 0; vertex < VERTICES; vertex++) begin
      if (expected[vertex] != INFINITY)
        reached++;
      if (dumped[vertex] != expected[vertex]) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          fail($sformatf("vertex %0d (tile %0d) expected 0x%08h got 0x%08h", vertex, vertex / 1024, expected[vertex], dumped[vertex]));
      end
      if (expected[vertex] != INFINITY && !fetched_final[vertex]) begin
        unfetched++;
        if (unfetched <= REPORT_LIMIT)
          fail($sformatf("vertex %0d was never fetched at its final distance 0x%08h", vertex, expected[vertex]));
      end
    end
    if (mismatches > REPORT_LIMIT)
      fail($sformatf("%0d distances wrong in all", mismatches));
    if (unfetched > REPORT_LIMIT)
      fail($sformatf("%0d vertices never fetched at their final distance in all", unfetched));
    $display("run %s: %0d vertices reached, %0d fetches, %0d edges relaxed, %0d core cycles, %0d wrong",
             run_label, reached, fetch_total - run_fetch_base, edges_relaxed - run_edge_base,
             core_cycle - run_start_cycle, mismatches);
  endfunction

  task automatic finish_run(bit error_allowed, int limit);
    int waited;
    bit busy_reported;
    bit error_reported;
    waited = 0;
    busy_reported = 1'b0;
    error_reported = 1'b0;
    while (!status_done) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        abort($sformatf("no status_done within %0d core cycles", limit));
      if (!status_busy && !status_done && !busy_reported) begin
        fail("status_busy fell before status_done rose");
        busy_reported = 1'b1;
      end
      if (status_error && !error_allowed && !error_reported) begin
        fail("status_error rose in a run without errors");
        error_reported = 1'b1;
      end
    end
    if (!dump_complete)
      fail($sformatf("status_done rose after %0d of 8192 dump beats", dump_count));
    else if (core_cycle - last_beat_cycle > 4)
      fail($sformatf("status_done rose %0d core cycles after the last dump beat", core_cycle - last_beat_cycle));
    if (dump_complete)
      compare_dump();
  endtask

  task automatic run_graph(string label, logic [31:0] delta, int source);
    start_run(label, delta, source);
    finish_run(1'b0, DONE_LIMIT);
  endtask

  task automatic check_idle(int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      if (status_busy || status_done || status_error || req_tvalid) begin
        fail($sformatf("engine not idle after reset: busy %0b done %0b error %0b req_tvalid %0b",
                       status_busy, status_done, status_error, req_tvalid));
        break;
      end
    end
  endtask

  function automatic bit injections_pending();
    for (int lane = 0; lane < 8; lane++)
      if (inject_head[lane] != inject_tail[lane] || (edge_tvalid[lane] && !lane_answer[lane]))
        return 1'b1;
    return 1'b0;
  endfunction

  // Waits until the lanes take every injected word, then for status_error
  task automatic expect_error(string what);
    int waited;
    waited = 0;
    while (injections_pending()) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000)
        abort($sformatf("the lanes did not take %s", what));
    end
    waited = 0;
    while (!status_error) begin
      @(posedge core_clk);
      waited++;
      if (waited > 64) begin
        fail($sformatf("status_error did not rise within 64 core cycles of %s", what));
        break;
      end
    end
  endtask

  task automatic wait_edges(longint count);
    int waited;
    longint target;
    target = edges_relaxed + count;
    waited = 0;
    while (edges_relaxed < target) begin
      @(posedge core_clk);
      waited++;
      if (waited > DONE_LIMIT)
        abort("lanes stopped taking edges");
    end
  endtask

  // Reset of the minimum length at a random phase, with the next packet waiting on lane 0 through it
  task automatic reset_engine(int offset, real length, bit with_packet, logic [31:0] delta, int source);
    real phase;
    phase = 0.05 + 0.01 * real'(host_pick(91));
    repeat (offset) @(posedge noc_clk);
    #(phase);
    $display("reset at %0.3f ns for %0.3f ns (%0d noc cycles after the mark, phase %0.2f)", $realtime, length, offset, phase);
    reset_now(length, with_packet, delta, source);
  endtask

  task automatic reset_now(real length, bit with_packet, logic [31:0] delta, int source);
    rst_n = 1'b0;
    reset_fall = $realtime;
    host_reset = 1'b1;
    reset_count++;
    flush_host();
    #(5.25);
    host_reset = 1'b0;
    if (with_packet) begin
      compute_reference(source);
      clear_run_state();
      send_packet(delta, 32'(source));
    end
    #(length - 5.25);
    rst_n = 1'b1;
  endtask

  // Tests

  task automatic test_basic();
    int source;
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    int g;
    int h;
    check_idle(100);

    source = vertex_id(0, 3, 1);
    a = vertex_id(1, 0, 0);
    b = vertex_id(2, 5, 3);
    c = vertex_id(7, 255, 3);
    d = vertex_id(0, 3, 2);
    e = vertex_id(3, 100, 0);
    f = vertex_id(4, 0, 0);
    g = vertex_id(5, 10, 1);
    h = vertex_id(6, 20, 2);
    graph_clear();
    add_edge(source, a, 4);
    add_edge(source, b, 10);
    add_edge(source, 0, 2);
    add_edge(a, b, 3);
    add_edge(a, c, 0);
    add_edge(b, b, 0);
    add_edge(b, d, 5);
    add_edge(b, d, 1);
    add_edge(c, source, 0);
    add_edge(d, e, 32'hFFFF_FFFA);
    add_edge(e, f, 7);
    add_edge(g, h, 1);
    add_edge(h, a, 1);
    for (int index = 0; index < 40; index++)
      add_edge(f, vertex_id(index % 8, 30 + index, index % 4), 32'(index));
    graph_build();

    // Packet with an unused register number, and SOURCE with bits above 12 set. Ready alternates
    // around each tile's last dump beat, so those beats pass the output hold register.
    run_label = "basic";
    ready_alternate = 1'b1;
    compute_reference(source);
    clear_run_state();
    inject(0, config_word(DELTA_REGISTER, 32'd10, 1'b0));
    inject(0, config_word(4'd7, 32'd123, 1'b0));
    inject(0, config_word(SOURCE_REGISTER, 32'hFFFF_E000 | 32'(source), 1'b0));
    inject(0, config_word(START_REGISTER, 32'd0, 1'b1));
    await_start();
    finish_run(1'b0, DONE_LIMIT);
  endtask

  task automatic test_random();
    logic [31:0] delta;
    int mode;
    int source;
    mode = seed % 2 == 1 ? 2 : int'(graph_pick(2));
    vertex_span = 512;
    graph_random(45, 8, mode, 8'hFF);
    graph_build();
    source = reaching_source(8'hFF, 1000);

    // Odd seeds take the half-range window, with paths that saturate
    if (seed % 2 == 1) begin
      delta = 32'h8000_0000;
      saturating_paths(source);
      graph_build();
    end else begin
      // A window of a few edge weights keeps the number of window steps small
      delta = (mode == 0 ? 32'd16 : 32'd1000) << graph_pick(3);
      if (graph_pick(4) == 0)
        delta = 32'hFFFF_FFFF;
      set_stalls(10, 8, 85, 4, 0, 20);
    end
    void'($value$plusargs("delta=%d", delta));
    $display("random: %0d edges, delta 0x%08h, source %0d", edge_total, delta, source);
    start_run("random", delta, source);
    finish_run(1'b0, done_limit);
  endtask

  // The core_clk period as the clock process draws it, in whole picoseconds
  function automatic int core_picoseconds();
    return $rtoi(core_high * 1000.0 + 0.5) + $rtoi((core_period - core_high) * 1000.0 + 0.5);
  endfunction

  function automatic int gcd(int a, int b);
    while (b != 0) begin
      int rest;
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // Lane words count as relaxations only between cycles in which the lane is held. The lane stage and
  // the edge buffer are then full as the writer sees them, so the words taken so far equal the words
  // that the tile has read by a core edge that the clock phase sets. A window therefore runs from a
  // lane's first held cycle to its last held cycle at the same phase of the two clocks and at least
  // STEADY_CYCLES later, and its words are the words read in exactly its core cycles, one a cycle
  // at most. A lane that is not held at the end gives a lower bound.
  function automatic real steady_rate(int period_core, int period_noc, int periods, int search_noc);
    int start;
    int stop;
    int span;
    longint edges;
    real total;
    longint fill_words;
    int counts [3];
    int ends_held;
    string note;
    total = 0.0;
    fill_words = 0;
    ends_held = 0;
    for (int lane = 0; lane < 8; lane++) begin
      start = -1;
      for (int cycle = 0; cycle < search_noc && start < 0; cycle++)
        if (lane_trace[lane][cycle] == LANE_HELD)
          start = cycle;
      edges = 0;
      note = "";
      if (start < 0) begin
        // The words that the lane held at the start are not known, so a full lane's worth is taken off
        start = 0;
        edges = -longint'(LANE_CAPACITY);
        note = ", never held, less 130 words";
      end
      span = periods;
      for (int extra = (trace_length - 1 - start) / period_noc; extra > periods; extra--)
        if (lane_trace[lane][start + extra * period_noc] == LANE_HELD && span == periods)
          span = extra;
      stop = start + span * period_noc;
      counts = '{0, 0, 0};
      for (int cycle = start; cycle < stop; cycle++) begin
        counts[lane_trace[lane][cycle]]++;
        edges += longint'(edge_trace[lane][cycle]);
      end
      if (lane_trace[lane][stop] == LANE_HELD)
        ends_held++;
      else
        note = {note, ", not held at the end"};
      for (int cycle = 0; cycle < periods * period_noc; cycle++)
        fill_words += longint'(edge_trace[lane][cycle]);
      $display("%s: lane %0d, noc cycles %0d to %0d%s: %0d edges in %0d core cycles; %0d cycles moving, %0d held, %0d with no word",
               run_label, lane, start, stop, note, edges, span * period_core, counts[LANE_MOVING], counts[LANE_HELD], counts[LANE_IDLE]);
      total += 1000.0 * real'(edges) / real'(span * period_core);
    end
    $display("%s: %0d of 8 lanes held at both ends; lane words per 1,000 core cycles over %0d cycles from the mark, with the buffers' fill: %0.1f",
             run_label, ends_held, periods * period_core, 1000.0 * real'(fill_words) / real'(periods * period_core));
    return total;
  endfunction

  // The specified workload shape: lists of 4 to 20 edges to uniform random vertices, weights 1 to weight_max
  function automatic void workload_graph(int weight_max);
    graph_clear();
    for (int vertex = 0; vertex < VERTICES; vertex++) begin
      int count;
      count = 4 + int'(graph_pick(17));
      for (int index = 0; index < count; index++)
        add_edge(vertex, int'(graph_pick(VERTICES)), 32'(1 + graph_pick(weight_max)));
    end
    graph_build();
  endfunction

  // Steady window from 1,024 core cycles after the first edge word
  task automatic steady_window(output real rate, output real first_time, output real last_time);
    int core_ps;
    int step;
    int period_core;
    int period_noc;
    int periods;
    int search_noc;
    int trace_noc;

    // Phase period of the two clocks
    core_ps = core_picoseconds();
    step = gcd(core_ps, 1000);
    period_core = 1000 / step;
    period_noc = core_ps / step;
    periods = (STEADY_CYCLES + period_core - 1) / period_core;
    search_noc = STEADY_SEARCH_PERIODS * period_noc;
    trace_noc = period_noc * (periods + STEADY_EXTRA_PERIODS) + search_noc + 1;
    if (trace_noc > TRACE_CYCLES)
      abort($sformatf("the steady window at core_clk %0d ps needs %0d traced noc cycles, more than %0d",
                      core_ps, trace_noc, TRACE_CYCLES));

    wait_edges(1);
    repeat (1024) @(posedge core_clk);
    first_time = $realtime;
    trace_length = 0;
    window_fetches = 0;
    measuring = 1'b1;
    tracing = 1'b1;
    while (trace_length < trace_noc)
      @(posedge noc_clk);
    tracing = 1'b0;
    measuring = 1'b0;
    last_time = $realtime;
    if (dump_count != 0)
      fail("the steady window reached the dump");
    rate = steady_rate(period_core, period_noc, periods, search_noc);
    $display("%s: lanes traced from %0.3f ns to %0.3f ns, windows of at least %0d core cycles (%0d noc cycles); %0d fetch requests",
             run_label, first_time, last_time, period_core * periods, period_noc * periods, window_fetches);
  endtask

  task automatic test_workload();
    logic [31:0] delta;
    int source;
    longint last_edges;
    real first_time;
    real last_time;
    real rate;
    workload_graph(1023);
    source = int'(graph_pick(VERTICES));
    delta = 32'd256;
    void'($value$plusargs("delta=%d", delta));
    $display("workload: %0d edges, source %0d, delta %0d", edge_total, source, delta);
    start_run("workload", delta, source);
    steady_window(rate, first_time, last_time);
    last_edges = edges_relaxed;
    finish_run(1'b0, 200000);
    if (edges_relaxed == last_edges)
      fail("relaxation ended inside the steady window");

    // Sustained rate goal, held on the specified workload graph (seed 1, DELTA 256)
    if (seed == 1 && delta == 32'd256 && rate < RATE_GOAL)
      fail($sformatf("steady rate %0.1f relaxations per 1,000 core cycles, below the goal of %0.0f", rate, RATE_GOAL));
    else if (seed != 1 || delta != 32'd256)
      $display("workload: rate goal not judged on another graph or DELTA");
    $display("FIGURE steady_start_ns %0.3f", first_time);
    $display("FIGURE steady_end_ns %0.3f", last_time);
    $display("FIGURE relax_per_kcycle %0.1f", rate);
  endtask

  // The workload shape with the widest window, or with small weights, so that no tile runs out of work
  // in the window. Every fetch is answered at once and req_tready stays high, so the lanes stay supplied
  // and the goal is judged on every graph. A rate of 7,999.5 or more counts as 8,000. Each graph's run
  // is ended by a reset once its window is measured, since the rest of the run proves nothing new.
  localparam int SUSTAINED_GRAPHS = 4;
  localparam int SUSTAINED_SEEDS [SUSTAINED_GRAPHS] = '{1, 2, 3, 4};
  localparam int SUSTAINED_WEIGHTS [SUSTAINED_GRAPHS] = '{1023, 1023, 1023, 20};
  localparam logic [31:0] SUSTAINED_DELTAS [SUSTAINED_GRAPHS] = '{INFINITY, INFINITY, INFINITY, 32'd256};

  task automatic test_sustained();
    int source;
    real first_time;
    real last_time;
    real rate;
    real lowest;
    lowest = RATE_GOAL;
    for (int graph = 0; graph < SUSTAINED_GRAPHS; graph++) begin
      graph_state = xorshift(64'h9E37_79B9_7F4A_7C15 ^ (64'(SUSTAINED_SEEDS[graph]) * 64'h0000_0100_0000_01B3));
      workload_graph(SUSTAINED_WEIGHTS[graph]);
      source = int'(graph_pick(VERTICES));
      run_label = $sformatf("sustained.%0d", SUSTAINED_SEEDS[graph]);
      $display("%s: %0d edges, weights 1 to %0d, source %0d, delta 0x%08h", run_label, edge_total,
               SUSTAINED_WEIGHTS[graph], source, SUSTAINED_DELTAS[graph]);
      start_run(run_label, SUSTAINED_DELTAS[graph], source);
      steady_window(rate, first_time, last_time);
      if (!status_busy)
        fail("relaxation ended inside the steady window");
      if (rate < RATE_FLOOR)
        fail($sformatf("%s: sustained rate %0.1f relaxations per 1,000 core cycles, below the goal of %0.0f",
                       run_label, rate, RATE_GOAL));
      $display("%s: sustained rate %0.1f relaxations per 1,000 core cycles", run_label, rate);
      if (rate < lowest)
        lowest = rate;
      reset_now(10.0, 1'b0, 32'd0, 0);
      repeat (8) @(posedge core_clk);
    end
    $display("FIGURE relax_per_kcycle %0.1f", lowest);
  endtask

  // A random graph with the even random seeds' choice of weights and window, under heavy stalls
  task automatic test_stalls();
    logic [31:0] delta;
    int mode;
    int source;
    mode = int'(graph_pick(2));
    vertex_span = 256;
    graph_random(60, 6, mode, 8'hFF);
    graph_build();
    source = reaching_source(8'hFF, 800);
    delta = (mode == 0 ? 32'd16 : 32'd1000) << graph_pick(3);
    if (graph_pick(4) == 0)
      delta = 32'hFFFF_FFFF;
    set_stalls(10, 16, 75, 30, 0, 60);
    lane_stall_percent[2] = 1;
    lane_stall_max[2] = 300;
    lane_stall_percent[5] = 1;
    lane_stall_max[5] = 500;
    $display("stalls: %0d edges, weights %0d, delta 0x%08h, source %0d", edge_total, mode, delta, source);
    run_graph("stalls", delta, source);
  endtask

  // s, a and b lie in three tiles and s has one edge. Ten more hops follow through every tile.
  task automatic test_chain();
    int source;
    int a;
    int b;
    int hop;
    int next;
    graph_clear();
    source = vertex_id(0, 11, 1);
    a = vertex_id(3, 200, 3);
    b = vertex_id(6, 255, 2);
    add_edge(source, a, 32'd5);
    add_edge(a, b, 32'd7);
    hop = b;
    for (int step = 0; step < 10; step++) begin
      next = vertex_id((step + 7) % 8, 100 + step, step % 4);
      add_edge(hop, next, 32'(step));
      hop = next;
    end
    graph_build();
    set_stalls(0, 1, 100, 1, 0, 1);
    start_run("chain", 32'd16, source);

    // Immediate answers for the first three hops, then answers up to 300 noc cycles late
    while (fetch_total - run_fetch_base < 3 && dump_count == 0)
      @(posedge core_clk);
    answer_delay_span = 300;
    finish_run(1'b0, DONE_LIMIT);
  endtask

  task automatic test_fanout();
    int source;
    int target;
    int local_order [1024];
    int swap;
    int place;

    // A random order of tile 5's vertices
    for (int index = 0; index < 1024; index++)
      local_order[index] = index;
    for (int index = 1023; index > 0; index--) begin
      place = int'(graph_pick(index + 1));
      swap = local_order[index];
      local_order[index] = local_order[place];
      local_order[place] = swap;
    end

    // 300 zero-weight edges into tile 5 with a window of 16, then repeats with improving weights.
    // The repeats lie between 40 and 114, so that few window steps follow.
    graph_clear();
    source = vertex_id(0, 0, 0);
    for (int index = 0; index < 300; index++) begin
      target = 5 * 1024 + local_order[index];
      add_edge(source, target, 32'd0);
      add_edge(target, random_vertex(8'h04), 32'(1 + graph_pick(40)));
    end
    for (int index = 300; index < 320; index++)
      add_edge(source, 5 * 1024 + local_order[index], 32'd100);
    for (int index = 0; index < 300; index++)
      add_edge(source, 5 * 1024 + local_order[320 + index % 200], 32'(40 + (299 - index) / 4));
    for (int index = 320; index < 520; index++)
      add_edge(5 * 1024 + local_order[index], 5 * 1024 + local_order[graph_pick(1024)], 32'(graph_pick(3)));

    // 300 edges into bank 1 of tile 4
    for (int index = 0; index < 300; index++)
      add_edge(source, vertex_id(4, index % 256, 1), 32'(index / 256));
    for (int index = 0; index < 256; index++)
      add_edge(vertex_id(4, index, 1), vertex_id(4, 255 - index, 1), 32'd0);
    graph_build();
    run_graph("fanout", 32'd16, source);

    fanout_sweep();
  endtask

  // Twin sweeps. Each pair of feeders has the same list into bank 0 of one tile of each row, which
  // starts with row 255 at 10,000 ahead of rounds of improving updates to rows 0 to 254 that stay above
  // the bound. Vertices held in tile 6 keep the bound at 1,001 until lane 6 is released in the middle
  // of the lists. The bound then moves to 11,000 in the same cycle for every bank, and each sweep
  // reaches row 255 last. The first pair (tiles 1 and 5) sends into tiles 0 and 4 at the banks' full
  // rate, so write-backs wait through the sweep. The second pair (tiles 0 and 4) sends into tiles 1 and
  // 5 at a word every four lane cycles. The two banks of a pair see the same updates, shifted by the
  // few cycles between the fetches of their feeders, so row 255 of each is fetched after the same time
  // from its feeder's fetch.
  localparam int SWEEP_ROUNDS = 10;
  localparam int SWEEP_LIGHT_ROUNDS = 2;
  localparam int SWEEP_HELD = 48;
  localparam int SWEEP_RELEASE = 400;
  localparam int SWEEP_SLACK = 48;

  task automatic fanout_sweep();
    int source;
    int feeders [4];
    int probes [4];
    int rounds;
    longint words_base;
    longint waited;
    longint span [4];
    graph_clear();
    source = vertex_id(2, 40, 1);
    feeders[0] = vertex_id(1, 3, 2);
    feeders[1] = vertex_id(5, 3, 2);
    feeders[2] = vertex_id(0, 3, 2);
    feeders[3] = vertex_id(4, 3, 2);
    for (int side = 0; side < 4; side++) begin
      int tile;
      tile = side < 2 ? 4 * side : 1 + 4 * (side - 2);
      probes[side] = vertex_id(tile, 255, 0);
      rounds = side < 2 ? SWEEP_ROUNDS : SWEEP_LIGHT_ROUNDS;
      add_edge(source, feeders[side], 32'd0);
      add_edge(feeders[side], probes[side], 32'd10000);
      for (int round = 0; round < rounds; round++)
        for (int row = 0; row < 255; row++)
          add_edge(feeders[side], vertex_id(tile, row, 0), 32'(20000 + 1000 * (rounds - 1 - round) + row));
    end
    for (int index = 0; index < SWEEP_HELD; index++)
      add_edge(source, vertex_id(6, index, 1), 32'd1);
    graph_build();
    set_stalls(0, 1, 100, 1, 0, 1);
    lane_gap[0] = 3;
    lane_gap[4] = 3;
    stall_left[6] = 1 << 30;
    start_run("fanout.sweep", 32'd1000, source);

    words_base = lane_words[1];
    waited = 0;
    while (lane_words[1] - words_base < SWEEP_RELEASE) begin
      @(posedge core_clk);
      waited++;
      if (waited > DONE_LIMIT)
        abort("lane 1 did not take the twin sweep list");
    end
    stall_left[6] = 0;
    finish_run(1'b0, DONE_LIMIT);

    for (int side = 0; side < 4; side++)
      span[side] = first_fetch_cycle[probes[side]] - first_fetch_cycle[feeders[side]];
    $display("fanout.sweep: row 255 fetched %0d and %0d core cycles after the full-rate feeders, %0d and %0d after the slow ones",
             span[0], span[1], span[2], span[3]);
    for (int pair = 0; pair < 2; pair++)
      if (span[2 * pair] - span[2 * pair + 1] > SWEEP_SLACK || span[2 * pair + 1] - span[2 * pair] > SWEEP_SLACK)
        fail($sformatf("twin sweeps into tiles %0d and %0d ended %0d and %0d core cycles after their feeders' fetches",
                       pair, pair + 4, span[2 * pair], span[2 * pair + 1]));
  endtask

  // Paths that saturate, and one whose 32-bit window bound would wrap
  function automatic void saturating_paths(int source);
    int x;
    int y;
    int z;
    x = vertex_id(1, 17, 1);
    y = vertex_id(4, 200, 2);
    z = vertex_id(7, 3, 0);
    add_edge(source, x, 32'hFFFF_FFFF);
    add_edge(x, y, 32'd0);
    add_edge(y, z, 32'd5);
    add_edge(z, vertex_id(2, 2, 2), 32'hFFFF_FFFF);
    add_edge(source, vertex_id(3, 3, 3), 32'h8000_0001);
    add_edge(vertex_id(3, 3, 3), vertex_id(5, 5, 1), 32'd1);
    add_edge(vertex_id(5, 5, 1), vertex_id(6, 6, 2), 32'h7FFF_FFFD);
    add_edge(vertex_id(6, 6, 2), vertex_id(0, 9, 1), 32'd1);
    add_edge(vertex_id(0, 9, 1), vertex_id(6, 7, 0), 32'd0);
    add_edge(source, vertex_id(2, 40, 0), 32'hFFFF_FFFE);
    add_edge(vertex_id(2, 40, 0), vertex_id(1, 40, 0), 32'hFFFF_FFFE);
  endfunction

  // Window order. Every lane but those of tiles 6 and 7 is held, so each held tile keeps vertices at
  // distance 8 queued or flagged (its queue overflows) while the probes arrive and stay flagged. Bank
  // t+1 of held tile t takes none of them. The probe levels lie 40 apart, and a level that a single
  // probe holds alone is followed by one of 16 probes spread over a bank's rows, so the bound must
  // step through every level in turn. A probe is flagged early (source list), or late (after the
  // sweeps that the gates' bound steps start). Tile 5 takes 150 held vertices, which its queue holds
  // without overflow, and lane 5 answers slowly after the release, so that tile's queued vertices
  // alone hold the bound for a while.
  localparam int ORDER_HELD = 180;
  localparam int ORDER_HELD_QUEUED = 150;
  localparam int ORDER_DELTA = 16;
  localparam logic [7:0] ORDER_LANES = 8'h3F;

  int order_count = 0;
  int order_vertex [128];
  logic [31:0] order_dist [128];
  bit order_late [128];

  function automatic void order_probe(int tile, int row, int bank, int distance, bit late);
    order_vertex[order_count] = vertex_id(tile, row, bank);
    order_dist[order_count] = 32'(distance);
    order_late[order_count] = late;
    order_count++;
  endfunction

  function automatic void order_spread(int tile, int bank, int distance, bit late);
    for (int index = 0; index < 16; index++)
      order_probe(tile, 64 + 12 * index, bank, distance + index, late);
  endfunction

  // No vertex may be fetched first before a vertex DELTA or more below it, because the lower one is
  // flagged or queued until its pop and the bound stays at most its distance plus DELTA. This holds
  // at the ports only while req_tready stays high and the lists come back at once, so that a fetch
  // request follows its pop by fewer cycles than the bound takes to move.
  function automatic void check_fetch_order(logic [31:0] delta);
    int vertices [2048];
    int count;
    int shown;
    count = 0;
    shown = 0;
    for (int vertex = 0; vertex < VERTICES; vertex++)
      if (expected[vertex] != INFINITY && count < 2048) begin
        vertices[count] = vertex;
        count++;
      end
    for (int later = 0; later < count; later++) begin
      int v;
      v = vertices[later];
      for (int earlier = 0; earlier < count; earlier++) begin
        int u;
        u = vertices[earlier];
        if ({1'b0, expected[u]} + {1'b0, delta} <= {1'b0, expected[v]} && first_fetch_cycle[u] != 0
            && first_fetch_cycle[v] != 0 && first_fetch_cycle[v] < first_fetch_cycle[u]) begin
          if (shown < REPORT_LIMIT)
            fail($sformatf("vertex %0d at 0x%08h fetched %0d core cycles before vertex %0d at 0x%08h",
                           v, expected[v], first_fetch_cycle[u] - first_fetch_cycle[v], u, expected[u]));
          shown++;
          break;
        end
      end
    end
    if (shown > REPORT_LIMIT)
      fail($sformatf("%0d vertices fetched ahead of a vertex DELTA or more below them", shown));
  endfunction

  task automatic window_order();
    int source;
    int gate_low;
    int gate_late;
    int waited;

    // Owners of a level alone, each followed by a spread level, then the fillers
    order_count = 0;
    order_probe(1, 230, 2, 100, 1'b1);
    order_spread(3, 2, 140, 1'b0);
    order_probe(0, 200, 1, 180, 1'b0);
    order_spread(2, 1, 220, 1'b0);
    order_probe(4, 150, 2, 260, 1'b0);
    order_spread(1, 3, 300, 1'b0);
    order_probe(0, 250, 0, 340, 1'b0);
    order_spread(5, 0, 380, 1'b1);
    order_probe(7, 180, 0, 420, 1'b0);
    order_spread(6, 2, 460, 1'b0);
    order_probe(0, 220, 2, 500, 1'b1);
    order_spread(4, 1, 540, 1'b0);
    order_probe(0, 210, 3, 580, 1'b0);
    order_probe(0, 252, 1, 620, 1'b0);
    order_probe(0, 255, 1, 621, 1'b0);
    order_probe(4, 160, 2, 622, 1'b0);
    order_probe(4, 170, 2, 623, 1'b1);
    order_probe(1, 240, 2, 624, 1'b1);
    order_probe(0, 251, 0, 625, 1'b0);

    // Held vertices first, then the early probes, then the two gates
    graph_clear();
    source = vertex_id(6, 20, 1);
    gate_low = vertex_id(6, 21, 2);
    gate_late = vertex_id(6, 22, 3);
    for (int index = 0; index < ORDER_HELD; index++)
      for (int tile = 0; tile < 8; tile++)
        if (ORDER_LANES[tile] && (tile != 5 || index < ORDER_HELD_QUEUED))
          add_edge(source, tile * 1024 + 4 * (index / 3) + (tile + 2 + index % 3) % 4, 32'd8);
    for (int index = 0; index < order_count; index++)
      if (!order_late[index])
        add_edge(source, order_vertex[index], order_dist[index]);
    add_edge(source, gate_low, 32'd1);
    add_edge(source, gate_late, 32'd2);
    for (int index = 0; index < order_count; index++)
      if (order_late[index])
        add_edge(gate_late, order_vertex[index], order_dist[index] - 32'd2);
    graph_build();
    set_stalls(0, 1, 100, 1, 0, 1);
    start_run("delta.order", 32'(ORDER_DELTA), source);
    for (int lane = 0; lane < 8; lane++)
      if (ORDER_LANES[lane])
        stall_left[lane] = 1 << 30;

    // The late gate's list waits until the sweeps of the gates' bound steps are over
    waited = 0;
    while (first_fetch_cycle[gate_late] == 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000)
        abort("the late gate of the window order run was not fetched");
    end
    stall_left[6] = 1000;
    waited = 0;
    while (stall_left[6] > 0 || fetch_head[6] != fetch_tail[6] || lane_in_list[6] || edge_tvalid[6]) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000)
        abort("lane 6 did not deliver the late probes");
    end
    repeat (200) @(posedge core_clk);

    // Nothing above the held distance may have been fetched yet
    for (int index = 0; index < order_count; index++)
      if (first_fetch_cycle[order_vertex[index]] != 0)
        fail($sformatf("probe vertex %0d at 0x%08h fetched while the held vertices kept the bound at 24 or below",
                       order_vertex[index], order_dist[index]));
    for (int lane = 0; lane < 8; lane++)
      if (ORDER_LANES[lane])
        stall_left[lane] = 0;
    lane_stall_percent[5] = 40;
    lane_stall_max[5] = 40;
    finish_run(1'b0, DONE_LIMIT);
    check_fetch_order(32'(ORDER_DELTA));
  endtask

  // Distances with bits 28 to 31 set. Each bank of each tile takes six rows in a burst, two updates
  // for a row in consecutive words, so the second finds the first in the bank's table, and the rows
  // of a burst take several table entries. The rows are ones that no other edge touches.
  function automatic void high_bit_bursts(int source);
    logic [3:0] nibbles [8] = '{4'h1, 4'h3, 4'hE, 4'h7, 4'h9, 4'h6, 4'hD, 4'hF};
    bit touched [VERTICES];
    logic [31:0] distance;
    int row;
    int found;
    for (int vertex = 0; vertex < VERTICES; vertex++)
      touched[vertex] = 1'b0;
    touched[source] = 1'b1;
    for (int unsigned index = 0; index < stage_count; index++) begin
      touched[stage_source[index]] = 1'b1;
      touched[stage_target[index]] = 1'b1;
    end
    for (int tile = 0; tile < 8; tile++) begin
      row = 0;
      for (int bank = 0; bank < 4; bank++) begin
        found = 0;
        while (found < 6 && row < 256) begin
          if (!touched[vertex_id(tile, row, 0)] && !touched[vertex_id(tile, row, 1)]
              && !touched[vertex_id(tile, row, 2)] && !touched[vertex_id(tile, row, 3)]) begin
            distance = {nibbles[(found + bank + tile) % 8], 4'h0, 8'(16 * tile + found), 8'(bank), 8'h40};
            add_edge(source, vertex_id(tile, row, bank), distance);
            add_edge(source, vertex_id(tile, row, bank), found % 2 == 1 ? distance + 32'd3 : distance - 32'd3);
            found++;
          end
          row++;
        end
        if (found < 6)
          fail($sformatf("no free rows for the high-bit bursts in tile %0d", tile));
      end
    end
  endfunction

  // A window of 1 with saturating weights, the window order run, and a refused DELTA of 0. The
  // half-range window is the odd random seeds' case, and the window of 2^32-1 is the first run of
  // rerun.
  task automatic test_delta();
    int source;
    int root;
    int a;
    int b;

    // The window of 1 starts with the chain shape from tile 7 through tiles 4 and 5, weights 0 and 1,
    // and its three answers 40 noc cycles late. None of s, a and b is a vertex of the random graph.
    vertex_span = 64;
    graph_random(60, 6, 5, 8'hFF);
    graph_build();
    root = reaching_source(8'hFF, 150);
    source = vertex_id(7, 33, 3);
    a = vertex_id(4, 197, 0);
    b = vertex_id(5, 241, 1);
    add_edge(source, a, 32'd0);
    add_edge(a, b, 32'd1);
    add_edge(b, root, 32'd0);
    saturating_paths(root);
    graph_build();
    if (degree[source] != 1 || degree[a] != 1 || degree[b] != 1)
      fail("the chain of the window of 1 does not have one edge at each step");
    set_stalls(0, 1, 100, 1, 40, 1);
    start_run("delta.1", 32'd1, source);
    while (fetch_total - run_fetch_base < 3 && dump_count == 0)
      @(posedge core_clk);
    answer_delay_min = 0;
    finish_run(1'b0, DONE_LIMIT);

    window_order();

    // Delta of zero is refused, and status_done stays
    run_label = "delta.0";
    send_packet(32'd0, 32'(source));
    expect_error("START with DELTA 0");
    repeat (300) begin
      @(posedge core_clk);
      if (status_busy) begin
        fail("START with DELTA 0 started a run");
        break;
      end
      if (!status_done) begin
        fail("START with DELTA 0 cleared status_done");
        break;
      end
    end
    if (!status_error)
      fail("status_error fell after START with DELTA 0");
  endtask

  // The first run takes the widest window with saturating weights and the high-bit bursts. The second
  // also takes the stray edge word and lane 7 configuration that errors leaves out.
  task automatic test_rerun();
    int source;
    int stray;
    vertex_span = 128;
    graph_random(50, 6, 2, 8'hFF);
    graph_build();
    source = reaching_source(8'hFF, 300);
    saturating_paths(source);
    high_bit_bursts(source);
    graph_build();
    run_graph("rerun.1", 32'hFFFF_FFFF, source);

    // DELTA of zero on lane 1 must not reach the register, so START alone runs with DELTA 2^32-1
    run_label = "rerun.lane1";
    inject(1, config_word(DELTA_REGISTER, 32'd0, 1'b1));
    expect_error("DELTA on lane 1");

    // A graph over tiles 0 to 3 leaves tiles 4 to 7 unreached, and no fetch is ever in flight on lane 6.
    // A stray edge word, lane 7 configuration and START while busy are each dropped.
    vertex_span = 256;
    graph_random(60, 4, 0, 8'h0F);
    graph_build();
    source = reaching_source(8'h0F, 300);
    stray = vertex_id(2, 1, 1);
    run_label = "rerun.2";
    compute_reference(source);
    clear_run_state();
    inject(0, config_word(SOURCE_REGISTER, 32'(source), 1'b0));
    inject(0, config_word(START_REGISTER, 32'd0, 1'b1));
    await_start();
    wait_edges(30);
    inject(6, edge_word(13'(stray), 32'd0, 1'b1));
    expect_error("an edge word on lane 6 with no fetch");
    inject(7, config_word(START_REGISTER, 32'd0, 1'b1));
    inject(0, config_word(START_REGISTER, 32'd0, 1'b1));
    finish_run(1'b1, DONE_LIMIT);
    if (!status_error)
      fail("status_error fell before the next START");
  endtask

  task automatic test_reset();
    int source;
    int waited;
    vertex_span = 128;
    graph_random(60, 6, 1, 8'hFF);
    graph_build();
    source = reaching_source(8'hFF, 400);

    // Mid-traffic, at each of ten noc cycles after a lane transfer, with the core clock at a random phase
    start_run("reset.1", 32'd1000, source);
    for (int offset = 0; offset < RESET_OFFSETS; offset++) begin
      wait_edges(40 + host_pick(120));
      reset_engine(offset, 10.0, 1'b1, 32'd1000, source);
      run_label = $sformatf("reset.%0d", offset + 2);
      await_start();
    end

    // During clearing
    repeat (10 + host_pick(150)) @(posedge core_clk);
    reset_engine(0, 10.0, 1'b1, 32'd700, source);
    run_label = "reset.clear";
    await_start();

    // During the dump, then a full run presented on the first cycle after reset
    waited = 0;
    while (dump_count < 100 + host_pick(400)) begin
      @(posedge core_clk);
      waited++;
      if (waited > DONE_LIMIT)
        abort("no dump before the reset");
    end
    reset_engine(0, 10.0, 1'b1, 32'd3000, source);
    run_label = "reset.dump";
    await_start();
    finish_run(1'b0, DONE_LIMIT);

    // With status_done high, and no packet waiting
    reset_engine(0, 17.3, 1'b0, 32'd0, 0);
    check_idle(50);

    reset_in_flight(source);
    reset_streaming();
  endtask

  // Resets while every lane streams and fetch requests flow, on the workload shape with the widest
  // window. Each reset falls at a set offset after a noc edge, between edges of both clocks, when all eight
  // lanes offer a word with edge_tready high and a request is offered with req_tready high. Every lane
  // must still hold its word at the first noc edge after the fall.
  localparam int STREAM_RESETS = 8;
  localparam real STREAM_OFFSETS [STREAM_RESETS] = '{0.30, 0.05, 0.15, 0.45, 0.55, 0.65, 0.80, 0.91};

  task automatic reset_streaming();
    int source;
    int waited;
    int covered;
    real offset;
    real core_since;
    workload_graph(1023);
    source = int'(graph_pick(VERTICES));
    start_run("reset.stream.0", INFINITY, source);
    covered = 0;
    for (int index = 0; index < STREAM_RESETS; index++) begin
      wait_edges(1500 + host_pick(1500));
      offset = STREAM_OFFSETS[index] + 0.01 * real'(host_pick(5));
      waited = 0;
      do begin
        @(posedge noc_clk);
        #(offset);
        waited++;
        if (waited > 20000)
          abort("the lanes and the request stream were never all busy at once");
      end while (edge_tvalid != 8'hFF || edge_tready != 8'hFF || !req_tvalid || !req_tready);
      core_since = $realtime - core_phase - core_high;
      core_since = core_since - core_period * $floor(core_since / core_period);
      $display("reset at %0.3f ns, %0.3f ns after a noc edge and about %0.3f ns after a core edge, with every lane and the request stream busy",
               $realtime, offset, core_since);
      reset_now(10.0, 1'b1, INFINITY, source);
      if (fall_offered == 8'hFF && fall_held == 8'hFF)
        covered++;
      else
        fail($sformatf("lanes 0x%02h of the 0x%02h that offered a word at the fall no longer held it at the first noc edge",
                       fall_offered & ~fall_held, fall_offered));
      run_label = $sformatf("reset.stream.%0d", index + 1);
      await_start();
    end
    $display("reset.stream: %0d of %0d resets with every lane holding its word through the first edge", covered, STREAM_RESETS);
    finish_run(1'b0, DONE_LIMIT);
  endtask

  // A lone word caught by reset at each of ten noc cycles after its transfer, with the engine idle: a
  // stray edge word, whose error must not outlast the reset, and a START packet, which must not start
  // a run after it
  task automatic reset_in_flight(int source);
    longint target;
    int lane;
    int waited;
    for (int offset = 0; offset < RESET_OFFSETS; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        lane = kind == 0 ? 5 : 0;
        run_label = $sformatf("reset.%s.%0d", kind == 0 ? "stray" : "start", offset);
        target = lane_words[lane] + (kind == 0 ? 1 : 3);
        if (kind == 0)
          inject(5, edge_word(13'(source), 32'd0, 1'b1));
        else
          send_packet(32'd100, 32'(source));
        waited = 0;
        while (lane_words[lane] < target) begin
          @(posedge noc_clk);
          #0.001;
          waited++;
          if (waited > 200)
            abort("lane did not take the word");
        end
        reset_engine(offset, 10.0, 1'b0, 32'd0, 0);
        check_idle(100);
      end
    end
  endtask

  // Request stream under back-pressure. req_tready is low in random stretches of up to 150 cycles,
  // for 1,500 cycles once while fetch requests flow and for 1,000 cycles once in the dump, and it
  // toggles around each tile's last dump beat. Each fetch request must arrive once and each dump
  // beat once in vertex order, and lists answered in request order must give the right distances.
  task automatic test_stream();
    int source;
    int waited;
    vertex_span = 256;
    graph_random(60, 6, 1, 8'hFF);
    graph_build();
    source = reaching_source(8'hFF, 1000);
    set_stalls(0, 1, 75, 150, 0, 4);
    ready_alternate = 1'b1;
    $display("stream: %0d edges, source %0d", edge_total, source);
    start_run("stream", 32'd2000, source);
    waited = 0;
    while (fetch_total - run_fetch_base < 200 && dump_count == 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > DONE_LIMIT)
        abort("fewer than 200 fetch requests");
    end
    ready_low_left = 1500;
    waited = 0;
    while (dump_count < 3000) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4 * DONE_LIMIT)
        abort("no dump");
    end
    ready_low_left = 1000;
    finish_run(1'b0, 4 * DONE_LIMIT);
    $display("stream: req_tvalid held by req_tready in %0d cycles, longest %0d", stream_held, stream_longest);
    if (stream_longest < 1000)
      fail($sformatf("req_tvalid was held for at most %0d cycles in a row, less than the 1,000 of the dump's stall", stream_longest));
  endtask

  // Twin lanes. Tiles 3 and 7 are the same block at the east ends of the two rows. After a reset
  // each in turn gets the same list of misses into bank 0 of tile 1 or 5, at one word every two noc
  // cycles, faster than the bank takes them, so the update output is held back while the edge buffer
  // is nearly empty. Both lists start at the same phase of the two clocks. With one source for each
  // target port and every arbiter fresh from reset, the two sides must take their words and send
  // their fetch requests in the same cycles. The start steps through five phases 0.22 ns apart.
  //
  // Contest rounds add a rival feeder in tile 2 or 6, whose list into bank 1 of the same target tile
  // starts in the same cycle, so the two sources meet at one target port and its round robin sets the
  // order of the pushes and so of the fetch requests. The rival's list is longer, so it takes the
  // port's last grants alone. Reset clears all core_clk state (Titawin-RLX specification, Resets), so
  // in the second round tile 1 must still match tile 5, and the port's round robin must not go on from
  // where the first round left it.
  localparam int TWIN_ROWS = 64;
  localparam int TWIN_PHASES = 5;
  localparam logic [31:0] TWIN_DELTA = 32'd1000000;
  localparam int CONTEST_ROWS = 32;
  localparam int CONTEST_TAIL = 8;
  localparam int CONTEST_ROUNDS = 2;

  int phase_noc = 1111;

  function automatic void twin_graph(int side, bit contest, output int source, output int feeder, output int rival);
    graph_clear();
    source = vertex_id(2 + 4 * side, 5, 0);
    feeder = vertex_id(3 + 4 * side, 3, 2);
    rival = vertex_id(2 + 4 * side, 3, 1);
    add_edge(source, feeder, 32'd0);
    for (int row = 0; row < (contest ? CONTEST_ROWS : TWIN_ROWS); row++)
      add_edge(feeder, vertex_id(1 + 4 * side, row, 0), 32'(20000 + row));
    if (contest) begin
      add_edge(source, rival, 32'd0);
      for (int row = 0; row < CONTEST_ROWS + CONTEST_TAIL; row++)
        add_edge(rival, vertex_id(1 + 4 * side, row, 1), 32'(30000 + row));
    end
    graph_build();
  endfunction

  task automatic twin_side(int side, int phase, bit contest);
    int source;
    int feeder;
    int rival;
    int lane;
    int rival_lane;
    int rows;
    int requests;
    int waited;
    longint source_words;
    lane = 3 + 4 * side;
    rival_lane = 2 + 4 * side;
    rows = contest ? CONTEST_ROWS : TWIN_ROWS;
    requests = contest ? 2 * CONTEST_ROWS + CONTEST_TAIL : TWIN_ROWS;
    reset_engine(0, 10.0, 1'b0, 32'd0, 0);
    repeat (20) @(posedge core_clk);
    twin_graph(side, contest, source, feeder, rival);
    set_stalls(0, 1, 100, 1, 0, 1);
    lane_gap[lane] = 1;
    source_words = lane_words[rival_lane];
    start_run($sformatf("twins.%s%0d.%0d", contest ? "contest." : "", phase, side), TWIN_DELTA, source);
    stall_left[lane] = 1 << 30;

    // The source's own list passes on the rival's lane, which then holds the rival's list
    waited = 0;
    while (contest && lane_words[rival_lane] < source_words + 2) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000)
        abort($sformatf("lane %0d did not take the list of source %0d", rival_lane, source));
    end
    if (contest) begin
      stall_left[rival_lane] = 1 << 30;
      lane_gap[rival_lane] = 1;
    end

    waited = 0;
    while (first_fetch_cycle[feeder] == 0 || (contest && first_fetch_cycle[rival] == 0)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000)
        abort($sformatf("feeder %0d was not fetched", first_fetch_cycle[feeder] == 0 ? feeder : rival));
    end

    // Start on a fixed noc cycle of the phase period
    repeat (20) @(posedge noc_clk);
    while (noc_cycle % phase_noc != 2 * phase)
      @(posedge noc_clk);
    #0.2;
    twin_lane = lane;
    twin_target = 1 + 4 * side;
    twin_noc_base = noc_cycle;
    twin_core_base = core_cycle;
    twin_words = 0;
    twin_requests = 0;
    twin_recording = 1'b1;
    stall_left[lane] = 0;
    stall_left[rival_lane] = 0;
    waited = 0;
    while (twin_words < rows || twin_requests < requests) begin
      @(posedge core_clk);
      waited++;
      if (waited > 8000)
        abort($sformatf("side %0d took %0d words and sent %0d fetch requests", side, twin_words, twin_requests));
    end
    repeat (100) @(posedge core_clk);
    twin_recording = 1'b0;
    lane_gap[lane] = 0;
    lane_gap[rival_lane] = 0;
  endtask

  // Both sides at one phase, compared word by word and request by request
  task automatic twin_pair(int phase, bit contest);
    longint words [TWIN_RECORD];
    longint requests [TWIN_RECORD];
    int vertices [TWIN_RECORD];
    int word_count;
    int request_count;
    string name;
    name = contest ? "twins.contest" : "twins";
    twin_side(0, phase, contest);
    word_count = twin_words;
    request_count = twin_requests;
    words = twin_word_cycle;
    requests = twin_request_cycle;
    vertices = twin_request_vertex;
    twin_side(1, phase, contest);
    run_label = $sformatf("%s.%0d", name, phase);
    if (word_count != twin_words || request_count != twin_requests)
      fail($sformatf("tile 3 took %0d words and tile 1 sent %0d fetch requests, against %0d and %0d for tiles 7 and 5",
                     word_count, request_count, twin_words, twin_requests));
    for (int index = 0; index < word_count && index < twin_words; index++)
      if (words[index] != twin_word_cycle[index]) begin
        fail($sformatf("lane 3 took word %0d at noc cycle %0d of its list, lane 7 at %0d", index, words[index], twin_word_cycle[index]));
        break;
      end
    for (int index = 0; index < request_count && index < twin_requests; index++)
      if (requests[index] != twin_request_cycle[index] || vertices[index] != twin_request_vertex[index]) begin
        fail($sformatf("fetch request %0d: tile 1 local vertex %0d at core cycle %0d, tile 5 local vertex %0d at %0d",
                       index, vertices[index], requests[index], twin_request_vertex[index], twin_request_cycle[index]));
        break;
      end
    $display("%s: phase %0d, %0d words and %0d fetch requests on each side", name, phase, word_count, request_count);
  endtask

  task automatic test_twins();
    int core_ps;
    core_ps = core_picoseconds();
    phase_noc = core_ps / gcd(core_ps, 1000);
    for (int phase = 0; phase < TWIN_PHASES; phase++)
      twin_pair(phase, 1'b0);
    for (int round = 0; round < CONTEST_ROUNDS; round++)
      twin_pair(round, 1'b1);
    reset_engine(0, 10.0, 1'b0, 32'd0, 0);
    check_idle(20);
  endtask

  // Status latencies, with the bounds of the Titawin-RLX interface, Run sequence. A latency counts the
  // core_clk rising edges after the noc_clk edge at which a lane takes the word, up to the first edge
  // that samples the status output high. A run is started and then cut short by reset, so each round
  // takes a few hundred cycles. The words that wait ahead of a START are of an ignored register.
  localparam int LATENCY_KINDS = 7;
  localparam int LATENCY_ROUNDS = 24;
  localparam int DUMP_END_TRIALS = 8;
  localparam int BEHIND [8] = '{0, 1, 2, 4, 8, 16, 32, 62};
  localparam int START_FIRST = 0;
  localparam int DELTA_ZERO = 1;
  localparam int START_BUSY = 2;
  localparam int CONFIG_LANE = 3;
  localparam int STRAY_EDGE = 4;
  localparam int DONE_BEAT = 5;
  localparam int START_BEHIND = 6;

  string latency_name [LATENCY_KINDS] = '{"START to status_busy", "START with DELTA 0 to status_error",
    "START while busy to status_error", "configuration word on lanes 1 to 7 to status_error",
    "edge word with no fetch to status_error", "last dump beat to status_done",
    "START behind N words, from the first word, less N"};
  localparam int LATENCY_FLOOR [LATENCY_KINDS] = '{8, 8, 8, 8, 8, 2, 8};
  localparam int LATENCY_CEILING [LATENCY_KINDS] = '{9, 9, 9, 9, 9, 2, 9};
  int latency_low [LATENCY_KINDS];
  int latency_high [LATENCY_KINDS];
  int latency_count [LATENCY_KINDS];
  bit latency_trace = 1'b0;

  function automatic void note_latency(int kind, int value, int phase, string what);
    if (latency_count[kind] == 0 || value < latency_low[kind])
      latency_low[kind] = value;
    if (latency_count[kind] == 0 || value > latency_high[kind])
      latency_high[kind] = value;
    latency_count[kind]++;
    if (latency_trace)
      $display("LATENCY %0d %0d %0d %s", kind, value, phase, what);
    if (value < LATENCY_FLOOR[kind] || value > LATENCY_CEILING[kind])
      fail($sformatf("%s: %0d core cycles, outside %0d to %0d", what, value, LATENCY_FLOOR[kind], LATENCY_CEILING[kind]));
  endfunction

  function automatic logic status_output(int index);
    case (index)
      0: return status_busy;
      1: return status_error;
      default: return status_done;
    endcase
  endfunction

  task automatic await_take(int lane, logic [63:0] word, output real taken);
    int waited;
    waited = 0;
    do begin
      @(posedge noc_clk);
      waited++;
      if (waited > 400)
        abort($sformatf("lane %0d did not take word 0x%016h", lane, word));
    end while (!(edge_tvalid[lane] && edge_tready[lane] && lane_word[lane] == word));
    taken = $realtime;
  endtask

  task automatic take_word(int lane, logic [63:0] word, output real taken);
    inject(lane, word);
    await_take(lane, word, taken);
  endtask

  // Core edges after a noc edge until a status output is sampled high, and the time to the first one.
  // A core edge in the same picosecond as the noc edge is not counted.
  task automatic edges_until_high(int index, real from, output int edges, output int phase);
    edges = 0;
    phase = 0;
    while (edges < 200) begin
      @(posedge core_clk);
      if ($realtime > from) begin
        edges++;
        if (edges == 1)
          phase = $rtoi(($realtime - from) * 1000.0 + 0.5);
        if (status_output(index))
          return;
      end
    end
    fail($sformatf("%s did not rise within 200 core cycles", index == 0 ? "status_busy" : index == 1 ? "status_error" : "status_done"));
  endtask

  task automatic settle_lane();
    repeat (10 + host_pick(12)) @(posedge noc_clk);
  endtask

  // START on an idle lane 0 behind the given number of ignored configuration words, with status_error high
  task automatic start_behind(int round, int ahead);
    real first;
    real taken;
    int edges;
    int phase;
    logic [63:0] word;
    settle_lane();
    for (int index = 0; index < ahead; index++)
      inject(0, config_word(4'd7, 32'(1000 * round + index), 1'b0));
    word = config_word(START_REGISTER, 32'(round), 1'b1);
    inject(0, word);
    if (ahead > 0) begin
      await_take(0, config_word(4'd7, 32'(1000 * round), 1'b0), first);
      fork
        await_take(0, word, taken);
        edges_until_high(0, first, edges, phase);
      join
    end else begin
      await_take(0, word, taken);
      first = taken;
      edges_until_high(0, first, edges, phase);
    end
    if (status_error)
      fail("status_error still high at the edge at which status_busy rose");
    if (ahead == 0)
      note_latency(START_FIRST, edges, phase, "START");
    else begin
      note_latency(START_BEHIND, edges - ahead, phase, $sformatf("START behind %0d words", ahead));
      if (latency_trace)
        $display("LATENCY_BEHIND %0d %0d %0d %0d", ahead, edges, phase,
                 edges - ($rtoi((taken - first - 0.001 * real'(phase)) / core_period + 1.0001)));
    end
  endtask

  task automatic latency_round(int round);
    real taken;
    int edges;
    int phase;
    int lane;

    // START with DELTA 0, START behind some words, configuration on lanes 1 to 7
    reset_engine(0, 10.0, 1'b0, 32'd0, 0);
    repeat (20) @(posedge core_clk);
    settle_lane();
    take_word(0, config_word(START_REGISTER, 32'(round), 1'b1), taken);
    edges_until_high(1, taken, edges, phase);
    note_latency(DELTA_ZERO, edges, phase, "START with DELTA 0");
    take_word(0, config_word(DELTA_REGISTER, 32'd100, 1'b0), taken);
    repeat (20) @(posedge core_clk);
    if (status_busy)
      fail("START with DELTA 0 started a run");
    start_behind(round, BEHIND[round % 8]);
    lane = 1 + round % 7;
    settle_lane();
    take_word(lane, config_word(DELTA_REGISTER, 32'd0, 1'b1), taken);
    edges_until_high(1, taken, edges, phase);
    note_latency(CONFIG_LANE, edges, phase, $sformatf("configuration word on lane %0d", lane));

    // Edge word with no fetch, START, START while busy
    reset_engine(0, 10.0, 1'b0, 32'd0, 0);
    repeat (20) @(posedge core_clk);
    lane = round % 8;
    settle_lane();
    take_word(lane, edge_word(13'(1024 * lane + round), 32'd0, 1'b1), taken);
    edges_until_high(1, taken, edges, phase);
    note_latency(STRAY_EDGE, edges, phase, $sformatf("edge word on lane %0d", lane));
    take_word(0, config_word(DELTA_REGISTER, 32'd100, 1'b0), taken);
    repeat (20) @(posedge core_clk);
    start_behind(round, 0);
    settle_lane();
    take_word(0, config_word(START_REGISTER, 32'(round), 1'b1), taken);
    edges_until_high(1, taken, edges, phase);
    note_latency(START_BUSY, edges, phase, "START while busy");
    if (!status_busy)
      fail("status_busy fell after START while busy");
  endtask

  // START presented a few beats before the end of the dump on a graph with no edges
  task automatic latency_dump_end(int trials);
    int source;
    int lead;
    int waited;
    int edges;
    int phase;
    int beat_edge;
    int done_edge;
    int fall_edge;
    int error_edge;
    int again_edge;
    int refused;
    int accepted;
    real taken;
    graph_clear();
    graph_build();
    source = vertex_id(3, 7, 1);
    reset_engine(0, 10.0, 1'b0, 32'd0, 0);
    repeat (20) @(posedge core_clk);
    start_run("latency.dump", 32'd1, source);
    refused = 0;
    accepted = 0;
    for (int trial = 0; trial < trials; trial++) begin
      run_label = $sformatf("latency.dump.%0d", trial);
      lead = 5 + trial % 8;
      waited = 0;
      while (dump_count < VERTICES - lead) begin
        @(posedge core_clk);
        waited++;
        if (waited > DONE_LIMIT)
          abort("no dump");
      end
      repeat (host_pick(2)) @(posedge noc_clk);
      take_word(0, config_word(START_REGISTER, 32'(trial), 1'b1), taken);

      // Edges from the take
      edges = 0;
      phase = 0;
      beat_edge = 0;
      done_edge = 0;
      fall_edge = 0;
      error_edge = 0;
      again_edge = 0;
      while (edges < 80 && again_edge == 0 && (done_edge == 0 || edges < done_edge + 20)) begin
        @(posedge core_clk);
        if ($realtime <= taken)
          continue;
        edges++;
        if (edges == 1)
          phase = $rtoi(($realtime - taken) * 1000.0 + 0.5);
        if (req_tvalid && req_tready && req_tlast)
          beat_edge = edges;
        if (!status_busy && fall_edge == 0)
          fall_edge = edges;
        if (status_error && error_edge == 0)
          error_edge = edges;
        if (fall_edge != 0 && status_busy) begin
          again_edge = edges;
          run_start_cycle = core_cycle;
          if (status_done)
            fail("status_done still high at the edge at which status_busy rose again");
        end
        if (status_done && done_edge == 0) begin
          done_edge = edges;
          // A START that has not set status_error by now starts the next run, although the lane took
          // it before status_done rose. The output rule marks status_done with the STARTs taken at this
          // edge, so the mark is set back by one after the edge.
          if (error_edge == 0) begin
            #0.1;
            done_start_mark = start_words - 1;
          end
        end
      end
      if (beat_edge == 0 || done_edge == 0) begin
        fail($sformatf("last dump beat at edge %0d and status_done at edge %0d after START", beat_edge, done_edge));
        continue;
      end
      note_latency(DONE_BEAT, done_edge - beat_edge, 0, "status_done after the last dump beat");
      if (fall_edge != done_edge)
        fail($sformatf("status_busy fell at edge %0d and status_done rose at edge %0d after START", fall_edge, done_edge));
      if (dump_complete)
        compare_dump();
      if (latency_trace)
        $display("LATENCY_DUMP %0d %0d %0d %0d %0d %0d", trial, beat_edge, done_edge, error_edge, again_edge, phase);

      if (again_edge != 0) begin
        accepted++;
        if (error_edge != 0)
          fail("START after the dump set status_error");
        note_latency(START_FIRST, again_edge, phase, "START after the dump");
        clear_run_state();
      end else if (error_edge != 0) begin
        refused++;
        note_latency(START_BUSY, error_edge, phase, "START in the dump");
        if (error_edge > done_edge)
          fail($sformatf("status_error rose %0d edges after status_busy fell", error_edge - done_edge));
        clear_run_state();
        inject(0, config_word(START_REGISTER, 32'd0, 1'b1));
        await_start();
      end else
        fail("START at the end of the dump neither set status_error nor started a run");
    end
    if (refused == 0 || accepted == 0)
      fail($sformatf("%0d STARTs at the end of the dump refused and %0d accepted, both outcomes are needed", refused, accepted));
    finish_run(1'b1, DONE_LIMIT);
  endtask

  task automatic test_latency();
    int rounds;
    int trials;
    rounds = LATENCY_ROUNDS;
    trials = DUMP_END_TRIALS;
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("trials=%d", trials));
    latency_trace = $test$plusargs("trace");
    for (int kind = 0; kind < LATENCY_KINDS; kind++)
      latency_count[kind] = 0;
    for (int round = 0; round < rounds; round++) begin
      run_label = $sformatf("latency.%0d", round);
      latency_round(round);
    end
    latency_dump_end(trials);
    for (int kind = 0; kind < LATENCY_KINDS; kind++)
      $display("latency: %s, %0d to %0d core cycles over %0d samples", latency_name[kind],
               latency_low[kind], latency_high[kind], latency_count[kind]);
  endtask

  task automatic test_errors();
    int source;
    int stray;
    check_idle(20);
    vertex_span = 64;
    graph_random(60, 6, 1, 8'hFF);
    graph_build();
    source = reaching_source(8'hFF, 100);
    stray = vertex_id(2, 1, 1);

    // Configuration on lane 1 is dropped, and reset clears status_error
    run_label = "errors.lane1";
    inject(1, config_word(DELTA_REGISTER, 32'd5, 1'b0));
    inject(1, config_word(SOURCE_REGISTER, 32'(source), 1'b0));
    inject(1, config_word(START_REGISTER, 32'd0, 1'b1));
    expect_error("a configuration packet on lane 1");
    repeat (200) begin
      @(posedge core_clk);
      if (status_busy) begin
        fail("a packet on lane 1 started a run");
        break;
      end
    end
    reset_engine(0, 10.0, 1'b0, 32'd0, 0);
    repeat (8) @(posedge core_clk);
    if (status_error)
      fail("status_error still high after reset");

    // Edge word with no fetch in flight while idle, cleared by the next START
    run_label = "errors.edge";
    inject(5, edge_word(13'(stray), 32'd0, 1'b1));
    expect_error("an edge word on lane 5 with no fetch");
    repeat (50) @(posedge core_clk);

    // START while busy sets status_error, and reset clears it mid-run. The run is cut short
    // because rerun checks a whole run with errors dropped.
    start_run("errors.busy", 32'd1000, source);
    wait_edges(30);
    inject(0, config_word(START_REGISTER, 32'd0, 1'b1));
    expect_error("START while busy");
    reset_engine(0, 10.0, 1'b0, 32'd0, 0);
    repeat (8) @(posedge core_clk);
    if (status_error)
      fail("status_error still high after reset");
    check_idle(20);
  endtask

  // Clocks
  bit clocks_configured = 1'b0;

  initial begin
    wait (clocks_configured);
    #(core_phase);
    forever begin
      #(core_high) core_clk = 1'b1;
      #(core_period - core_high) core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #0.5 noc_clk = 1'b1;
      #0.5 noc_clk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    #1;
    #(600_000.0);
    abort("watchdog: 600 us of simulated time");
  end

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_word[lane] = '0;
      fetch_head[lane] = 0;
      fetch_tail[lane] = 0;
      inject_head[lane] = 0;
      inject_tail[lane] = 0;
      lane_in_list[lane] = 1'b0;
      lane_answer[lane] = 1'b0;
      lane_vertex[lane] = '0;
      lane_index[lane] = 0;
      stall_left[lane] = 0;
      lane_stall_percent[lane] = 0;
      lane_stall_max[lane] = 1;
      lane_gap[lane] = 0;
      lane_gap_left[lane] = 0;
      lane_words[lane] = 0;
    end
    for (int vertex = 0; vertex < VERTICES; vertex++) begin
      first_edge[vertex] = 0;
      degree[vertex] = 0;
      expected[vertex] = INFINITY;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("limit=%d", done_limit));
    if (core_period < 0.5 || core_period > 100.0)
      core_period = 1.111;
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    graph_state = xorshift(graph_state ^ (64'(seed) * 64'h0000_0100_0000_01B3));
    host_state = xorshift(host_state ^ (64'(seed) * 64'h0000_0001_0000_0F3B));
    core_phase = 0.05 + 0.01 * real'(host_pick(90));
    clocks_configured = 1'b1;
    $display("test %s, seed %0d, core_clk %0.3f ns, phase %0.2f ns", test_name, seed, core_period, core_phase);

    // Reset from power-up, of the minimum length in the reset test. rst_n falls just after time 0,
    // so that the synchronizers' asynchronous clear sees an edge from any start state.
    #0.002;
    rst_n = 1'b0;
    reset_fall = $realtime;
    #(test_name == "reset" ? 10.0 : 20.3);
    host_reset = 1'b0;
    rst_n = 1'b1;
    repeat (8) @(posedge core_clk);

    case (test_name)
      "basic": begin
        test_basic();
        test_chain();
      end
      "random": test_random();
      "workload": test_workload();
      "sustained": test_sustained();
      "stalls": test_stalls();
      "chain": test_chain();
      "fanout": test_fanout();
      "delta": test_delta();
      "rerun": test_rerun();
      "reset": test_reset();
      "errors": begin
        test_errors();
        test_latency();
      end
      "latency": test_latency();
      "twins": test_twins();
      "stream": test_stream();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge core_clk);
    finish_bench();
  end
endmodule
