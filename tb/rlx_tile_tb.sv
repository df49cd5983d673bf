// Testbench of rlx_tile alone at its own ports
module rlx_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [2:0] TILE = 3'd2;
  localparam logic [2:0] OTHER_TILE = 3'd5;
  localparam logic [31:0] INFINITY = 32'hFFFF_FFFF;
  localparam logic [31:0] SATURATED = 32'hFFFF_FFFE;
  localparam int VERTICES = 1024;
  localparam int CLEAR_ROWS = 256;
  localparam int WAIT_LIMIT = 2000;
  localparam int QUIET_CYCLES = 32;
  localparam int MAX_EDGES = 20480;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic noc_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic noc_rst_n = 1'b0;
  real core_period = 1.111;
  bit clocks_configured = 1'b0;

  // Tile ports
  logic [63:0] edge_tdata = '0;
  logic edge_tvalid = 1'b0;
  logic edge_tlast = 1'b0;
  logic edge_tready;
  logic [63:0] req_tdata;
  logic req_tvalid;
  logic req_tlast;
  logic req_tready = 1'b1;
  logic [63:0] cfg_tdata;
  logic cfg_tvalid;
  logic cfg_error;
  logic [1:0] upd_in_valid = '0;
  logic [91:0] upd_in_data = '0;
  logic [3:0] upd_in_ready;
  logic [45:0] upd_out_data;
  logic upd_out_valid;
  logic upd_out_ready = 1'b1;
  logic [32:0] window_bound = {1'b1, 32'd0};
  logic window_clear = 1'b0;
  logic window_dump = 1'b0;
  logic [31:0] min_in_dist = 32'hFFFF_FFFF;
  logic min_in_idle = 1'b1;
  logic [31:0] min_out_dist;
  logic min_out_idle;
  logic [1:0] scan_out;

  rlx_tile dut (
    .core_clk(core_clk),
    .noc_clk(noc_clk),
    .core_rst_n(core_rst_n),
    .noc_rst_n(noc_rst_n),
    .scan_en(1'b0),
    .scan_in(2'b0),
    .scan_out(scan_out),
    .cfg_tile_id(TILE),
    .edge_tdata(edge_tdata),
    .edge_tvalid(edge_tvalid),
    .edge_tlast(edge_tlast),
    .edge_tready(edge_tready),
    .req_tdata(req_tdata),
    .req_tvalid(req_tvalid),
    .req_tlast(req_tlast),
    .req_tready(req_tready),
    .cfg_tdata(cfg_tdata),
    .cfg_tvalid(cfg_tvalid),
    .cfg_error(cfg_error),
    .upd_in_valid(upd_in_valid),
    .upd_in_data(upd_in_data),
    .upd_in_ready(upd_in_ready),
    .upd_out_data(upd_out_data),
    .upd_out_valid(upd_out_valid),
    .upd_out_ready(upd_out_ready),
    .window_bound(window_bound),
    .window_clear(window_clear),
    .window_dump(window_dump),
    .min_in_dist(min_in_dist),
    .min_in_idle(min_in_idle),
    .min_out_dist(min_out_dist),
    .min_out_idle(min_out_idle)
  );

  string test_name = "ports";
  string step = "reset";
  int failures = 0;
  longint core_cycle = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("FAIL %s t=%0.3f ns: %s", step, $realtime, message);
  endfunction

  int releases_checked = 0;
  int noc_releases_checked = 0;

  task automatic finish_bench();
    $display("core_rst_n releases checked %0d", releases_checked);
    $display("noc_rst_n releases checked %0d", noc_releases_checked);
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
    finish_bench();
  endtask

  // Random numbers, one stream for each user
  longint unsigned host_state = 64'hD1B5_4A32_D192_ED03;
  longint unsigned graph_state = 64'h9E37_79B9_7F4A_7C15;
  longint unsigned lane_state = 64'h2545_F491_4F6C_DD1D;
  longint unsigned junk_state = 64'h5851_F42D_4C95_7F2D;
  longint unsigned traffic_state = 64'hBF58_476D_1CE4_E5B9;

  function automatic longint unsigned xorshift(longint unsigned value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  function automatic int unsigned host_pick(int unsigned range);
    host_state = xorshift(host_state);
    return int'((host_state >> 20) % longint'(range));
  endfunction

  function automatic int unsigned graph_pick(int unsigned range);
    graph_state = xorshift(graph_state);
    return int'((graph_state >> 20) % longint'(range));
  endfunction

  function automatic int unsigned lane_pick(int unsigned range);
    lane_state = xorshift(lane_state);
    return int'((lane_state >> 20) % longint'(range));
  endfunction

  function automatic int unsigned traffic_pick(int unsigned range);
    traffic_state = xorshift(traffic_state);
    return int'((traffic_state >> 20) % longint'(range));
  endfunction

  // Word formats
  function automatic logic [12:0] vertex_id(int row, int bank);
    return {TILE, 8'(row), 2'(bank)};
  endfunction

  function automatic int local_of(logic [12:0] vertex);
    return int'(vertex[9:0]);
  endfunction

  function automatic logic [12:0] far_vertex(int index);
    return {OTHER_TILE, 10'(index)};
  endfunction

  function automatic logic [63:0] edge_word(logic [12:0] target, logic [31:0] weight, bit list_end);
    return {1'b0, list_end, 1'b0, 16'd0, target, weight};
  endfunction

  function automatic logic [63:0] empty_word();
    return {1'b0, 1'b1, 1'b1, 61'd0};
  endfunction

  function automatic logic [63:0] config_word(logic [3:0] number, logic [31:0] value, bit packet_end);
    return {1'b1, packet_end, 2'b0, number, 24'd0, value};
  endfunction

  function automatic logic [31:0] saturating_add(logic [31:0] distance, logic [31:0] weight);
    logic [32:0] sum;
    sum = {1'b0, distance} + {1'b0, weight};
    if (sum >= 33'h0_FFFF_FFFF)
      return SATURATED;
    return sum[31:0];
  endfunction

  // Adjacency lists of the tile's vertices, as the host answers them
  int list_first [VERTICES];
  int list_length [VERTICES];
  logic [12:0] edge_target [MAX_EDGES];
  logic [31:0] edge_weight [MAX_EDGES];
  int edge_total = 0;

  function automatic void graph_clear();
    edge_total = 0;
    for (int vertex = 0; vertex < VERTICES; vertex++) begin
      list_first[vertex] = 0;
      list_length[vertex] = 0;
    end
  endfunction

  // The edges of one list must be added one after another
  function automatic void add_edge(logic [12:0] source, logic [12:0] target, logic [31:0] weight);
    int local_vertex;
    local_vertex = int'(source[9:0]);
    if (edge_total >= MAX_EDGES
        || (list_length[local_vertex] != 0 && list_first[local_vertex] + list_length[local_vertex] != edge_total)) begin
      fail("bench graph: edge store full, or a list added in pieces");
      return;
    end
    if (list_length[local_vertex] == 0)
      list_first[local_vertex] = edge_total;
    edge_target[edge_total] = target;
    edge_weight[edge_total] = weight;
    edge_total++;
    list_length[local_vertex]++;
  endfunction

  // What the tile was sent and what it fetched since the last clear
  logic [31:0] received [VERTICES];
  logic [31:0] fetched_low [VERTICES];
  int fetch_count [VERTICES];
  int fetches = 0;
  logic [41:0] seeds [$];
  logic [41:0] arrivals [$];

  function automatic void model_clear();
    for (int vertex = 0; vertex < VERTICES; vertex++) begin
      received[vertex] = INFINITY;
      fetched_low[vertex] = INFINITY;
      fetch_count[vertex] = 0;
    end
    fetches = 0;
    seeds.delete();
    arrivals.delete();
  endfunction

  function automatic void note_sent(logic [45:0] update);
    int local_vertex;
    local_vertex = int'(update[41:32]);
    if (update[31:0] < received[local_vertex])
      received[local_vertex] = update[31:0];
  endfunction

  // Reference distances: Dijkstra over the edges inside the tile, from the seeds and from the
  // updates that other tiles sent
  logic [31:0] reference [VERTICES];

  function automatic void compute_reference();
    bit settled [VERTICES];
    int best;
    int target;
    logic [31:0] candidate;
    for (int vertex = 0; vertex < VERTICES; vertex++) begin
      reference[vertex] = INFINITY;
      settled[vertex] = 1'b0;
    end
    foreach (seeds[index])
      if (seeds[index][31:0] < reference[seeds[index][41:32]])
        reference[seeds[index][41:32]] = seeds[index][31:0];
    foreach (arrivals[index])
      if (arrivals[index][31:0] < reference[arrivals[index][41:32]])
        reference[arrivals[index][41:32]] = arrivals[index][31:0];
    forever begin
      best = -1;
      for (int vertex = 0; vertex < VERTICES; vertex++)
        if (!settled[vertex] && reference[vertex] != INFINITY && (best < 0 || reference[vertex] < reference[best]))
          best = vertex;
      if (best < 0)
        break;
      settled[best] = 1'b1;
      for (int index = list_first[best]; index < list_first[best] + list_length[best]; index++) begin
        if (edge_target[index][12:10] != TILE)
          continue;
        target = int'(edge_target[index][9:0]);
        candidate = saturating_add(reference[best], edge_weight[index]);
        if (candidate < reference[target])
          reference[target] = candidate;
      end
    end
  endfunction

  // Lane, one word a noc cycle when the host has one
  logic [63:0] lane_words [$];
  int lane_stall = 0;

  always @(posedge noc_clk) begin
    if (!edge_tvalid || edge_tready) begin
      if (lane_words.size() > 0 && (lane_stall == 0 || lane_pick(100) >= lane_stall)) begin
        edge_tdata <= lane_words[0];
        edge_tlast <= lane_words[0][62];
        edge_tvalid <= 1'b1;
        void'(lane_words.pop_front());
      end else begin
        edge_tvalid <= 1'b0;
      end
    end
  end

  function automatic void lane_send(logic [63:0] word);
    lane_words.push_back(word);
  endfunction

  // Host answers, each fetch with its list in request order
  logic [45:0] expected_updates [$];
  bit answering = 1'b0;

  function automatic void host_request(logic [63:0] data);
    int local_vertex;
    logic [31:0] distance;
    int last;
    local_vertex = int'(data[41:32]);
    distance = data[31:0];
    if (data[62:45] != 18'd0 || data[44:42] != TILE)
      fail($sformatf("fetch request 0x%016h is not a vertex of tile %0d", data, TILE));
    if (distance == INFINITY || distance < received[local_vertex])
      fail($sformatf("fetch of local vertex %0d at 0x%08h, below the lowest update 0x%08h it was sent",
                     local_vertex, distance, received[local_vertex]));
    fetch_count[local_vertex]++;
    fetches++;
    if (distance < fetched_low[local_vertex])
      fetched_low[local_vertex] = distance;
    if (list_length[local_vertex] == 0) begin
      lane_send(empty_word());
      return;
    end
    last = list_first[local_vertex] + list_length[local_vertex] - 1;
    for (int index = list_first[local_vertex]; index <= last; index++) begin
      lane_send(edge_word(edge_target[index], edge_weight[index], index == last));
      expected_updates.push_back({1'b0, edge_target[index], saturating_add(distance, edge_weight[index])});
    end
  endfunction

  // Request stream: rules of the stream, dump beats in order, fetch requests to the host
  logic [63:0] beats [$];
  logic beat_last [$];
  logic [63:0] requests [$];
  bit request_waiting = 1'b0;
  logic [63:0] held_data;
  logic held_last;
  bit ready_random = 1'b0;
  int ready_stall = 0;
  bit request_hold = 1'b0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_rst_n) begin
      if (request_waiting && (!req_tvalid || req_tdata != held_data || req_tlast != held_last))
        fail($sformatf("req beat 0x%016h changed or fell before it transferred", held_data));
      if (req_tvalid && req_tready) begin
        if (req_tdata[63]) begin
          beats.push_back(req_tdata);
          beat_last.push_back(req_tlast);
        end else if (req_tlast) begin
          fail($sformatf("req_tlast on fetch request 0x%016h", req_tdata));
        end else if (answering) begin
          host_request(req_tdata);
        end else begin
          requests.push_back(req_tdata);
        end
      end
    end
    request_waiting = core_rst_n && req_tvalid && !req_tready;
    held_data = req_tdata;
    held_last = req_tlast;
    req_tready <= request_hold ? 1'b0 : ready_random ? host_pick(100) < 70 : ready_stall == 0 || host_pick(100) >= ready_stall;
  end

  // Updates leaving on upd_out_, in the order of the lists. With loopback on, the bench
  // carries the tile's own vertices back to upd_in_ as the crossbar would.
  bit loopback = 1'b0;
  int out_stall = 0;
  int out_hold = 0;
  int hold_every = 0;
  int hold_length = 0;
  int updates_out = 0;
  bit out_waiting = 1'b0;
  logic [45:0] out_held;
  logic [45:0] bank_queue [4][$];

  function automatic void update_seen(logic [45:0] data);
    updates_out++;
    if (expected_updates.size() == 0) begin
      fail($sformatf("update 0x%012h on upd_out_ with no edge left to relax", data));
    end else begin
      if (data != expected_updates[0])
        fail($sformatf("update 0x%012h on upd_out_, expected 0x%012h", data, expected_updates[0]));
      void'(expected_updates.pop_front());
    end
    if (hold_every > 0 && updates_out % hold_every == 0)
      out_hold = hold_length;
    if (loopback && data[44:42] == TILE)
      bank_queue[data[33:32]].push_back(data);
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (out_waiting && (!upd_out_valid || upd_out_data != out_held))
        fail($sformatf("update 0x%012h changed or fell before it transferred", out_held));
      if (upd_out_valid && upd_out_ready)
        update_seen(upd_out_data);
    end
    out_waiting = core_rst_n && upd_out_valid && !upd_out_ready;
    out_held = upd_out_data;
    if (out_hold > 0) begin
      out_hold--;
      upd_out_ready <= 1'b0;
    end else begin
      upd_out_ready <= out_stall == 0 || host_pick(100) >= out_stall;
    end
  end

  // Update inputs. Each bank's queue is sent one update a cycle after a cycle of that bank's
  // ready, bank 0 and 1 on input 0, bank 2 and 3 on input 1. A flooded bank gets its flood word
  // after every cycle of ready.
  bit [3:0] flood_on = '0;
  logic [45:0] flood_word [4];
  int flood_cycles [4] = '{0, 0, 0, 0};
  bit [3:0] starve_check = '0;
  int update_pace = 100;
  logic [15:0] sent_history [4] = '{16'd0, 16'd0, 16'd0, 16'd0};
  longint sent_cycle_of [4];
  int sent_total [4] = '{0, 0, 0, 0};
  int port_turn [2] = '{0, 0};

  function automatic logic [45:0] junk_word();
    junk_state = xorshift(junk_state);
    return junk_state[45:0];
  endfunction

  function automatic bit bank_has_work(int bank);
    return flood_on[bank] || bank_queue[bank].size() > 0;
  endfunction

  // Slots that the bench leaves free. An input stays idle in the cycles that its pattern marks
  // with "-", and a bank with double_gap set gets no update in the cycle after a cycle of low
  // ready either. A bank with flood_lowering set gets its flood word one lower each time.
  string idle_pattern [2] = '{"", ""};
  int pattern_cycle = 0;
  bit [3:0] double_gap = '0;
  bit [3:0] flood_lowering = '0;
  logic [3:0] ready_before = '0;
  int idle_slots [2] = '{0, 0};

  initial begin : update_driver
    logic [3:0] ready_seen;
    int chosen;
    int bank;
    logic [45:0] word;
    forever begin
      @(posedge core_clk);
      ready_seen = upd_in_ready;
      #0.05;

      // A ready that falls while a local operation waits must follow four updates in a row at
      // the bank, which the bank's port register held two cycles after each send.
      for (int index = 0; index < 4; index++) begin
        sent_history[index] = sent_history[index] << 1;
        flood_cycles[index] = flood_on[index] ? flood_cycles[index] + 1 : 0;
        if (core_rst_n && starve_check[index] && flood_cycles[index] > 8 && !ready_seen[index]
            && sent_history[index][6:3] != 4'hF)
          fail($sformatf("upd_in_ready[%0d] fell after fewer than four updates in a row", index));
      end

      pattern_cycle++;
      for (int port = 0; port < 2; port++) begin
        chosen = -1;
        for (int turn = 0; turn < 2; turn++) begin
          bank = 2 * port + ((port_turn[port] + turn) % 2);
          if (chosen < 0 && core_rst_n && ready_seen[bank] && !(double_gap[bank] && !ready_before[bank])
              && bank_has_work(bank) && (flood_on[bank] || update_pace >= 100 || host_pick(100) < update_pace))
            chosen = bank;
        end
        if (idle_pattern[port].len() > 0 && idle_pattern[port][pattern_cycle % idle_pattern[port].len()] == "-")
          chosen = -1;
        if (chosen >= 0) begin
          if (flood_on[chosen]) begin
            word = flood_word[chosen];
            if (flood_lowering[chosen])
              flood_word[chosen][31:0] = flood_word[chosen][31:0] - 32'd1;
          end else begin
            word = bank_queue[chosen][0];
            void'(bank_queue[chosen].pop_front());
          end
          note_sent(word);
          upd_in_valid[port] = 1'b1;
          upd_in_data[46 * port +: 46] = word;
          sent_history[chosen][0] = 1'b1;
          sent_total[chosen]++;
          sent_cycle_of[chosen] = core_cycle;
          port_turn[port] = (chosen % 2) + 1;
        end else begin
          upd_in_valid[port] = 1'b0;
          upd_in_data[46 * port +: 46] = junk_word();
          idle_slots[port]++;
        end
      end
      ready_before = ready_seen;
    end
  end

  // Configuration words in lane order, and the sticky error
  logic [63:0] cfg_expected [$];
  bit error_allowed = 1'b0;
  bit cfg_lossy = 1'b0;

  // With cfg_lossy set a reset may have dropped words, so those ahead of the match are skipped
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (cfg_tvalid && cfg_lossy)
        while (cfg_expected.size() != 0 && cfg_expected[0] != cfg_tdata)
          void'(cfg_expected.pop_front());
      if (cfg_tvalid) begin
        if (cfg_expected.size() == 0) begin
          fail($sformatf("cfg_tvalid with 0x%016h and no configuration word on the lane", cfg_tdata));
        end else begin
          if (cfg_tdata != cfg_expected[0])
            fail($sformatf("cfg_tdata 0x%016h, expected 0x%016h", cfg_tdata, cfg_expected[0]));
          void'(cfg_expected.pop_front());
        end
      end
      if (cfg_error && !error_allowed)
        fail("cfg_error without a stray edge word");
    end
  end

  // Window bound as the engine forms it, when the bench does not set it
  bit window_track = 1'b0;
  logic [31:0] window_delta = 32'd1;

  always @(posedge core_clk) begin
    if (window_track)
      window_bound <= {1'b0, min_out_dist} + {1'b0, window_delta};
  end

  // The engine around a tile in the middle of a row during a run. The tile's minimum passes the
  // next tile's chain stage and two registers of rlx_min_reduce, and the third forms the bound.
  // The tiles to the west hold work just above the engine minimum. Each of the other seven tiles
  // relaxes one edge a cycle with uniform destinations, so one update in eight comes here, at a
  // distance that a vertex popped inside the window gives, while the crossbar has room.
  localparam int CROSSBAR_BACKLOG = 16;
  bit engine_track = 1'b0;
  bit traffic_on = 1'b0;
  logic [31:0] east_chain [3] = '{INFINITY, INFINITY, INFINITY};
  int traffic_sent = 0;

  function automatic int backlog();
    return bank_queue[0].size() + bank_queue[1].size() + bank_queue[2].size() + bank_queue[3].size();
  endfunction

  always @(posedge core_clk) begin
    logic [12:0] vertex;
    logic [31:0] distance;
    if (engine_track) begin
      east_chain[0] <= min_out_dist;
      east_chain[1] <= east_chain[0];
      east_chain[2] <= east_chain[1];
      window_bound <= {1'b0, east_chain[2]} + {1'b0, window_delta};
      if (traffic_on && east_chain[2] != INFINITY)
        min_in_dist <= saturating_add(east_chain[2], 32'(1 + traffic_pick(window_delta)));
      else
        min_in_dist <= INFINITY;
    end
    if (traffic_on && east_chain[2] != INFINITY)
      for (int source = 0; source < 7; source++)
        if (traffic_pick(8) == 0 && backlog() < CROSSBAR_BACKLOG) begin
          vertex = {TILE, 10'(traffic_pick(VERTICES))};
          distance = saturating_add(east_chain[2], 32'(traffic_pick(window_delta) + 1 + traffic_pick(1023)));
          bank_queue[vertex[1:0]].push_back({1'b0, vertex, distance});
          arrivals.push_back({vertex[9:0], distance});
          traffic_sent++;
        end
  end

  // Lane cycles in the steady window
  bit lane_count = 1'b0;
  int lane_moving = 0;
  int lane_held = 0;
  int lane_empty = 0;

  always @(posedge noc_clk) begin
    if (lane_count) begin
      if (edge_tvalid && edge_tready)
        lane_moving++;
      else if (edge_tvalid)
        lane_held++;
      else
        lane_empty++;
    end
  end

  // Handshakes in reset. The engine's reset synchronizers clear asynchronously, so both resets
  // fall between clock edges, and no port may complete a transfer at an edge while its logic is
  // in reset. An update transfer for bank b is upd_in_ready[b] high at an edge while an update
  // for b waits in the bench's crossbar or is on its port.
  bit lane_moved = 1'b0;
  bit request_moved = 1'b0;
  bit update_moved = 1'b0;
  realtime core_edge_time = 0.0;
  realtime noc_edge_time = 0.0;

  always @(posedge noc_clk) begin
    noc_edge_time = $realtime;
    lane_moved = edge_tvalid && edge_tready;
    if (!noc_rst_n && edge_tvalid && edge_tready)
      fail("edge word taken at a noc_clk edge with noc_rst_n low");
  end

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    request_moved = req_tvalid && req_tready;
    update_moved = upd_in_valid != 2'b00 && upd_in_ready != 4'h0;
    if (!core_rst_n) begin
      if (req_tvalid)
        fail($sformatf("req_tvalid high at a core_clk edge with core_rst_n low (req_tready %0b)", req_tready));
      for (int bank = 0; bank < 4; bank++)
        if (upd_in_ready[bank] && (bank_has_work(bank)
            || (upd_in_valid[bank / 2] && upd_in_data[46 * (bank / 2) + 32 +: 2] == 2'(bank))))
          fail($sformatf("update for bank %0d taken on upd_in_ready at a core_clk edge with core_rst_n low", bank));
    end
  end

  // Release of core_rst_n. The constraints declare the paths from core_rst_n to req_tvalid and
  // upd_in_ready false, which holds only while both stay low from the rise of core_rst_n up to
  // and at the first core_clk edge that sees it high.
  bit core_reset_at_edge = 1'b1;

  always @(posedge core_clk) begin
    if (core_rst_n && core_reset_at_edge) begin
      releases_checked++;
      if (req_tvalid || upd_in_ready != 4'h0)
        fail($sformatf("req_tvalid %0b, upd_in_ready 0x%01h at the first core_clk edge after core_rst_n rose",
                       req_tvalid, upd_in_ready));
    end
    core_reset_at_edge = !core_rst_n;
  end

  always @(req_tvalid or upd_in_ready or core_rst_n)
    if (core_rst_n && core_reset_at_edge && (req_tvalid || upd_in_ready != 4'h0))
      fail($sformatf("req_tvalid %0b, upd_in_ready 0x%01h after core_rst_n rose, before a core_clk edge",
                     req_tvalid, upd_in_ready));

  // Release of noc_rst_n. The engine's constraints declare the path from noc_rst_n to
  // edge_tready false, which holds only while edge_tready stays low from the rise of noc_rst_n
  // up to and at the first noc_clk edge that sees it high.
  bit noc_reset_at_edge = 1'b1;

  always @(posedge noc_clk) begin
    if (noc_rst_n && noc_reset_at_edge) begin
      noc_releases_checked++;
      if (edge_tready)
        fail("edge_tready high at the first noc_clk edge after noc_rst_n rose");
    end
    noc_reset_at_edge = !noc_rst_n;
  end

  always @(edge_tready or noc_rst_n)
    if (noc_rst_n && noc_reset_at_edge && edge_tready)
      fail("edge_tready high after noc_rst_n rose, before a noc_clk edge");

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // The bench drives inputs just after the clock edge, as registers would
  task automatic drive_edge();
    @(posedge core_clk);
    #0.05;
  endtask

  task automatic await_beat(output logic [63:0] data, output logic last);
    int waited;
    waited = 0;
    while (beats.size() == 0) begin
      drive_edge();
      waited++;
      if (waited > WAIT_LIMIT)
        abort("no beat on req_");
    end
    data = beats.pop_front();
    last = beat_last.pop_front();
  endtask

  task automatic await_idle(string what);
    int waited;
    waited = 0;
    while (!min_out_idle) begin
      drive_edge();
      waited++;
      if (waited > WAIT_LIMIT)
        abort($sformatf("min_out_idle did not rise %s", what));
    end
  endtask

  task automatic await_min(logic [31:0] value, int limit, string what);
    int waited;
    waited = 0;
    while (min_out_dist != value) begin
      drive_edge();
      waited++;
      if (waited > limit) begin
        fail($sformatf("min_out_dist 0x%08h, expected 0x%08h %s", min_out_dist, value, what));
        return;
      end
    end
  endtask

  task automatic await_fetch(logic [12:0] vertex, int limit);
    int waited;
    waited = 0;
    while (fetch_count[vertex[9:0]] == 0) begin
      drive_edge();
      waited++;
      if (waited > limit)
        abort($sformatf("vertex %0d was not fetched", vertex));
    end
  endtask

  task automatic await_fetches(int count, int limit);
    int waited;
    waited = 0;
    while (fetches < count) begin
      drive_edge();
      waited++;
      if (waited > limit)
        abort($sformatf("%0d of %0d fetches", fetches, count));
    end
  endtask

  function automatic bit bench_quiet();
    for (int bank = 0; bank < 4; bank++)
      if (bank_has_work(bank))
        return 1'b0;
    return lane_words.size() == 0 && !edge_tvalid && expected_updates.size() == 0;
  endfunction

  // The engine's termination rule: idle and nothing in flight for 32 cycles in a row
  task automatic await_quiet(string what, int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < QUIET_CYCLES) begin
      drive_edge();
      quiet = (min_out_idle && bench_quiet()) ? quiet + 1 : 0;
      waited++;
      if (waited > limit)
        abort($sformatf("the tile did not become quiet %s (%0d updates owed)", what, expected_updates.size()));
    end
  endtask

  task automatic await_sent(int limit);
    int waited;
    waited = 0;
    while (!bench_quiet()) begin
      drive_edge();
      waited++;
      if (waited > limit)
        abort("updates left unsent");
    end
  endtask

  function automatic void queue_update(logic [12:0] vertex, logic [31:0] distance, bit seed);
    bank_queue[vertex[1:0]].push_back({seed, vertex, distance});
    if (seed)
      seeds.push_back({vertex[9:0], distance});
  endfunction

  // An update for its bank's input, one cycle after that bank's ready
  task automatic send_update(logic [12:0] vertex, logic [31:0] distance, bit seed, output longint sent_cycle);
    int sent_before;
    int waited;
    sent_before = sent_total[vertex[1:0]];
    queue_update(vertex, distance, seed);
    waited = 0;
    while (sent_total[vertex[1:0]] == sent_before) begin
      drive_edge();
      waited++;
      if (waited > WAIT_LIMIT)
        abort($sformatf("upd_in_ready[%0d] stayed low", vertex[1:0]));
    end
    sent_cycle = sent_cycle_of[vertex[1:0]];
  endtask

  task automatic await_request(output logic [63:0] data);
    int waited;
    waited = 0;
    while (requests.size() == 0) begin
      drive_edge();
      waited++;
      if (waited > WAIT_LIMIT)
        abort("no fetch request on req_");
    end
    data = requests.pop_front();
  endtask

  // A fetch request for the vertex at the distance
  task automatic expect_request(logic [12:0] vertex, logic [31:0] distance);
    logic [63:0] data;
    await_request(data);
    if (data != {1'b0, 18'd0, vertex, distance})
      fail($sformatf("request 0x%016h, expected vertex %0d at 0x%08h", data, vertex, distance));
  endtask

  task automatic pulse_clear();
    drive_edge();
    window_clear = 1'b1;
    model_clear();
    drive_edge();
    window_clear = 1'b0;
  endtask

  task automatic clear_tile();
    int waited;
    pulse_clear();
    cycles(4);
    waited = 0;
    while (upd_in_ready != 4'hF) begin
      drive_edge();
      waited++;
      if (waited > CLEAR_ROWS + 40)
        abort("upd_in_ready did not rise after clearing");
    end
    await_idle("after clearing");
  endtask

  // Dump in local vertex order, every distance the lowest update the vertex was sent
  task automatic check_dump(bit random_ready);
    logic [63:0] data;
    logic last;
    ready_random = random_ready;
    drive_edge();
    window_dump = 1'b1;
    drive_edge();
    window_dump = 1'b0;
    for (int position = 0; position < VERTICES; position++) begin
      await_beat(data, last);
      if (data != {1'b1, 18'd0, TILE, 10'(position), received[position]} || last != (position == VERTICES - 1)) begin
        fail($sformatf("dump beat 0x%016h last %0b, expected local vertex %0d at 0x%08h",
                       data, last, position, received[position]));
        break;
      end
    end
    ready_random = 1'b0;
  endtask

  // Every vertex that the tile's own edges reach holds its shortest distance and was fetched at it
  function automatic void check_reference();
    int wrong;
    compute_reference();
    wrong = 0;
    for (int vertex = 0; vertex < VERTICES; vertex++) begin
      if (received[vertex] != reference[vertex] || (reference[vertex] != INFINITY && fetched_low[vertex] != reference[vertex])) begin
        wrong++;
        if (wrong <= 5)
          fail($sformatf("local vertex %0d sent 0x%08h and fetched at 0x%08h, shortest 0x%08h",
                         vertex, received[vertex], fetched_low[vertex], reference[vertex]));
      end
    end
  endfunction

  // Distinct fill values, rising with the row. At equal rows bank 1 is lowest, then banks 0, 3 and 2.
  function automatic logic [31:0] fill_distance(int row, int bank);
    logic [3:0] rank;
    rank = (bank == 1) ? 4'd0 : (bank == 0) ? 4'd1 : (bank == 3) ? 4'd2 : 4'd3;
    return 32'h1000_0000 + {8'd0, 8'(row), 16'd0} + {16'd0, rank, 12'd0} + ((row * 37) & 32'hFFF);
  endfunction

  function automatic logic [31:0] lowest_received(logic [31:0] floor);
    logic [31:0] lowest;
    lowest = INFINITY;
    for (int vertex = 0; vertex < VERTICES; vertex++)
      if (received[vertex] >= floor && received[vertex] < lowest)
        lowest = received[vertex];
    return lowest;
  endfunction

  // A stale flagged minimum in one bank with the bound at 1000. Row 30 is flagged at 5000 and row
  // 200 at 1500, and an update to 300 then queues row 200 and clears its flag. The bank's flagged
  // minimum stays 1500 until a sweep rebuilds it, and once row 200 is fetched the tile's minimum
  // is that stale value.
  task automatic stale_minimum(int bank);
    longint sent_cycle;
    send_update(vertex_id(30, bank), 32'd5000, 1'b0, sent_cycle);
    send_update(vertex_id(200, bank), 32'd1500, 1'b0, sent_cycle);
    await_min(32'd1500, 40, $sformatf("with rows 30 and 200 of bank %0d flagged", bank));
    send_update(vertex_id(200, bank), 32'd300, 1'b0, sent_cycle);
    await_fetch(vertex_id(200, bank), 200);
    await_min(32'd1500, 40, $sformatf("after row 200 of bank %0d was fetched", bank));
  endtask

  // Both resets fall together between clock edges, offset ns after an edge of core_clk or
  // noc_clk, while configuration words stream on the lane, a dump leaves on req_ and every bank
  // is flooded. The reset is held 12 core_clk cycles and released as the synchronizers do,
  // core_rst_n offset ns after a core_clk edge and noc_rst_n after three noc_clk edges more.
  localparam real RESET_OFFSETS [5] = '{0.05, 0.3, 0.55, 0.8, 1.05};
  int config_sent = 0;

  function automatic bit near_clock_edge();
    return $realtime - core_edge_time < 0.01 || core_edge_time + core_period - $realtime < 0.01
           || $realtime - noc_edge_time < 0.01 || noc_edge_time + 1.0 - $realtime < 0.01;
  endfunction

  task automatic reset_between_edges(bit noc_reference, real offset);
    logic [63:0] word;
    int tries;
    await_idle("before a reset between edges");
    for (int index = 0; index < 200; index++) begin
      word = config_word(4'(config_sent), 32'(config_sent), 1'b0);
      config_sent++;
      cfg_expected.push_back(word);
      lane_send(word);
    end
    flood_on = 4'hF;
    drive_edge();
    window_dump = 1'b1;
    drive_edge();
    window_dump = 1'b0;

    // fall once the lane, the requests and the updates all moved at their last edges
    tries = 0;
    do begin
      if (noc_reference)
        @(posedge noc_clk);
      else
        @(posedge core_clk);
      #(offset);
      if (near_clock_edge())
        #0.02;
      tries++;
      if (tries > 200)
        abort("lane, requests and updates did not all move before a reset");
    end while (!(tries > 10 && lane_moved && request_moved && update_moved));
    core_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    $display("reset fell at %0.3f ns, %0.3f ns after core_clk and %0.3f ns after noc_clk rose",
             $realtime, $realtime - core_edge_time, $realtime - noc_edge_time);

    repeat (12) @(posedge core_clk);
    flood_on = 4'h0;
    lane_words.delete();
    #(offset < core_period - 0.02 ? offset : 0.05);
    core_rst_n = 1'b1;
    repeat (3) @(posedge noc_clk);
    #0.05;
    noc_rst_n = 1'b1;
    cycles(4);
    await_idle("after a reset between edges");
    cycles(8);
    beats.delete();
    beat_last.delete();
  endtask

  // Sustained operation, with the graph and window of the engine's workload run: lists of 4 to
  // 20 edges, destinations uniform over all 8,192 vertices, weights of 1 to 1,023 and DELTA 256.
  // Every fetch is answered at once on a lane that carries one word a noc_clk cycle.
  localparam int WARM_CYCLES = 1000;
  localparam int STEADY_CYCLES = 8000;

  task automatic test_workload();
    logic [12:0] source;
    longint sent_cycle;
    longint drain_start;
    int seed;
    int count;
    int waited;
    int relaxed;
    int fetched;
    real steady_start;
    real steady_end;
    real rate;

    step = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
      graph_state = xorshift(graph_state + 64'(seed) * 64'hC2B2_AE3D_27D4_EB4F);
      traffic_state = xorshift(traffic_state + 64'(seed) * 64'h1656_67B1_9E37_79F9);
    end
    clear_tile();
    graph_clear();
    for (int local_vertex = 0; local_vertex < VERTICES; local_vertex++) begin
      count = 4 + int'(graph_pick(17));
      for (int index = 0; index < count; index++)
        add_edge({TILE, 10'(local_vertex)}, 13'(graph_pick(8192)), 32'(1 + graph_pick(1023)));
    end
    source = {TILE, 10'(graph_pick(VERTICES))};
    window_delta = 32'd256;
    $display("workload: %0d edges, source %0d, delta %0d", edge_total, source, window_delta);

    // The stream mux serves other tiles in about one cycle in ten
    answering = 1'b1;
    loopback = 1'b1;
    ready_stall = 10;
    min_in_idle = 1'b0;
    engine_track = 1'b1;
    traffic_on = 1'b1;
    send_update(source, 32'd0, 1'b1, sent_cycle);

    // Warm-up from the first relaxation
    waited = 0;
    while (updates_out == 0) begin
      drive_edge();
      waited++;
      if (waited > WAIT_LIMIT)
        abort("no update on upd_out_ after the seed");
    end
    repeat (WARM_CYCLES) drive_edge();

    // Steady window
    steady_start = $realtime;
    relaxed = updates_out;
    fetched = fetches;
    lane_count = 1'b1;
    repeat (STEADY_CYCLES) drive_edge();
    lane_count = 1'b0;
    steady_end = $realtime;
    relaxed = updates_out - relaxed;
    fetched = fetches - fetched;
    rate = 1000.0 * real'(relaxed) / real'(STEADY_CYCLES);
    $display("workload: %0d relaxations and %0d fetches in %0d core cycles from %0.3f ns to %0.3f ns",
             relaxed, fetched, STEADY_CYCLES, steady_start, steady_end);
    $display("workload: lane %0d noc cycles moving, %0d held, %0d with no word", lane_moving, lane_held, lane_empty);
    if (relaxed < STEADY_CYCLES)
      fail($sformatf("%0.1f relaxations per 1,000 core cycles, below one a cycle", rate));

    // The other tiles run out of work, and the tile finishes its own with the window still moving
    traffic_on = 1'b0;
    drain_start = core_cycle;
    cycles(4);
    min_in_idle = 1'b1;
    await_quiet("after the workload", 40000);
    $display("workload: %0d updates from other tiles, %0d fetches in all, quiet %0d core cycles after the window",
             traffic_sent, fetches, core_cycle - drain_start);
    engine_track = 1'b0;
    window_bound = {1'b1, 32'd0};
    min_in_dist = INFINITY;
    check_reference();
    check_dump(1'b0);
    ready_stall = 0;
    loopback = 1'b0;

    $display("FIGURE steady_start_ns %0.3f", steady_start);
    $display("FIGURE steady_end_ns %0.3f", steady_end);
    $display("FIGURE relax_per_kcycle %0.1f", rate);
  endtask

  task automatic test_ports();
    logic [12:0] source;
    logic [12:0] target;
    logic [12:0] vertex;
    logic [63:0] data;
    logic last;
    logic [31:0] threshold;
    logic [31:0] kept [VERTICES];
    longint pulse_cycle;
    longint sent_cycle;
    int waited;
    int count;

    // Clearing. The tile registers window_clear once, and each bank then writes one row a cycle
    // with upd_in_ready low and the tile not idle.
    step = "clear";
    await_idle("after reset");
    drive_edge();
    window_clear = 1'b1;
    pulse_cycle = core_cycle;
    model_clear();
    drive_edge();
    window_clear = 1'b0;
    while (core_cycle < pulse_cycle + CLEAR_ROWS) begin
      drive_edge();
      if (core_cycle >= pulse_cycle + 3 && upd_in_ready != 4'h0) begin
        fail($sformatf("upd_in_ready 0x%01h %0d cycles after window_clear, while the banks clear",
                       upd_in_ready, core_cycle - pulse_cycle));
        break;
      end
      if (core_cycle >= pulse_cycle + 5 && min_out_idle) begin
        fail($sformatf("min_out_idle high %0d cycles after window_clear, while the banks clear",
                       core_cycle - pulse_cycle));
        break;
      end
    end
    waited = 0;
    while (upd_in_ready != 4'hF) begin
      drive_edge();
      waited++;
      if (waited > 20)
        abort("upd_in_ready did not rise after clearing");
    end
    await_idle("after clearing");
    cycles(8);

    // Seed. The port register holds it in the next cycle, and the idle bit of that cycle passes
    // two register stages and the chain stage to min_out_idle.
    step = "seed";
    source = vertex_id(5, 0);
    target = vertex_id(9, 2);
    send_update(source, 32'd0, 1'b1, sent_cycle);
    while (core_cycle < sent_cycle + 4)
      drive_edge();
    if (min_out_idle)
      fail("min_out_idle high in the fourth cycle after an update on upd_in_");

    // The source is fetched, and its one edge leaves on upd_out_
    expect_request(source, 32'd0);
    expected_updates.push_back({1'b0, target, 32'd7});
    lane_send(edge_word(target, 32'd7, 1'b1));
    waited = 0;
    while (expected_updates.size() != 0) begin
      drive_edge();
      waited++;
      if (waited > WAIT_LIMIT)
        abort("no update on upd_out_");
    end
    drive_edge();
    if (min_out_idle)
      fail("min_out_idle high while the tile holds a fetched list");

    // The update comes back as the crossbar would send it, and its list is empty
    step = "update";
    send_update(target, 32'd7, 1'b0, sent_cycle);
    expect_request(target, 32'd7);
    lane_send(empty_word());
    await_idle("after the last list");
    if (min_out_dist != INFINITY)
      fail($sformatf("min_out_dist 0x%08h with nothing flagged or queued", min_out_dist));

    // The chain stage takes the lower minimum and the AND of the idle bits
    step = "chain";
    min_in_dist = 32'd1234;
    await_min(32'd1234, 4, "from min_in_dist");
    min_in_idle = 1'b0;
    cycles(3);
    if (min_out_idle)
      fail("min_out_idle high with min_in_idle low");
    min_in_idle = 1'b1;
    min_in_dist = INFINITY;
    await_min(INFINITY, 4, "after min_in_dist returned to infinity");
    await_idle("with min_in_idle high again");

    // Dump in local vertex order, with req_tready random. Updates that do not improve the source keep
    // bank 0's slot busy, so its dump rows fall behind those of the other banks and take the
    // slot only when ready drops.
    step = "dump";
    flood_word[0] = {1'b0, source, 32'd100};
    flood_on[0] = 1'b1;
    starve_check[0] = 1'b1;
    check_dump(1'b1);
    flood_on[0] = 1'b0;
    starve_check[0] = 1'b0;
    await_idle("after the dump");

    // Configuration words reach cfg_ in lane order, alone and inside a list
    step = "config";
    cfg_expected.push_back(config_word(4'd0, 32'd16, 1'b0));
    cfg_expected.push_back(config_word(4'd1, 32'h0000_1ABC, 1'b0));
    cfg_expected.push_back(config_word(4'd7, 32'hA5A5_5A5A, 1'b0));
    cfg_expected.push_back(config_word(4'd2, 32'd0, 1'b1));
    foreach (cfg_expected[index])
      lane_send(cfg_expected[index]);
    waited = 0;
    while (cfg_expected.size() != 0) begin
      drive_edge();
      waited++;
      if (waited > 200)
        abort("configuration words did not reach cfg_");
    end
    source = vertex_id(30, 1);
    send_update(source, 32'd40, 1'b1, sent_cycle);
    expect_request(source, 32'd40);
    expected_updates.push_back({1'b0, far_vertex(13), 32'd45});
    expected_updates.push_back({1'b0, far_vertex(18), 32'd46});
    cfg_expected.push_back(config_word(4'd1, 32'h0000_0C33, 1'b1));
    lane_send(edge_word(far_vertex(13), 32'd5, 1'b0));
    lane_send(cfg_expected[0]);
    lane_send(edge_word(far_vertex(18), 32'd6, 1'b1));
    await_quiet("after a list with a configuration word", WAIT_LIMIT);
    if (cfg_expected.size() != 0)
      fail("configuration word inside a list did not reach cfg_");

    // Window. Below the bound an update is queued at once, at or above it the vertex stays
    // flagged, and a seed is queued whatever the bound.
    step = "window";
    clear_tile();
    graph_clear();
    answering = 1'b1;
    window_bound = {1'b0, 32'd1000};
    cycles(4);
    for (int bank = 0; bank < 4; bank++) begin
      send_update(vertex_id(7, bank), 32'd500 + 32'(bank), 1'b0, sent_cycle);
      await_fetch(vertex_id(7, bank), 100);
      send_update(vertex_id(8, bank), 32'd3000 + 32'(bank), 1'b0, sent_cycle);
    end
    cycles(100);
    await_min(32'd3000, 40, "with vertices flagged at 3000 to 3003");
    if (min_out_idle)
      fail("min_out_idle high with flagged vertices");
    for (int bank = 0; bank < 4; bank++)
      if (fetch_count[local_of(vertex_id(8, bank))] != 0)
        fail($sformatf("vertex %0d fetched at or above the bound", vertex_id(8, bank)));
    send_update(vertex_id(9, 3), 32'd5000, 1'b1, sent_cycle);
    await_fetch(vertex_id(9, 3), 100);
    min_in_dist = 32'd2500;
    await_min(32'd2500, 6, "from min_in_dist below the tile's own");
    min_in_dist = INFINITY;
    await_min(32'd3000, 6, "after min_in_dist returned to infinity");
    window_bound = {1'b1, 32'd0};
    await_quiet("after the bound opened", 4000);
    for (int bank = 0; bank < 4; bank++)
      for (int row = 7; row <= 8; row++)
        if (fetch_count[local_of(vertex_id(row, bank))] != 1)
          fail($sformatf("vertex %0d fetched %0d times", vertex_id(row, bank), fetch_count[local_of(vertex_id(row, bank))]));

    // Relaxation of lists with stalls on every stream. Several fetches are in flight with
    // different distances, one list of 600 edges fills the edge buffer behind held updates,
    // and sums at and above 0xFFFF_FFFF saturate.
    step = "relax";
    clear_tile();
    graph_clear();
    loopback = 1'b1;
    source = vertex_id(1, 0);
    for (int index = 0; index < 8; index++)
      add_edge(source, vertex_id(10 + 3 * index, index % 4), 32'd3 + 32'(5 * index));
    add_edge(source, far_vertex(1), 32'd11);
    add_edge(source, far_vertex(2), 32'd12);
    for (int index = 0; index < 8; index++) begin
      vertex = vertex_id(10 + 3 * index, index % 4);
      if (index == 3) begin
        for (int edge_index = 0; edge_index < 600; edge_index++)
          add_edge(vertex, far_vertex(edge_index), 32'(edge_index + 1));
        continue;
      end
      for (int edge_index = 0; edge_index < index + 2; edge_index++)
        add_edge(vertex, far_vertex(100 + 16 * index + edge_index), 32'(100 * index + 7 * edge_index + 1));
      if (index == 1)
        add_edge(vertex, vertex_id(200, 1), 32'hFFFF_FFF7);
      if (index == 2)
        add_edge(vertex, vertex_id(25, 1), 32'd1);
    end
    add_edge(vertex_id(200, 1), far_vertex(900), 32'd1);
    add_edge(vertex_id(200, 1), far_vertex(901), 32'd0);
    add_edge(vertex_id(200, 1), vertex_id(201, 2), 32'd0);
    out_stall = 30;
    hold_every = 50;
    hold_length = 200;
    lane_stall = 10;
    ready_random = 1'b1;
    send_update(source, 32'd0, 1'b1, sent_cycle);
    await_quiet("after relaxing the lists", 20000);
    out_stall = 0;
    hold_every = 0;
    lane_stall = 0;
    ready_random = 1'b0;
    check_reference();
    if (received[local_of(vertex_id(201, 2))] != SATURATED)
      fail("saturated distance did not reach local vertex 201 * 4 + 2");
    check_dump(1'b0);

    // A random graph inside the tile with the engine's window of 64 and stalls on every stream
    step = "run";
    clear_tile();
    graph_clear();
    source = vertex_id(129, 1);
    for (int local_vertex = 0; local_vertex < VERTICES; local_vertex++) begin
      count = (local_vertex == int'(source[9:0])) ? 6 : (graph_pick(100) < 45) ? int'(graph_pick(7)) : 0;
      for (int index = 0; index < count; index++) begin
        if (graph_pick(100) < 85)
          target = {TILE, 10'(graph_pick(VERTICES))};
        else
          target = far_vertex(int'(graph_pick(VERTICES)));
        add_edge({TILE, 10'(local_vertex)}, target, 32'(1 + graph_pick(300)));
      end
    end
    window_delta = 32'd64;
    window_track = 1'b1;
    out_stall = 20;
    lane_stall = 20;
    update_pace = 80;
    ready_random = 1'b1;
    send_update(source, 32'd0, 1'b1, sent_cycle);
    await_quiet("after the random graph", 40000);
    window_track = 1'b0;
    out_stall = 0;
    lane_stall = 0;
    update_pace = 100;
    ready_random = 1'b0;
    window_bound = {1'b1, 32'd0};
    check_reference();
    check_dump(1'b0);
    loopback = 1'b0;

    // A sweep under a stream of updates. The updates to the hub do not improve it, so the sweep
    // rows of bank 3 take only the slots that ready drops for. The sweep queues late, the last
    // row, and leaves early flagged, so once it has ended the minimum must rise to early's
    // distance while the updates go on.
    step = "sweep under updates";
    clear_tile();
    graph_clear();
    window_bound = {1'b0, 32'd0};
    cycles(4);
    source = vertex_id(20, 3);
    send_update(source, 32'd0, 1'b1, sent_cycle);
    await_fetch(source, 100);
    await_quiet("after the hub", 400);
    send_update(vertex_id(255, 3), 32'd500, 1'b0, sent_cycle);
    send_update(vertex_id(10, 3), 32'd5000, 1'b0, sent_cycle);
    await_min(32'd500, 40, "with two vertices flagged");
    flood_word[3] = {1'b0, source, 32'd50};
    flood_on[3] = 1'b1;
    starve_check[3] = 1'b1;
    cycles(20);
    window_bound = {1'b0, 32'd1000};
    await_fetch(vertex_id(255, 3), 6000);
    await_min(32'd5000, 80, "after the sweep ended under updates");
    flood_on[3] = 1'b0;
    starve_check[3] = 1'b0;
    window_bound = {1'b1, 32'd0};
    await_fetch(vertex_id(10, 3), 1000);
    await_quiet("after the second sweep", 1000);

    // A sweep that ends while updates fill every pipeline stage. The updates do not improve row
    // 30, and the bench leaves the slot after each drop of ready free as well, so the sweep takes
    // two rows in every eight cycles (four lost slots, two updates in flight, two free slots). Its
    // last two rows enter back to back with an update in every cycle behind them, and the rebuilt
    // minimum of 5000 must follow the 1,024 cycles of the sweep.
    step = "sweep end under updates";
    clear_tile();
    graph_clear();
    window_bound = {1'b0, 32'd1000};
    cycles(4);
    for (int bank = 0; bank < 4; bank++) begin
      stale_minimum(bank);
      flood_word[bank] = {1'b0, vertex_id(30, bank), 32'd6000};
      flood_on[bank] = 1'b1;
      double_gap[bank] = 1'b1;
      starve_check[bank] = 1'b1;
      cycles(20);
      window_bound = {1'b0, 32'd2000};
      await_min(32'd5000, 1024 + 40, $sformatf("after bank %0d swept with updates behind its last rows", bank));
      flood_on[bank] = 1'b0;
      double_gap[bank] = 1'b0;
      starve_check[bank] = 1'b0;
      window_bound = {1'b1, 32'd0};
      await_quiet("after the bound opened", 1000);
      window_bound = {1'b0, 32'd1000};
      cycles(4);
    end

    // A sweep that gives its slots to waiting write-backs. Every update lowers row 100 again, and
    // each free slot follows an update, so a write-back of that entry waits in every free slot.
    // The input is idle in two cycles of every five, after two updates and after one, so the
    // slots that updates take fall unevenly between the free ones, and they must not count as
    // given up. Each row gives up seven free slots and takes the eighth, so the 256 rows span
    // 2,048 free slots, and the minimum of 5000 follows a few slots later. Banks 0 and 3 cover
    // both inputs, as each sweep takes about 5,100 cycles.
    step = "sweep held by write-backs";
    clear_tile();
    graph_clear();
    window_bound = {1'b0, 32'd1000};
    cycles(4);
    for (int bank = 0; bank < 4; bank += 3) begin
      stale_minimum(bank);
      flood_word[bank] = {1'b0, vertex_id(100, bank), 32'd900_000};
      flood_lowering[bank] = 1'b1;
      flood_on[bank] = 1'b1;
      idle_pattern[bank / 2] = "uu-u-";
      cycles(20);
      window_bound = {1'b0, 32'd2000};
      idle_slots[bank / 2] = 0;
      await_min(32'd5000, 2048 * 5 / 2 + 100, $sformatf("after bank %0d swept behind waiting write-backs", bank));
      if (idle_slots[bank / 2] < 2048 || idle_slots[bank / 2] > 2048 + 16)
        fail($sformatf("bank %0d swept 256 rows in %0d free slots, expected 2,048 and a few for the minimum to pass",
                       bank, idle_slots[bank / 2]));
      flood_on[bank] = 1'b0;
      flood_lowering[bank] = 1'b0;
      idle_pattern[bank / 2] = "";
      window_bound = {1'b1, 32'd0};
      await_quiet("after the bound opened", 2000);
      window_bound = {1'b0, 32'd1000};
      cycles(4);
    end

    // Every vertex flagged twice with distinct values, the second lower, as fast as ready allows.
    // Banks 0 and 2 go first and banks 1 and 3 after them, so each bank has its input to itself.
    // Six rows miss in a row and are then hit while their entries still wait for write-back,
    // which takes every entry of the table.
    step = "fill";
    clear_tile();
    window_bound = {1'b0, 32'd0};
    cycles(4);
    for (int pair = 0; pair < 2; pair++) begin
      for (int group = 0; group < 256; group += 6)
        for (int bank = pair; bank < 4; bank += 2) begin
          for (int row = group; row < group + 6 && row < 256; row++)
            queue_update(vertex_id(row, bank), fill_distance(row, bank) + 32'h0080_0000, 1'b0);
          for (int row = group; row < group + 6 && row < 256; row++)
            queue_update(vertex_id(row, bank), fill_distance(row, bank), 1'b0);
        end
      await_sent(8000);
    end
    cycles(20);
    await_min(lowest_received(32'd0), 40, "after the fill");
    if (min_out_idle)
      fail("min_out_idle high with every vertex flagged");

    // Each bank's flagged minimum reaches min_out_dist
    for (int bank = 3; bank >= 0; bank--) begin
      send_update(vertex_id(100, bank), 32'h0F00_0000 + 32'(bank), 1'b0, sent_cycle);
      await_min(32'h0F00_0000 + 32'(bank), 30, $sformatf("after a lower flag in bank %0d", bank));
    end
    check_dump(1'b1);

    // The bound rises past the lower half of the rows. Requests are held at first, so the next
    // queue fills and the banks overflow, and every vertex below the bound is fetched once when
    // they resume. The minimum then rises to the lowest row left flagged, which lies in bank 1.
    step = "sweep";
    threshold = 32'h1080_0000;
    request_hold = 1'b1;
    window_bound = {1'b0, threshold};
    cycles(600);
    request_hold = 1'b0;
    ready_random = 1'b1;
    count = 0;
    for (int local_vertex = 0; local_vertex < VERTICES; local_vertex++)
      if (received[local_vertex] < threshold)
        count++;
    await_fetches(count, 20000);
    cycles(200);
    for (int local_vertex = 0; local_vertex < VERTICES; local_vertex++)
      if (fetch_count[local_vertex] != (received[local_vertex] < threshold ? 1 : 0)) begin
        fail($sformatf("local vertex %0d at 0x%08h fetched %0d times below bound 0x%08h",
                       local_vertex, received[local_vertex], fetch_count[local_vertex], threshold));
        break;
      end
    await_min(lowest_received(threshold), 1000, "after the sweep");
    window_bound = {1'b1, 32'd0};
    await_quiet("after the bound opened", 30000);
    ready_random = 1'b0;
    for (int local_vertex = 0; local_vertex < VERTICES; local_vertex++)
      if (fetch_count[local_vertex] != 1) begin
        fail($sformatf("local vertex %0d fetched %0d times", local_vertex, fetch_count[local_vertex]));
        break;
      end
    check_dump(1'b1);

    // An edge word with no fetch in flight is dropped and raises the sticky error
    step = "stray";
    error_allowed = 1'b1;
    lane_send(edge_word(far_vertex(3), 32'd9, 1'b1));
    waited = 0;
    while (!cfg_error) begin
      drive_edge();
      waited++;
      if (waited > 100)
        abort("cfg_error did not rise on a stray edge word");
    end
    cycles(50);
    if (!cfg_error)
      fail("cfg_error fell");

    // Reset in the middle of a clear. The banks clear from row 0 up, one row a cycle, and reset
    // keeps the SRAMs, so a dump after it shows infinity in the rows cleared and the old
    // distances above them.
    step = "abort";
    for (int local_vertex = 0; local_vertex < VERTICES; local_vertex++)
      kept[local_vertex] = received[local_vertex];
    drive_edge();
    window_clear = 1'b1;
    drive_edge();
    window_clear = 1'b0;
    cycles(60);
    #0.05;
    core_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    repeat (12) begin
      drive_edge();
      if (req_tvalid || upd_in_ready != 4'h0 || edge_tready)
        fail("req_tvalid, upd_in_ready or edge_tready high in reset");
    end
    core_rst_n = 1'b1;
    repeat (3) @(posedge noc_clk);
    #0.05;
    if (edge_tready)
      fail("edge_tready high before noc_rst_n rose");
    noc_rst_n = 1'b1;
    error_allowed = 1'b0;
    cycles(4);
    await_idle("after the reset");
    drive_edge();
    window_dump = 1'b1;
    drive_edge();
    window_dump = 1'b0;
    for (int position = 0; position < VERTICES; position++) begin
      await_beat(data, last);
      if (data[63:32] != {1'b1, 18'd0, TILE, 10'(position)} || last != (position == VERTICES - 1)
          || (position < 160 && data[31:0] != INFINITY)
          || (position >= 320 && data[31:0] != kept[position])
          || (data[31:0] != INFINITY && data[31:0] != kept[position])) begin
        fail($sformatf("dump beat 0x%016h last %0b after a reset in clearing, local vertex %0d held 0x%08h",
                       data, last, position, kept[position]));
        break;
      end
    end
    await_idle("after the dump");
    clear_tile();

    // Resets that fall between clock edges under traffic. The flooded vertices were fetched at
    // a lower distance first, so the flood starts no fetch.
    step = "reset between edges";
    graph_clear();
    answering = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      send_update(vertex_id(40, bank), 32'd10, 1'b0, sent_cycle);
      flood_word[bank] = {1'b0, vertex_id(40, bank), 32'd500};
    end
    await_quiet("before the resets", 1000);
    answering = 1'b0;
    cfg_lossy = 1'b1;
    foreach (RESET_OFFSETS[index]) begin
      reset_between_edges(1'b0, RESET_OFFSETS[index]);
      reset_between_edges(1'b1, RESET_OFFSETS[index] * 0.9);
    end
    cfg_lossy = 1'b0;
    cfg_expected.delete();
    if (requests.size() != 0)
      fail($sformatf("%0d fetch requests during the resets", requests.size()));
    clear_tile();
  endtask

  // Clocks
  initial begin
    wait (clocks_configured);
    #0.3;
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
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
    #(200_000.0);
    abort("watchdog: 200 us of simulated time");
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    if (core_period < 0.5 || core_period > 100.0)
      core_period = 1.111;
    clocks_configured = 1'b1;

    // Both resets held, then the noc side released after the core side
    repeat (12) @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b1;
    repeat (3) @(posedge noc_clk);
    #0.05;
    noc_rst_n = 1'b1;
    cycles(4);

    case (test_name)
      "ports": test_ports();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(10);
    finish_bench();
  end
endmodule
