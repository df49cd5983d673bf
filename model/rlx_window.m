-- Window, sweep, overflow and termination protocol between two tiles and the top

const
  TILES: 2;
  VERTICES: 4;
  EDGES: 5;

  -- distances two bits wide, the bound one bit wider
  DIST_BITS: 2;
  INF: 3;
  SATURATED: 2;
  BOUND_MAX: 7;
  DELTA_LIMIT: 3;
  MAX_WEIGHT: 2;

  -- two whole passes of a chain of two registers
  PASS_CYCLES: 2;
  IDLE_PASSES: 2;

  SOURCE: 0;

  -- 0 is the design, 1 to 4 select a broken rule for the failing runs
  FAULT: 0;

type
  tile_t: 0..TILES-1;
  local_t: 0..1;
  vertex_t: 0..VERTICES-1;
  edge_t: 0..EDGES-1;
  dist_t: 0..INF;
  bound_t: 0..BOUND_MAX;
  weight_t: 0..MAX_WEIGHT;
  position_t: 0..3;
  count_t: 0..PASS_CYCLES*IDLE_PASSES;
  kind_t: enum { UPDATE, POP };

  -- an update is compared with the bound on acceptance, waits one stage
  -- for the frontier push and writes its flags in the stage after
  op_t: record
    valid: boolean;
    kind: kind_t;
    local: local_t;
    seed: boolean;
    improved: boolean;
    below: boolean;
    new_dist: dist_t;
    compared_bound: bound_t;
  end;

  update_t: record
    valid: boolean;
    vertex: vertex_t;
    dist: dist_t;
    seed: boolean;
  end;

  slot_t: record
    valid: boolean;
    local: local_t;
  end;

  fetch_t: record
    valid: boolean;
    local: local_t;
    dist: dist_t;
    position: position_t;
  end;

  chain_t: record
    min: dist_t;
    idle: boolean;
  end;

  tile_state_t: record
    dist: array[local_t] of dist_t;
    pending: array[local_t] of boolean;
    queued: array[local_t] of boolean;
    current: slot_t;
    next: slot_t;
    current_min: dist_t;
    next_min: dist_t;
    flagged_min: dist_t;
    sweep_min: dist_t;
    overflow: boolean;
    sweep_active: boolean;
    sweep_row: local_t;
    sweep_bound: bound_t;
    swept_bound: bound_t;
    push_stage: op_t;
    write_stage: op_t;
    fetch: fetch_t;
    upd_out: update_t;
  end;

var
  tile: array[tile_t] of tile_state_t;
  crossbar: array[tile_t] of update_t;
  seed: update_t;
  chain: array[tile_t] of chain_t;
  window_bound: bound_t;
  idle_count: count_t;
  done: boolean;

  -- graph and delta, fixed for a run
  delta: 1..DELTA_LIMIT;
  weight: array[edge_t] of weight_t;

function owner(v: vertex_t): tile_t;
begin
  return v / 2;
end;

function local_of(v: vertex_t): local_t;
begin
  return v % 2;
end;

-- edges 0 -> 1, 0 -> 3, 0 -> 2, 2 -> 1 and 3 -> 1, listed in that order
function edge_from(e: edge_t): vertex_t;
begin
  switch e
  case 0, 1, 2: return 0;
  case 3: return 2;
  else return 3;
  end;
end;

function edge_to(e: edge_t): vertex_t;
begin
  switch e
  case 0, 3, 4: return 1;
  case 1: return 3;
  else return 2;
  end;
end;

function degree(v: vertex_t): position_t;
begin
  switch v
  case 0: return 3;
  case 2, 3: return 1;
  else return 0;
  end;
end;

function adjacency(v: vertex_t; k: position_t): edge_t;
begin
  switch v
  case 0: return k;
  case 2: return 3;
  else return 4;
  end;
end;

function saturate(d: dist_t; w: weight_t): dist_t;
begin
  if d + w > SATURATED then
    return SATURATED;
  else
    return d + w;
  end;
end;

function minimum(a: dist_t; b: dist_t): dist_t;
begin
  if a < b then return a; else return b; end;
end;

-- reference distances by relaxation over the fixed edge list
function shortest(v: vertex_t): dist_t;
var d: array[vertex_t] of dist_t;
begin
  for u: vertex_t do
    d[u] := INF;
  end;
  d[SOURCE] := 0;
  for pass := 1 to VERTICES do
    for e: edge_t do
      if d[edge_from(e)] != INF then
        d[edge_to(e)] := minimum(d[edge_to(e)], saturate(d[edge_from(e)], weight[e]));
      end;
    end;
  end;
  return d[v];
end;

function form_bound(m: dist_t): bound_t;
begin
  if FAULT = 1 then
    return (m + delta) % (INF + 1);
  elsif FAULT = 2 then
    if m + delta > SATURATED then
      return SATURATED;
    else
      return m + delta;
    end;
  else
    return m + delta;
  end;
end;

function tile_min(t: tile_t): dist_t;
begin
  return minimum(tile[t].flagged_min, minimum(tile[t].current_min, tile[t].next_min));
end;

function tile_idle(t: tile_t): boolean;
begin
  return !tile[t].push_stage.valid & !tile[t].write_stage.valid &
         !tile[t].current.valid & !tile[t].next.valid &
         !tile[t].fetch.valid & !tile[t].upd_out.valid & !tile[t].sweep_active &
         forall l: local_t do !tile[t].pending[l] end;
end;

function no_work(): boolean;
begin
  return !seed.valid &
         (forall t: tile_t do tile_idle(t) & !crossbar[t].valid end);
end;

procedure clear_op(var op: op_t);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.local;
  undefine op.seed;
  undefine op.improved;
  undefine op.below;
  undefine op.new_dist;
  undefine op.compared_bound;
end;

procedure clear_update(var u: update_t);
begin
  u.valid := false;
  undefine u.vertex;
  undefine u.dist;
  undefine u.seed;
end;

procedure clear_slot(var s: slot_t);
begin
  s.valid := false;
  undefine s.local;
end;

procedure clear_fetch(var f: fetch_t);
begin
  f.valid := false;
  undefine f.local;
  undefine f.dist;
  undefine f.position;
end;

procedure push(var ts: tile_state_t; l: local_t; d: dist_t);
begin
  ts.next.valid := true;
  ts.next.local := l;
  ts.next_min := minimum(ts.next_min, d);
  ts.queued[l] := true;
  ts.pending[l] := false;
end;

-- one core_clk cycle of one tile; accepted is the update taken from the
-- crossbar this cycle, if any
procedure tile_cycle(t: tile_t; accepted: update_t; lane_word: boolean; bound: bound_t);
var
  op: op_t;
  l: local_t;
  room: boolean;
  slot_used: boolean;
  drained: boolean;
  e: edge_t;
begin
  alias ts: tile[t] do

  -- ping-pong swap
  if !ts.current.valid & ts.next.valid then
    ts.current := ts.next;
    ts.current_min := ts.next_min;
    clear_slot(ts.next);
    ts.next_min := INF;
  end;
  room := !ts.next.valid;

  -- flag write and frontier push
  if ts.write_stage.valid then
    op := ts.write_stage;
    l := op.local;
    if op.kind = UPDATE then
      if op.improved then
        if ts.queued[l] then
          if ts.current.valid then
            ts.current_min := minimum(ts.current_min, op.new_dist);
          end;
          if ts.next.valid then
            ts.next_min := minimum(ts.next_min, op.new_dist);
          end;
        elsif (op.seed | op.below) & room then
          push(ts, l, op.new_dist);
          room := false;
        else
          ts.pending[l] := true;
          ts.flagged_min := minimum(ts.flagged_min, op.new_dist);
          if ts.sweep_active then
            ts.sweep_min := minimum(ts.sweep_min, op.new_dist);
          end;
          if op.seed | op.below then
            ts.overflow := true;
          end;
        end;
      end;
    else
      -- pop: current distance out, queued bit cleared
      assert ts.queued[l] "pop of a vertex that is not queued";
      assert !ts.fetch.valid "pop with a fetch in progress";
      ts.queued[l] := false;
      ts.fetch.valid := true;
      ts.fetch.local := l;
      ts.fetch.dist := ts.dist[l];
      ts.fetch.position := 0;
    end;
  end;

  -- sweep start, after every compare against an older bound has written
  drained := (!ts.push_stage.valid | ts.push_stage.kind = POP |
              ts.push_stage.compared_bound = bound) &
             (!ts.write_stage.valid | ts.write_stage.kind = POP |
              ts.write_stage.compared_bound = bound);
  if FAULT = 3 then
    drained := true;
  end;
  if !ts.sweep_active & drained &
     (bound != ts.swept_bound | ts.overflow & room) then
    ts.sweep_active := true;
    ts.sweep_row := 0;
    ts.sweep_bound := bound;
    ts.swept_bound := bound;
    ts.overflow := false;
    ts.sweep_min := INF;
  end;

  -- pipeline advance and the new operation: updates first, then a pop
  ts.write_stage := ts.push_stage;
  clear_op(ts.push_stage);
  slot_used := false;
  if accepted.valid then
    l := local_of(accepted.vertex);
    op.valid := true;
    op.kind := UPDATE;
    op.local := l;
    op.seed := accepted.seed;
    op.improved := accepted.dist < ts.dist[l];
    op.new_dist := minimum(accepted.dist, ts.dist[l]);
    op.below := op.new_dist < bound;
    op.compared_bound := bound;
    ts.dist[l] := op.new_dist;
    ts.push_stage := op;
    slot_used := true;
  elsif ts.current.valid & !ts.fetch.valid &
        !(ts.write_stage.valid & ts.write_stage.kind = POP) then
    op.valid := true;
    op.kind := POP;
    op.local := ts.current.local;
    undefine op.seed;
    undefine op.improved;
    undefine op.below;
    undefine op.new_dist;
    undefine op.compared_bound;
    ts.push_stage := op;
    clear_slot(ts.current);
    ts.current_min := INF;
    slot_used := true;
  end;

  -- sweep step in a cycle free of updates
  if ts.sweep_active & !slot_used then
    l := ts.sweep_row;
    if ts.pending[l] then
      if ts.dist[l] < ts.sweep_bound & room then
        push(ts, l, ts.dist[l]);
        room := false;
      else
        ts.sweep_min := minimum(ts.sweep_min, ts.dist[l]);
        if ts.dist[l] < ts.sweep_bound then
          ts.overflow := true;
        end;
      end;
    end;
    if l = 1 then
      ts.sweep_active := false;
      ts.flagged_min := ts.sweep_min;
      undefine ts.sweep_row;
      undefine ts.sweep_bound;
      undefine ts.sweep_min;
    else
      ts.sweep_row := l + 1;
    end;
  end;

  -- adjacency words from the lane, one update a cycle
  if ts.fetch.valid & lane_word & !ts.upd_out.valid then
    if degree(t * 2 + ts.fetch.local) = 0 then
      clear_fetch(ts.fetch);
    else
      e := adjacency(t * 2 + ts.fetch.local, ts.fetch.position);
      ts.upd_out.valid := true;
      ts.upd_out.vertex := edge_to(e);
      ts.upd_out.dist := saturate(ts.fetch.dist, weight[e]);
      ts.upd_out.seed := false;
      if ts.fetch.position + 1 = degree(t * 2 + ts.fetch.local) then
        clear_fetch(ts.fetch);
      else
        ts.fetch.position := ts.fetch.position + 1;
      end;
    end;
  end;

  end;
end;

-- each tile takes at most one update a cycle from a crossbar input or,
-- in the source tile, the seed; choice 0 is none, TILES is the seed
function takes(choice: 0..TILES; t: tile_t): boolean;
begin
  if choice = TILES then
    return seed.valid & owner(seed.vertex) = t;
  else
    return crossbar[choice].valid & owner(crossbar[choice].vertex) = t;
  end;
end;

procedure take(choice: 0..TILES; var accepted: update_t);
begin
  if choice = TILES then
    accepted := seed;
    clear_update(seed);
  else
    accepted := crossbar[choice];
    clear_update(crossbar[choice]);
  end;
end;

ruleset take0: 0..TILES+1; take1: 0..TILES+1; lane0: boolean; lane1: boolean do
  rule "cycle"
    !done &
    (take0 = 0 | takes(take0 - 1, 0)) &
    (take1 = 0 | takes(take1 - 1, 1)) &
    (take0 = 0 | take0 != take1) &
    (!lane0 | tile[0].fetch.valid) & (!lane1 | tile[1].fetch.valid)
  ==>
  var
    accepted: array[tile_t] of update_t;
    any_accepted: boolean;
    crossbar_empty: boolean;
    old_chain: array[tile_t] of chain_t;
    own_min: array[tile_t] of dist_t;
    own_idle: array[tile_t] of boolean;
    new_bound: bound_t;
    chain_idle: boolean;
  begin
    crossbar_empty := !crossbar[0].valid & !crossbar[1].valid & !seed.valid;
    old_chain := chain;
    for t: tile_t do
      own_min[t] := tile_min(t);
      own_idle[t] := tile_idle(t);
    end;

    -- crossbar delivery
    clear_update(accepted[0]);
    clear_update(accepted[1]);
    if take0 != 0 then
      take(take0 - 1, accepted[0]);
    end;
    if take1 != 0 then
      take(take1 - 1, accepted[1]);
    end;
    any_accepted := take0 != 0 | take1 != 0;

    -- tiles
    tile_cycle(0, accepted[0], lane0, window_bound);
    tile_cycle(1, accepted[1], lane1, window_bound);

    -- tile outputs into the crossbar
    for t: tile_t do
      if tile[t].upd_out.valid & !crossbar[t].valid then
        crossbar[t] := tile[t].upd_out;
        clear_update(tile[t].upd_out);
      end;
    end;

    -- termination: idle chain passes with nothing accepted
    chain_idle := old_chain[TILES-1].idle & crossbar_empty & !any_accepted;
    if chain_idle then
      idle_count := idle_count + 1;
    else
      idle_count := 0;
    end;
    if FAULT != 4 & idle_count = PASS_CYCLES * IDLE_PASSES |
       FAULT = 4 & idle_count = PASS_CYCLES then
      done := true;
      assert no_work() "run declared done with work left";
      for v: vertex_t do
        assert tile[owner(v)].dist[local_of(v)] = shortest(v) "wrong distance at done";
      end;
    end;

    -- minimum and idle chain, west to east
    chain[0].min := own_min[0];
    chain[0].idle := own_idle[0];
    chain[1].min := minimum(own_min[1], old_chain[0].min);
    chain[1].idle := own_idle[1] & old_chain[0].idle;

    -- window advance
    new_bound := form_bound(old_chain[TILES-1].min);
    assert old_chain[TILES-1].min = INF | new_bound > old_chain[TILES-1].min
      "window bound wrapped";
    window_bound := new_bound;
  end;
end;

-- delta at 1 and at its limit
ruleset delta_at_limit: boolean; w0: weight_t; w1: weight_t; w2: weight_t; w3: weight_t;
        w4: weight_t do
  startstate "run start"
    for t: tile_t do
      for l: local_t do
        tile[t].dist[l] := INF;
        tile[t].pending[l] := false;
        tile[t].queued[l] := false;
      end;
      clear_slot(tile[t].current);
      clear_slot(tile[t].next);
      tile[t].current_min := INF;
      tile[t].next_min := INF;
      tile[t].flagged_min := INF;
      tile[t].overflow := false;
      tile[t].sweep_active := false;
      undefine tile[t].sweep_row;
      undefine tile[t].sweep_bound;
      undefine tile[t].sweep_min;
      tile[t].swept_bound := (delta_at_limit ? INF + DELTA_LIMIT : INF + 1);
      clear_op(tile[t].push_stage);
      clear_op(tile[t].write_stage);
      clear_fetch(tile[t].fetch);
      clear_update(tile[t].upd_out);
      clear_update(crossbar[t]);
      chain[t].min := INF;
      chain[t].idle := true;
    end;
    seed.valid := true;
    seed.vertex := SOURCE;
    seed.dist := 0;
    seed.seed := true;
    window_bound := (delta_at_limit ? INF + DELTA_LIMIT : INF + 1);
    idle_count := 0;
    done := false;
    delta := (delta_at_limit ? DELTA_LIMIT : 1);
    weight[0] := w0;
    weight[1] := w1;
    weight[2] := w2;
    weight[3] := w3;
    weight[4] := w4;
  end;
end;

invariant "never queued and flagged"
  forall t: tile_t do
    forall l: local_t do
      !(tile[t].queued[l] & tile[t].pending[l])
    end
  end;

-- an update in flight lowers the flagged minimum when it writes its flag
invariant "flagged minimum never above a flagged vertex"
  forall t: tile_t do
    forall l: local_t do
      tile[t].pending[l] &
      !(tile[t].push_stage.valid & tile[t].push_stage.local = l) &
      !(tile[t].write_stage.valid & tile[t].write_stage.local = l)
        -> tile[t].flagged_min <= tile[t].dist[l]
    end
  end;

liveness "run ends" done;

liveness "flagged vertices are admitted"
  forall t: tile_t do
    forall l: local_t do
      !tile[t].pending[l]
    end
  end;
