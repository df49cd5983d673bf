Model checking
==============

Two parts of Titawin-RLX keep protocol state that a pipeline reads and writes
later: the bank with its pending-update table, and the window, sweep and
termination protocol between the tiles and the top. Both are checked with
Murphi models in ``model/``, using rumur, at the smallest size at which
requests collide. ``model/rlx_bank.m`` follows one bank cycle by cycle.
``model/rlx_window.m`` follows two tiles and the top, with the bank path
reduced to its three protocol steps.

Running the models
------------------

The target ``model`` in ``mk/model.mk`` generates each verifier with
``rumur --threads 2``, compiles it with ``gcc -std=c11 -O2 -mcx16`` and runs
it under a 2,400 s limit in ``build/model/``. It is not part of CI. A run
passes only when the verifier exits cleanly and prints ``No error found``. A
time-out, a crash, a missing summary or a cover that is never hit fails it.
The same target also runs each broken variant in the table of failing runs
below, and requires each one to fail with its own message.

Idle fields (an empty pipeline stage, a free table entry, an empty queue
slot) are set undefined, so that states that differ only in dead data count
once.

The figures below come from one run of ``make -f mk/model.mk -k model`` (the
same target as ``make model``) with rumur v2025.02.02 on two threads. The
whole target took 19 min 47 s. Most of the ``rlx_bank`` time goes to the
liveness proof after the 6.5 million states are found.

==================== =============================== ========= ========== ======
run                  size                            states    rules      time
==================== =============================== ========= ========== ======
``rlx_bank``         2 rows, table depth 3           6,530,815 50,815,310 862 s
``rlx_bank_depth1``  2 rows, table depth 1           25,294    108,176    2 s
``rlx_window``       2 tiles of 2 vertices, 5 edges  1,189,421 2,719,401  62 s
==================== =============================== ========= ========== ======

Bank pipeline model
-------------------

The model holds one bank: its array of words (distance, pending flag,
queued flag), the pending-update table, the four pipeline stages of the
Titawin-RLX specification (Bank pipeline), the registered ready with its two
cycles of history, the update presented at the tile port, the push offer,
the frontier queue and the sweep. Each rule firing is one ``core_clk``
cycle. In each cycle the engine may present an update (any row, any
candidate) if ready allowed it. The frontier may pop a queued row, the queue
may or may not have room, the queue write may or may not take the offered
push, and the window bound may move. Everything else is fixed by the rules
of the specification and the decisions below.

===== =========================================================================
cycle stage
===== =========================================================================
0     port register
1     lookup. A hit holds the row's entry. A miss allocates an entry and
      reads the bank
2     the read word is registered
3     merge. The new distance is taken from the read word or the entry,
      written into the entry (commit), and the frontier decision, the pop
      and the sweep action are made
===== =========================================================================

A pop and a sweep row are operations in the same pipeline. They take the
lookup stage only in a cycle in which no update leaves the port register.
A write waits in its table entry and goes to the bank in a cycle in which
the lookup does not read. A push also waits in its entry. The bank offers
one waiting push at a time, taken in entry order from the pushes that were
waiting at the start of the cycle, and the queue write takes the offer in
any cycle the model chooses. The other three banks and their share of the
queue write are not modelled, but they can only delay a push, and a free
choice covers every delay. An entry is freed once its write and its push
are both done.

A sweep row waits while a write-back waits or while two or more pushes are
outstanding, both read from the table at the start of the cycle, as in
``rlx_bank``. A write-back counts as waiting when two or more entries are
dirty, or when one is dirty and the lookup stage holds an operation. After
seven free slots given up, the sweep row goes anyway. A pop or sweep row
that has waited three cycles behind updates drops ready for one cycle.

The model uses two rows, distances 0, 1 and infinity (2), and window bounds 1
and 2. The table has depth 3, one entry more than there are rows. With two
entries holding pushes, the reserve for the two cycles of ready history
still leaves a slot free in some cycles, and only then can the push wait
hold a sweep row. At depth 2 two outstanding pushes fill the table, no
sweep row could enter anyway, and the escape after seven slots is never
used, so a copy without the escape breaks no invariant there. The second
run (``rlx_bank_depth1``) uses a table of depth 1 to check back-pressure.
Three rows are not part of the target. A run with three rows and depth 2,
before pushes waited in the table, was stopped by a 400 s limit after 8.0
million states with its queue of unexplored states still growing.

The checks are:

- Data. At the merge, the base distance of every operation equals a
  reference distance that is lowered in pipeline order by each committed
  candidate. A table entry with data always holds the reference word of its
  row, and the bank holds it for every row without an entry.
- Order. The queued flag of a row is set exactly when the row is in the
  frontier queue, its push waits in the table, or its pop is still on its
  way to the merge. A row is never pushed twice and is never both queued
  and pending. A pop returns the reference distance. The offer always names
  a valid entry with a waiting push.
- No lost update. An update never reaches the lookup without a free or
  matching entry (``update dropped on a full table``), and every operation
  after the lookup holds a valid entry of its own row.
- No deadlock. Deadlock detection is on. From every state, a state can be
  reached in which the pipeline, the table and the pop request are empty,
  and one in which no flagged row lies below the bound.
- Sweep progress. A sweep row gives up at most seven free slots in a row.
  Two covers must be hit: a free slot in which the push wait alone holds a
  sweep row, and one in which a held sweep row goes at the limit (117,160
  and 52,040 hits in the recorded run). The covers apply from depth 3, so
  ``rlx_bank_depth1`` passes them trivially. Pops are served ahead of sweep
  rows in the model, so a stream of pops can hold a sweep row that is free
  to go, and those slots are not counted.
- Commit bound. No stage after the port register ever stalls. Pops and
  sweep rows only take a free lookup slot, and a full queue flags the vertex
  instead of holding it. Every update therefore commits and reaches its
  frontier decision in cycle 3, four cycles inside the 7-cycle bound. The
  queue write after the decision is modelled with any delay, so the bound
  on the push itself is checked only by the assertion in the tile.

The model leaves out the other three banks and the second update input,
the seed flag, clearing and the dump, the push arbitration between banks
(queue room and the queue write are free inputs), the turns between pops
and sweep rows, bounds other than two values, tables deeper than 3, and
full 32-bit distances.

Window and termination model
----------------------------

The model holds two tiles in one row chain and the top. Each tile owns two
vertices in one bank, with a depth-1 current queue and a depth-1 next queue.
An update is compared with the window bound when the bank accepts it (the
distance is committed there). It then waits one stage for the frontier push
and writes its flag, or pushes, in the stage after that. A pop takes the
same path and hands the vertex and its current distance to the tile's fetch
engine. The specification's bank compares and writes the flag in the same
merge cycle. The model keeps a gap between the two on purpose, so that it
also covers a bank in which a sweep could read a row ahead of a pending flag
write. The bank model checks the specification's ordering itself.

The fetch engine turns the adjacency list into one update per cycle
whenever the lane delivers a word. The crossbar holds one update per tile
output. The chain registers each tile's minimum and idle bit, and the top
registers the bound and counts idle cycles.

Distances are two bits wide. The value 3 is infinity, a sum saturates at 2,
and the bound is formed and compared in three bits, the same carry as the
33-bit bound of the interface specification (Titawin-RLX interface, Numbers
and names). Delta is 1 or 3, the limit of its width. The graph is fixed:
vertex 0 (the source, tile 0) has the list 1, 3, 2, and vertices 2 and 3
(tile 1) each have one edge to vertex 1. Every run starts with one of the
243 weightings (each weight 0, 1 or 2) and one of the two deltas. A weight
of 2 after a distance of 1 or 2 saturates.

The checks are:

- When the top declares the run done, no work is left anywhere and every
  distance equals the shortest distance of the run's graph (design review,
  R2).
- From every state, a state in which the run is done can be reached, and
  so can a state with no flagged vertex (design review, R3). Rumur checks
  this form of liveness: it shows that no state exists from which the run
  can no longer end.
- The bound is always above the engine minimum it was formed from (design
  review, R4).
- No vertex is both queued and flagged. A tile's flagged minimum is never
  above a flagged vertex, except while an update of that vertex is between
  its compare and its flag write.

The model leaves out more than two tiles, both row chains, banks other than
one per tile, a second update per cycle into a tile, the 8-entry crossbar
buffers, the request stream and the lanes (one word per cycle or a stall),
clearing, the dump, reset, and other graphs.

Decisions taken while modelling
-------------------------------

The specification leaves the following rules open, or states them only in
part. They were settled in the models and belong in the specification.

Bank pipeline:

1. A pop or sweep row takes the lookup stage only if one more entry is free
   beyond the valid entries, the operation in the lookup, and the two cycles
   of ready history. Otherwise an update already granted could find the
   table full.
2. An entry is freed when no operation in the lookup, read or merge stage
   holds it, its write has retired, its push has been written to the queue,
   and the lookup of the same cycle does not match it.
3. A write-back clears the waiting flag of its entry, but a merge that writes
   the same entry in that cycle sets it again. The set wins.
4. The merge reads the queued and pending flags from the same word as the
   distance, so the decision of an update sees the flags written by the
   merge one cycle earlier.
5. A frontier decision that finds no queue room flags the vertex and sets
   the overflow bit. It never stalls the pipeline.
6. Sweep rows act in the merge with the bound of that cycle, after every
   earlier update. In this pipeline that ordering meets the sweep drain
   rule (decision 7 below) without extra logic.

Window protocol:

7. A sweep starts only when no update in the bank pipeline has been
   compared with a bound other than the current one (pops do not count).
   This applies to every sweep start, including one started by the overflow
   bit.
8. A sweep reads a row only in a cycle in which no update or pop enters the
   bank, and a flag written in that cycle is seen by the sweep.
9. A sweep builds the new flagged minimum in a second register, lowered by
   every row it leaves flagged and by every flag written while it runs, and
   replaces the tile's flagged minimum when it ends. The tile minimum
   therefore never reads too high during a sweep. Clearing the flagged
   minimum at the sweep start instead also passes the model (1,199,497
   states, 83 s, a patched copy run by hand with the same flags). However,
   it moves the bound up during every sweep, and at this size those extra
   sweeps hide a missing drain rule. With that rule, the variant without the
   drain also passes (1,181,652 states, 84 s).
10. A popped vertex leaves its queue minimum when it is popped, and it counts
    in no minimum while its list is fetched.
11. The top declares the run done after two passes of the row chain (two
    cycles each for a chain of two registers, so four cycles), each cycle
    reading every tile idle, with the crossbar and seed register empty and
    no update accepted. The count restarts at any other cycle.
12. The next queue becomes the current queue in the first cycle in which the
    current queue is empty.

Failing runs
------------

Each broken rule is selected by the constant ``FAULT`` (or ``DEPTH``) in a
copy of the model under ``build/model/``. The target checks that each variant
fails with the message shown.

======================= ============================================== ================================================== ========= ======
variant                 broken rule                                    message                                            states    time
======================= ============================================== ================================================== ========= ======
rlx_bank_fault1         entry freed despite a lookup hit in that cycle operations in flight hold their entry              1,569     0 s
rlx_bank_fault2         write-back clears a same-cycle merge's flag    bank holds the current value when no entry         2,739     0 s
rlx_bank_depth1_fault3  ready ignores updates already granted          update dropped on a full table                     73        0 s
rlx_bank_fault4         held sweep row never goes at the wait limit    sweep row gives up at most the wait limit of slots 3,674,989 151 s
rlx_window_fault1       bound formed in the distance width             window bound wrapped                               62,338    1 s
rlx_window_fault2       bound saturated like a distance                window bound wrapped                               53,551    1 s
rlx_window_fault3       sweep starts without the drain                 liveness property "run ends" violated              1,193,436 60 s
rlx_window_fault4       done after one chain pass                      run declared done with work left                   1,405     0 s
======================= ============================================== ================================================== ========= ======

The two threads search in parallel and stop at the first error, so the
state count and the trace of a failing run can differ from one run to the
next. The counterexamples of the recorded run were as follows.

``rlx_bank_fault1``
  An operation leaves the merge as the last user of its row's entry, with
  no write waiting, in the cycle in which the next operation on the same
  row matches the entry in the lookup. The entry is freed under the second
  operation. In the recorded run, an update of row 0 leaves the merge while
  a sweep row for row 0 is in the lookup.

``rlx_bank_fault2``
  Two updates of row 1 follow each other, with candidates 1 and 0. The
  second merges in the cycle in which the entry's
  write retires with the first update's word. The write-back clears the
  waiting flag, the entry is freed, and the bank keeps distance 1.

``rlx_bank_depth1_fault3``
  Ready stays high while updates are already granted. Updates of two
  different rows follow each other, and the second reaches the lookup while
  the only entry is held by the first.

``rlx_bank_fault4``
  Rows 0 and 1 are updated to 0 while the queue has no room, so both are
  flagged. Sweep rows admit both, two entries then hold a push, and the
  queue write never takes the offer. The first row of the restarted sweep
  is held, once by a waiting write and then by the two pushes. With no
  updates arriving, the ready history leaves a free slot every third cycle,
  and the sweep row gives up its eighth.

``rlx_window_fault1`` and ``rlx_window_fault2``
  With delta 3 and an engine minimum of 1, a two-bit bound wraps to 0. With
  delta 1 and a saturated vertex of distance 2 as the minimum, a bound that
  saturates at 2 admits nothing.

``rlx_window_fault3``
  Delta is 1, and the source has weights 0, 2 and 2 to vertices 1, 3 and 2.
  Vertex 3 is flagged at 2 while vertex 1, queued at 0, holds the bound at 1.
  Vertex 1 is popped, the engine minimum becomes 2, and the bound becomes 3.
  The update of vertex 2 to 2 was compared with bound 1 one cycle earlier
  and is still on its way to its flag write. The sweep for bound 3 starts
  in the cycle in which tile 1 sees the new bound, reads row 0 (vertex 2)
  before its flag is written, and then admits vertex 3. Vertex 2 is flagged
  at 2 afterwards. The minimum stays 2 and the bound stays 3, so no sweep
  runs again, and the run never ends.

``rlx_window_fault4``
  The seed is accepted by tile 0. The idle chain still reads idle for the
  two cycles it takes to pass the tile's new state, the crossbar is empty,
  and nothing else is accepted, so a one-pass rule declares the run done
  while vertex 0 is queued.
