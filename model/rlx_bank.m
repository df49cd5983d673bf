-- Bank pipeline of rlx_bank with its pending-update table, cycle by cycle

const
  ROWS: 2;
  DEPTH: 3;
  INF: 2;
  LOW_BOUND: 1;
  HIGH_BOUND: 2;
  SWEEP_WAIT_LIMIT: 7;

  -- 0 is the design, 1 to 4 select a broken rule for the failing runs
  FAULT: 0;

type
  row_t: 0..ROWS-1;
  dist_t: 0..INF;
  bound_t: LOW_BOUND..HIGH_BOUND;
  entry_t: 0..DEPTH-1;
  count_t: 0..DEPTH+4;
  wait_t: 0..3;
  sweep_wait_t: 0..SWEEP_WAIT_LIMIT+1;
  kind_t: enum { UPDATE, POP, SWEEP };

  word_t: record
    dist: dist_t;
    pending: boolean;
    queued: boolean;
  end;

  -- stage 0 port register, 1 lookup and read, 2 read data, 3 merge and decision
  op_t: record
    valid: boolean;
    kind: kind_t;
    row: row_t;
    candidate: dist_t;
    entry: entry_t;
    hit: boolean;
    read_data: word_t;
  end;

  table_entry_t: record
    valid: boolean;
    row: row_t;
    data_valid: boolean;
    data: word_t;
    write_waiting: boolean;
    push_waiting: boolean;
    users: count_t;
  end;

  offer_t: record
    valid: boolean;
    entry: entry_t;
  end;

  link_t: record
    valid: boolean;
    row: row_t;
    candidate: dist_t;
  end;

  pop_wait_t: record
    valid: boolean;
    row: row_t;
  end;

var
  bank: array[row_t] of word_t;
  table: array[entry_t] of table_entry_t;
  pipe: array[0..3] of op_t;
  upd_ready: boolean;
  upd_ready_before: boolean;
  slot_wait: wait_t;
  sweep_wait: sweep_wait_t;
  offer: offer_t;
  flagged: array[row_t] of boolean;
  upd_link: link_t;
  pop_wait: pop_wait_t;
  in_queue: array[row_t] of boolean;
  window_bound: bound_t;
  overflow: boolean;
  sweep_active: boolean;
  sweep_row: row_t;
  swept_bound: bound_t;

  -- reference state, changed in pipeline order
  ref_dist: array[row_t] of dist_t;
  ref_pending: array[row_t] of boolean;
  ref_queued: array[row_t] of boolean;

procedure clear_op(var op: op_t);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.row;
  undefine op.candidate;
  undefine op.entry;
  undefine op.hit;
  undefine op.read_data;
end;

procedure clear_entry(var e: table_entry_t);
begin
  e.valid := false;
  undefine e.row;
  undefine e.data_valid;
  undefine e.data;
  undefine e.write_waiting;
  undefine e.push_waiting;
  e.users := 0;
end;

function valid_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if table[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function row_push_waits(r: row_t): boolean;
begin
  return exists e: entry_t do table[e].valid & table[e].push_waiting & table[e].row = r end;
end;

function row_has_entry(r: row_t): boolean;
begin
  return exists e: entry_t do table[e].valid & table[e].row = r end;
end;

-- an entry is freed when no operation uses it and its write and push are
-- done; the lookup of the same cycle counts as a use
procedure free_unused_entries(lookup_hit: boolean; lookup_entry: entry_t);
var users: count_t;
begin
  for e: entry_t do
    users := table[e].users;
    if FAULT = 1 & lookup_hit & lookup_entry = e then
      users := users - 1;
    end;
    if table[e].valid & users = 0 & !table[e].write_waiting & !table[e].push_waiting then
      clear_entry(table[e]);
    end;
  end;
end;

-- room is read only by a frontier decision and by the sweep start
function room_matters(): boolean;
begin
  return pipe[3].valid & pipe[3].kind != POP | overflow;
end;

procedure push(r: row_t);
begin
  assert !in_queue[r] "vertex pushed twice";
  in_queue[r] := true;
end;

procedure cycle(send: boolean; send_row: row_t; send_dist: dist_t;
                room: boolean; push_ready: boolean; pop_request: boolean;
                pop_row: row_t; move_bound: boolean);
var
  snapshot: array[entry_t] of table_entry_t;
  entries_before: count_t;
  read_cycle: boolean;
  retire: boolean;
  retire_entry: entry_t;
  op: op_t;
  e: entry_t;
  found: boolean;
  base: word_t;
  below: boolean;
  improved: boolean;
  reserved: count_t;
  lookup_was_valid: boolean;
  waiting: boolean;
  drop_ready: boolean;
  next_link: link_t;
  offer_free: boolean;
  dirty_before: count_t;
  pushes_before: count_t;
  write_wait: boolean;
  push_wait: boolean;
  sweep_go: boolean;
  slot_free: boolean;
begin
  dirty_before := 0;
  pushes_before := 0;
  for i: entry_t do
    snapshot[i] := table[i];
    if table[i].valid & table[i].write_waiting then
      dirty_before := dirty_before + 1;
    end;
    if table[i].valid & table[i].push_waiting then
      pushes_before := pushes_before + 1;
    end;
  end;
  entries_before := valid_entries();
  lookup_was_valid := pipe[1].valid;

  -- queue write of the offered push, then the next offer from the pushes
  -- waiting at the start of the cycle
  offer_free := !offer.valid;
  if offer.valid & push_ready then
    push(table[offer.entry].row);
    table[offer.entry].push_waiting := false;
    offer.valid := false;
    undefine offer.entry;
    offer_free := true;
  end;
  if offer_free then
    found := false;
    for i: entry_t do
      if !found & snapshot[i].valid & snapshot[i].push_waiting & table[i].push_waiting then
        found := true;
        offer.valid := true;
        offer.entry := i;
      end;
    end;
  end;

  -- stage 1: table lookup, allocation and bank read on a miss
  if pipe[1].valid then
    found := false;
    for i: entry_t do
      if !found & table[i].valid & table[i].row = pipe[1].row then
        found := true;
        e := i;
      end;
    end;
    if found then
      pipe[1].hit := true;
    else
      for i: entry_t do
        if !found & !table[i].valid then
          found := true;
          e := i;
        end;
      end;
      assert found "update dropped on a full table";
      pipe[1].hit := false;
      pipe[1].read_data := bank[pipe[1].row];
      table[e].valid := true;
      table[e].row := pipe[1].row;
      table[e].data_valid := false;
      table[e].write_waiting := false;
      table[e].push_waiting := false;
      table[e].users := 0;
    end;
    pipe[1].entry := e;
    table[e].users := table[e].users + 1;
  end;
  read_cycle := pipe[1].valid & !pipe[1].hit;

  -- write-back in a cycle without a read
  retire := false;
  if !read_cycle then
    for i: entry_t do
      if !retire & snapshot[i].valid & snapshot[i].write_waiting then
        retire := true;
        retire_entry := i;
      end;
    end;
  end;
  if retire then
    bank[snapshot[retire_entry].row] := snapshot[retire_entry].data;
    if FAULT != 2 then
      table[retire_entry].write_waiting := false;
    end;
  end;

  -- stage 3: merge, commit and frontier decision
  if pipe[3].valid then
    op := pipe[3];
    e := op.entry;
    assert table[e].valid & table[e].row = op.row "merge without its entry";
    if op.hit then
      assert table[e].data_valid "hit on an entry without data";
      base := table[e].data;
    else
      assert !table[e].data_valid "miss on an entry that already has data";
      base := op.read_data;
      table[e].data := base;
      table[e].data_valid := true;
    end;
    assert base.dist = ref_dist[op.row] "stale distance at merge";
    switch op.kind
    case UPDATE:
      improved := op.candidate < base.dist;
      if improved then
        table[e].data.dist := op.candidate;
        table[e].write_waiting := true;
        ref_dist[op.row] := op.candidate;
        if !base.queued then
          below := op.candidate < window_bound;
          if below & room then
            table[e].push_waiting := true;
            table[e].data.queued := true;
            table[e].data.pending := false;
          else
            table[e].data.pending := true;
            if below then
              overflow := true;
            end;
          end;
        end;
      end;
    case POP:
      assert base.queued "pop of a vertex that is not queued";
      table[e].data.queued := false;
      table[e].write_waiting := true;
    case SWEEP:
      if base.pending & base.dist < window_bound then
        if room then
          table[e].push_waiting := true;
          table[e].data.queued := true;
          table[e].data.pending := false;
          table[e].write_waiting := true;
        else
          overflow := true;
        end;
      end;
    end;
    flagged[op.row] := table[e].data.pending;
    ref_pending[op.row] := table[e].data.pending;
    ref_queued[op.row] := table[e].data.queued;
    table[e].users := table[e].users - 1;
  end;

  if FAULT = 2 & retire then
    table[retire_entry].write_waiting := false;
  end;

  if pipe[1].valid then
    free_unused_entries(pipe[1].hit, pipe[1].entry);
  else
    free_unused_entries(false, 0);
  end;

  -- frontier pop request
  if pop_request & !pop_wait.valid & in_queue[pop_row] then
    in_queue[pop_row] := false;
    pop_wait.valid := true;
    pop_wait.row := pop_row;
  end;

  -- sweep start, and restart on a new bound
  if (window_bound != swept_bound | !sweep_active & overflow & room) &
     (exists r: row_t do flagged[r] end) then
    sweep_active := true;
    sweep_row := 0;
    swept_bound := window_bound;
    overflow := false;
  end;

  -- window bound input
  if move_bound then
    if window_bound = LOW_BOUND then
      window_bound := HIGH_BOUND;
    else
      window_bound := LOW_BOUND;
    end;
  end;

  -- shift
  pipe[3] := pipe[2];
  pipe[2] := pipe[1];
  clear_op(pipe[1]);

  -- the engine presents an update only after ready
  next_link.valid := upd_ready & send;
  if next_link.valid then
    next_link.row := send_row;
    next_link.candidate := send_dist;
  else
    undefine next_link.row;
    undefine next_link.candidate;
  end;

  -- Lookup slot: updates first, then a pop, then a sweep row. A pop or
  -- sweep row takes an entry only beyond those held for granted updates.
  -- The sweep waits are read from the table at the start of the cycle. A
  -- sweep row waits while two entries wait for their write, or one does and
  -- the lookup is busy, and while two or more pushes are outstanding. It
  -- goes anyway after SWEEP_WAIT_LIMIT free slots given up.
  reserved := entries_before + (lookup_was_valid ? 1 : 0) +
              (upd_ready ? 1 : 0) + (upd_ready_before ? 1 : 0);
  waiting := pop_wait.valid | sweep_active;
  slot_free := !pipe[0].valid & reserved + 1 <= DEPTH;
  write_wait := dirty_before >= 2 | dirty_before = 1 & lookup_was_valid;
  push_wait := pushes_before >= 2;
  sweep_go := sweep_active &
              (!write_wait & !push_wait | FAULT != 4 & sweep_wait = SWEEP_WAIT_LIMIT);

  -- Two outstanding pushes leave a free slot only in a table of three
  -- entries or more, so smaller tables skip both covers.
  cover "push wait alone holds a sweep row"
    DEPTH < 3 | slot_free & sweep_active & !sweep_go & push_wait & !write_wait;
  cover "held sweep row goes at the wait limit"
    DEPTH < 3 | slot_free & sweep_go & (write_wait | push_wait);
  if slot_free & sweep_active & !sweep_go & sweep_wait <= SWEEP_WAIT_LIMIT then
    sweep_wait := sweep_wait + 1;
  end;
  if pipe[0].valid then
    pipe[1] := pipe[0];
    if waiting & slot_wait < 3 then
      slot_wait := slot_wait + 1;
    end;
  elsif reserved + 1 <= DEPTH & pop_wait.valid then
    pipe[1].valid := true;
    pipe[1].kind := POP;
    pipe[1].row := pop_wait.row;
    pop_wait.valid := false;
    undefine pop_wait.row;
    slot_wait := 0;
  elsif reserved + 1 <= DEPTH & sweep_go then
    pipe[1].valid := true;
    pipe[1].kind := SWEEP;
    pipe[1].row := sweep_row;
    if sweep_row = ROWS - 1 then
      sweep_active := false;
      undefine sweep_row;
    else
      sweep_row := sweep_row + 1;
    end;
    slot_wait := 0;
    sweep_wait := 0;
  end;

  -- port register
  clear_op(pipe[0]);
  if upd_link.valid then
    pipe[0].valid := true;
    pipe[0].kind := UPDATE;
    pipe[0].row := upd_link.row;
    pipe[0].candidate := upd_link.candidate;
  end;

  -- registered ready counts the valid entries, the lookup, the operation
  -- entering it and the last two cycles of ready; a pop or sweep row that
  -- has waited three cycles behind updates drops it for one cycle
  drop_ready := slot_wait = 3;
  if drop_ready then
    slot_wait := 0;
  end;
  if FAULT = 3 then
    reserved := entries_before + (lookup_was_valid ? 1 : 0);
  end;
  upd_ready_before := upd_ready;
  upd_ready := reserved + (pipe[1].valid ? 1 : 0) + 1 <= DEPTH & !drop_ready;
  if !pop_wait.valid & !sweep_active then
    slot_wait := 0;
  end;
  upd_link := next_link;
end;

startstate "reset"
begin
  for r: row_t do
    bank[r].dist := INF;
    bank[r].pending := false;
    bank[r].queued := false;
    ref_dist[r] := INF;
    ref_pending[r] := false;
    ref_queued[r] := false;
    in_queue[r] := false;
    flagged[r] := false;
  end;
  for e: entry_t do
    clear_entry(table[e]);
  end;
  for s: 0..3 do
    clear_op(pipe[s]);
  end;
  upd_ready := false;
  upd_ready_before := false;
  slot_wait := 0;
  sweep_wait := 0;
  offer.valid := false;
  undefine offer.entry;
  upd_link.valid := false;
  undefine upd_link.row;
  undefine upd_link.candidate;
  pop_wait.valid := false;
  undefine pop_wait.row;
  window_bound := LOW_BOUND;
  swept_bound := LOW_BOUND;
  overflow := false;
  sweep_active := false;
  undefine sweep_row;
end;

-- One rule is one core_clk cycle. The engine, the queue room, the queue
-- write of the offered push, the frontier pop and the bound input choose
-- freely. A free queue write lets the other banks' pushes hold the offer
-- for any number of cycles.
ruleset send: boolean; send_row: row_t; send_dist: 0..INF-1; room: boolean;
        push_ready: boolean; pop_request: boolean; pop_row: row_t;
        move_bound: boolean do
  rule "cycle"
    (send & upd_ready | !send & send_row = 0 & send_dist = 0) &
    (pop_request & !pop_wait.valid & in_queue[pop_row] | !pop_request & pop_row = 0) &
    (!room | room_matters()) &
    (!push_ready | offer.valid)
  ==>
  begin
    cycle(send, send_row, send_dist, room, push_ready, pop_request, pop_row, move_bound);
  end;
end;

-- data
invariant "table entry holds the current value"
  forall e: entry_t do
    table[e].valid & table[e].data_valid ->
      table[e].data.dist = ref_dist[table[e].row] &
      table[e].data.pending = ref_pending[table[e].row] &
      table[e].data.queued = ref_queued[table[e].row]
  end;

invariant "bank holds the current value when no entry"
  forall r: row_t do
    !row_has_entry(r) ->
      bank[r].dist = ref_dist[r] &
      bank[r].pending = ref_pending[r] &
      bank[r].queued = ref_queued[r]
  end;

invariant "one entry per row"
  forall e: entry_t do
    forall f: entry_t do
      e != f & table[e].valid & table[f].valid -> table[e].row != table[f].row
    end
  end;

invariant "operations in flight hold their entry"
  forall s: 2..3 do
    pipe[s].valid -> table[pipe[s].entry].valid & table[pipe[s].entry].row = pipe[s].row
  end;

invariant "entry users match the pipeline"
  forall e: entry_t do
    table[e].valid ->
      table[e].users = (pipe[2].valid & pipe[2].entry = e ? 1 : 0) +
                       (pipe[3].valid & pipe[3].entry = e ? 1 : 0)
  end;

-- order
invariant "queued bit matches the frontier queue"
  forall r: row_t do
    ref_queued[r] =
      (in_queue[r] |
       row_push_waits(r) |
       pop_wait.valid & pop_wait.row = r |
       exists s: 1..3 do pipe[s].valid & pipe[s].kind = POP & pipe[s].row = r end)
  end;

invariant "never queued and flagged"
  forall r: row_t do
    !(ref_queued[r] & ref_pending[r])
  end;

invariant "offer holds a waiting push"
  offer.valid -> table[offer.entry].valid & table[offer.entry].push_waiting;

-- A sweep row gives up a free slot to a waiting write-back or push at most
-- SWEEP_WAIT_LIMIT times. Slots taken by pops are not counted, because the
-- model serves a pop ahead of a sweep row.
invariant "sweep row gives up at most the wait limit of slots"
  sweep_wait <= SWEEP_WAIT_LIMIT;

-- no deadlock, and the table and pops always drain
liveness "pipeline and table drain"
  !upd_link.valid & !pop_wait.valid &
  (forall s: 0..3 do !pipe[s].valid end) &
  (forall e: entry_t do !table[e].valid end);

-- a row flagged for lack of queue room is admitted by a sweep
liveness "flagged rows below the bound are admitted"
  forall r: row_t do
    !(ref_pending[r] & ref_dist[r] < window_bound)
  end;
