Titawin-RLX specification
=========================

Titawin-RLX is one single-source shortest-path engine in ASAP7. Eight copies
of one hardened relaxation tile (``rlx_tile``) sit in two rows about a central
spine, and the top (``rlx_engine``) holds the update crossbar, the minimum
reduction and window, termination, the configuration decoder and the output
stream. The core runs at 900 MHz (``core_clk``), the eight 64-bit edge lanes
at 1.0 GHz (``noc_clk``), and the engine sustains one relaxation per tile per
cycle, eight per cycle in all. Two layout revisions come from one frozen
netlist: A0, and B0 in which every tile is 5% narrower on its east side.

What is seen at the ports, the word formats and the run sequence are given in
the document *Titawin-RLX interface*. This document explains how the design
produces that behaviour and derives its sizes and budgets.

Algorithm
---------

The engine owns 8,192 vertices, 1,024 per tile. A vertex id is 13 bits:
bits 12:10 give the tile, bits 9:2 the row and bits 1:0 the bank, so
neighbouring ids fall in different banks. Inside a tile the local vertex is
``{row, bank}``. Distances are 32-bit unsigned, ``0xFFFF_FFFF`` is infinity,
and a sum of distance and weight saturates at ``0xFFFF_FFFE``, so a reached
vertex never reads as unreached.

We run delta-stepping. A tile pops a vertex from its current frontier queue,
sends a fetch request, and receives the adjacency list on its own edge lane.
Each edge's weight added to the popped distance is an update, which the
crossbar carries to the tile that owns the destination. The owning bank takes
the minimum of the stored and the new distance. A vertex that improved is
queued in the next frontier queue when its new distance is below the window
bound and the queue has room. Otherwise it stays flagged (its pending bit is
set) until a bank sweep admits it.

The window bound is the engine minimum plus DELTA, formed and compared in 33
bits. The engine minimum is taken over every flagged or queued vertex of
every tile, and it is infinity when there is none, so the bound is then at
least 2^32 and admits every distance. Because flagged vertices count, a
vertex left behind by a full queue always lies inside the window.

As an example, take DELTA 10 with vertex a queued at 3. The minimum is 3 and
the bound 13. An update that brings vertex b to 40 leaves b flagged, and one
that brings vertex c to 5 queues c at once. When a and c have been popped and
nothing below 40 is flagged or queued, the minimum moves to 40 and the bound
to 50. Every bank then sweeps, and b's bank queues b.

Word formats
------------

The edge word, the configuration word and its registers, the request and dump
beat, and the 46-bit update are defined in *Titawin-RLX interface*, sections
"Edge lane beats", "Request/result stream" and "Tile ports". The design adds
no other format at a port.

Tile
----

========================= ============================================= ==============================
unit                      function                                      memory
========================= ============================================= ==============================
``rlx_edge_buffer``       lane to core clock crossing, Gray pointers     1 x ``fakeregfile_128x64``
``rlx_fetch``             pop to fetch request, in-flight list           1 x ``fakeregfile_32x46``
``rlx_relax``             popped distance plus weight to update          none
``rlx_bank`` (four)       atomic minimum, pending-update table, sweep    1 x ``fakeram7_256x34`` each
``rlx_window``            window compare and frontier decision           none (inside ``rlx_bank``)
``rlx_frontier``          ping-pong frontier queues, queued minimum      2 x ``fakeram7_128x64``
``rlx_min_chain``         tile minimum and idle bit, west to east        none
``rlx_tile_control``      window pulses, request and dump stream         none
========================= ============================================= ==============================

A bank word is 34 bits: bit 33 is the queued bit, bit 32 the pending bit and
bits 31:0 the distance. A frontier queue word holds the local vertex and its
distance at the push. Only a simulation assertion reads that distance (a
queued vertex is never at infinity), since the pop returns the bank's current
distance and the queued minimums are lowered from the banks' merge stages.
The fetch list holds the popped vertex and the distance returned by the pop.

The tile registers both update inputs at its port and routes each one by
vertex bits 1:0 to its bank. The crossbar sends banks 0 and 1 only on input
0 and banks 2 and 3 only on input 1, so the two inputs never address one
bank in the same cycle. Relaxation registers the sum of distance and weight
and saturates it on the way into its output register, so it produces at most
one update a cycle on ``upd_out_``. An empty-list word produces no update.

Bank pipeline
-------------

Each bank serves one operation a cycle in a single lookup slot. Updates come
first. In a cycle without an update at the bank's input, the slot goes to a
dump row, or else to a pop or a sweep row, which take turns when both wait.
These local operations also need room in the table (see the ready rule
below). Clearing takes the SRAM port for 256 cycles with no update admitted.
Every operation goes through the pending-update table, which holds
``PENDING_DEPTH`` entries (8 by default, 4 to 12 legal). An entry keeps a
row, its newest word, a write-back flag and a push flag.

======= ================ ==================================================================
cycle   stage            action
======= ================ ==================================================================
0       port register    The update is registered at the tile port, routed to its bank,
                         and takes the bank's lookup slot.
1       lookup           The row is compared with every entry. A hit takes that entry.
                         A miss takes a free entry and issues the SRAM read.
2       read             The SRAM is read (218 ps clock to output) and its word is
                         registered at the end of the cycle.
3       merge            The current word comes from the registered read data on a
                         miss or from the entry on a hit. The new distance is the
                         minimum of it and the candidate, ``rlx_window`` makes the
                         frontier decision, and the entry is written (commit).
4       decision out     The push reservation and the lowering of the queued minimum
                         reach the frontier from registers. A push is loaded into the
                         bank's push register, and a new flag reaches the flagged
                         minimum.
5       queue write      The push is written into the next queue, one bank a cycle in
                         round-robin order.
later   write-back       The lowest dirty entry is written into the bank in a cycle in
                         which the lookup stage does not read and the bank is not
                         clearing.
======= ================ ==================================================================

An update commits at cycle 3 and reaches its frontier decision in the same
cycle, and its push is in the queue at cycle 5 when no other bank of the tile
pushes. No stage after the port register ever stalls, because a local
operation only takes a free slot and a full queue flags the vertex instead of
holding it. The bound that verification holds is 7 cycles from the port
register to the frontier decision, checked by an assertion in each bank.
Only the queue write can be later, when several banks of the tile push in the
same cycle, and the push then waits in its bank's push register.

A pop is offered by the frontier from a three-entry head buffer, which is
filled from the current queue. The bank accepts it in a cycle without an
update at its input, with table room and no dump row waiting. The pop then
passes the same stages, and at its merge it returns the current distance and
clears the queued bit. The result goes through a four-entry buffer in the
frontier to the fetch unit, with ``pop_valid`` in cycle 4. At most four pops
per tile are in the banks or in that buffer.

The merge is the hard loop of the tile. A later operation on the same row
finds the entry at lookup and reads it at its own merge, one cycle after the
previous merge wrote it, so the minimum is forwarded through the entry
register. We estimated this loop at about 540 ps of the 1,111 ps period at
SS, which leaves room for the compare fanout of a 12-entry table. In the
flow's synthesis of the tile (SS, ideal clocks, no wires) no table entry is
among the ten worst ``core_clk`` endpoints, whose slack lies between 40 ps
and 152 ps.

A write waits in the table until its write-back. Reads of a row whose write
is still waiting hit the entry and never read the stale SRAM word. An entry
is freed once its write and any push are done and no operation in the lookup
or read stage holds it.

``upd_in_ready[b]`` is a register ANDed with ``core_rst_n``. It is high in
cycle t+1 only when the valid entries, the operation in the lookup stage,
the last two cycles of ready and an operation entering now add up to less
than ``PENDING_DEPTH``,
and the bank is not clearing. The two cycles of ready history hold entries
back for updates that the crossbar may already have sent and that have not
yet reached the port register. A full table therefore back-pressures its
input and never drops an update.

Sweep rows nearly always miss, so a sweep that took every free slot would
leave no read-free cycle for the write-backs, and the table would fill (the
rate table below shows the loss). A sweep row therefore gives its slot to a
waiting write-back. A write-back counts as waiting when two or more entries
are dirty, or when one is dirty and the lookup stage holds an operation. A
single dirty entry with an empty lookup stage retires in the same cycle in
which the sweep row enters, so it does not hold the sweep. A sweep row also
gives its slot while two or more pushes of its bank are outstanding. Each
flagged row below the bound becomes a push, the four banks of a tile share
one queue write a cycle, and an entry holds its row until its push is
written, so a sweep that ran ahead of its pushes would fill the table and
drop ``upd_in_ready`` (see Sustained rate). After seven slots given up this way, the sweep row takes
the next free slot anyway, so a sweep always progresses. Pops never wait for write-backs, because they are rare
and lie on the fetch path.

A pop, sweep row or dump row that has lost the slot to updates in three
cycles in a row and loses it a fourth time drops ready for one cycle, which
leaves the slot free two cycles later. The rate model uses exactly these
rules.

Window, sweep and overflow
--------------------------

The frontier decision for an improving update is made in the merge stage:

* If the queued bit is set, nothing more is done. The pop will read the new
  distance, and the queued minimum is lowered.
* Else, if the update carries the seed flag or the new distance is below the
  bound, and the next queue has room, the vertex is pushed, the queued bit is
  set and the pending bit cleared.
* Else the pending bit is set. If the vertex was below the bound and only
  room was missing, the bank's overflow bit is set.

The pop is an operation in the owning bank's pipeline, ordered with the
updates. It returns the current distance and clears the queued bit in one
step, so an improvement that arrives before the pop is expanded with the new
distance, and one that arrives after it queues the vertex again.

A bank sweeps when the registered bound has changed or when its overflow bit
is set and the next queue has room again, and it has at least one flagged
row. The sweep reads all 256 rows through the same pipeline, queues each
flagged row below the bound while there is room, and leaves the rest flagged.
A row that finds no room sets the overflow bit again, and the sweep start
clears it. A sweep row enters the pipeline behind every update already in it,
and updates and sweep rows compare against the same registered bound in the
merge stage, so every update compared with the old bound has written its flag
before the new sweep reads its row. A sweep for a new bound restarts a sweep
in progress, which then reads 256 rows again from the row it has reached.

The tile minimum is the minimum of the four flagged minimums and the two
queued minimums. A bank's flagged minimum is lowered by every new flag,
rebuilt by every sweep over the rows it leaves flagged and the flags set
meanwhile, and returns to infinity when no row of the bank is flagged. Each
queue keeps its own queued minimum. Every lowering, for a push or for an
improvement of a queued vertex, goes to both queues' minimums, because the
frontier does not know which queue holds an improved vertex. A queue's
minimum returns to infinity when the queue is empty and no push is reserved
for it. These values may be lower than the true minimum, which only narrows
the window, and they are rebuilt when the bound moves. Note that work that
exists only in flight (a fetched list, an update in the crossbar) is not in
the minimum, so for a few cycles the window can open fully. That costs extra
relaxations and never a wrong distance.

Each tile forms its own minimum and idle bit in two register stages (bank
pairs, then the whole tile), and its chain stage registers the minimum with
``min_in_dist``. The engine's ``rlx_min_reduce`` registers the east ends of
both row chains, takes their minimum in a second register and adds DELTA in
33 bits into a third, which drives ``window_bound``. Each bank's
``rlx_window`` registers the bound once more. A flagged or queued value in
the westmost tile of a row therefore reaches the banks' bound registers 10
cycles after it is registered in its bank or queue, and one in the eastmost
tile after 7.

Frontier queues
---------------

Each tile has two 128-entry queues in single-port SRAMs. Banks push into the
next queue, one push a cycle in round-robin order, and pops leave the current
queue through the three-entry head buffer. When the current queue and its
head buffer are empty and the next queue is not, the two swap. The swap is
local to the tile.

The room signal is registered and counts every push already decided. It
keeps 8 entries back, so a queue counts as full at 120 of its 128 entries.
Up to four decisions can sit in the banks' output registers, and four more
can be made in the cycle that uses the registered room. A push therefore
never finds the queue full.

Termination
-----------

A tile is idle when its port registers, edge buffer, fetch list, relaxation
stage, request output, bank pipelines, tables and push registers, and both
queues with their head and result buffers are empty, no push is reserved, no
row is flagged, and no clearing or dump is in progress. The idle bit travels
with the minimum, through the tile's two register stages and its chain
stage, so it takes eight cycles from the westmost tile of a row to the
``rows_idle`` register of ``rlx_min_reduce``, and one pass of a row chain
takes four of them.

``rlx_termination`` counts cycles in a row in which both chains read idle,
the crossbar buffers are empty, no update is on any tile's ``upd_in_``, and
the request stream merge is empty. Any other cycle restarts the count, and
so does every ``window_clear``, seed and ``window_dump`` pulse. When the
count reaches ``QUIET_CYCLES`` (32) the engine is quiet. During a run this
declares the run done, and after a clear it ends the clearing. Two passes of
the chains take 16 cycles. The rest of the count covers the skew between
tiles. Work that moves from an eastern to a western tile through the
crossbar is seen in the crossbar first and by the chain some cycles later,
and the chain can read idle for a few cycles in between.

A tile with a fetch outstanding is not idle, because its fetch list is not
empty. A lane word therefore never needs its own check. A word that belongs
to a fetch keeps its tile busy until it is relaxed, and a word with no fetch
in flight is dropped and sets ``status_error``. A queued vertex keeps its
tile busy, so a single queued vertex at the end of a path across three tiles
cannot be missed.

Clear and dump
--------------

An accepted START pulses ``window_clear``, which each tile registers once more
before use. Every bank writes infinity with both flags clear into its 256
rows, one row a cycle, and the tables, queues, fetch list and overflow bits
are emptied. ``upd_in_ready`` stays low while a bank clears. A tile is not
idle until its banks have finished. The quiet count restarts on the
``window_clear`` pulse and needs 32 cycles, more than the tiles take to show
the pulse on their chains, so it cannot end a clearing that has not yet begun.
The seed update ``{1, SOURCE, 0}`` then enters the crossbar through source 0,
when every tile is idle and the crossbar is empty. Nothing from an earlier run
survives, so a second run needs no reset.

After termination the engine pulses ``window_dump``. Each bank reads its 256
rows through its pipeline into a two-entry dump buffer. The tile takes the
four banks' streams in turn, bank 0 to 3 inside each row, which gives its
1,024 distances in vertex order, and marks local vertex 1023 with its
``req_tlast``. The engine passes the tiles' beats through in tile order,
holding a tile's ``req_tready`` low until the tile before it has sent its
last beat, and drives the engine's ``req_tlast`` only on vertex 8191.

Crossbar
--------

``rlx_crossbar`` carries 46-bit updates from eight sources, the tiles'
``upd_out_``, to sixteen target ports. Target port p of tile t is the tile's
input p and carries only banks 2p and 2p+1, so the two updates that a tile
receives in one cycle are always for different banks. Each source has an
8-entry buffer, and its ``upd_out_ready`` is a register that is high while
an entry is free. The allocator runs in three registered stages:

1. Grant. Each target port grants one source that holds an update for it,
   in round-robin order, and names that source's lowest-numbered such entry.
   An update arriving in the same cycle can be granted at once.
2. Accept. Each source accepts up to two of its grants, the first and the
   last in its own round-robin order over the target ports.
3. Send. An accepted update is loaded into the port's output register when
   its bank's ``upd_in_ready`` is high in that cycle. An update whose bank
   was not ready stays in the buffer and is allocated again.

An entry named by a grant or an acceptance takes no part in the next grant.
Without contention an update that enters the crossbar in cycle c is on
``upd_in_`` in cycle c+3 and in the bank's port register in cycle c+4. The
two updates that a source sends in one cycle may go to the same tile, on
different bank pairs. Updates of one source can overtake each other, which
does no harm, because a bank keeps the minimum in any order. The allocator
for each tile sits in the spine in front of that tile's north edge.

The seed takes source 0's arrival slot without a handshake. It is sent only
after clearing, with every tile idle and the crossbar empty, so tile 0 offers
nothing in that cycle and an entry is free.

One send per source is not enough. With uniform destinations a tile is the
target of three or more new updates in a few percent of cycles, and a source
that loses keeps a backlog that it can only drain by sending two in one
cycle. The rate table shows the difference. The two sends per source and the
round robin over sixteen target ports cost most of the top's size: in the
flow's synthesis the crossbar holds 35,353 of the top's 40,394 cells.

Lanes and request stream
------------------------

Each edge lane passes one register stage in the spine on ``noc_clk``, a
two-entry skid buffer whose ``edge_tready`` toward the host is a register
ANDed with ``noc_rst_n``. It keeps the lane at one word a cycle.

``rlx_stream_mux`` takes one beat a cycle from the tiles' request streams in
round-robin order into a two-entry output skid buffer, which drives ``req_``.
A tile's ``req_tready`` comes straight from a grant register in the mux, so
it never depends on any tile's ``req_tvalid`` in the same cycle, and a beat
moves in a cycle where the tile's ``req_tvalid`` and its grant are both high.
The arbiter picks the grant one cycle ahead among the tiles whose beat waits,
and gives it only when the skid buffer will have room in that cycle, so the
engine's ``req_tready`` reaches no further than the mux. When no other tile
waits, the tile just served is granted again. A single busy tile therefore
keeps one beat a cycle, and with two or more the grant alternates among them.
During the dump only the tile in turn is granted, as described above.

Clocks
------

============= ========== ================================================================
clock         period     domain
============= ========== ================================================================
``core_clk``  1.111 ns   everything except the lanes
``noc_clk``   1.000 ns   edge lanes, lane stages, edge-buffer write side (asynchronous)
both, shift   10 ns      scan shift
============= ========== ================================================================

The only crossing in the design is the edge buffer in each tile. Its write
and read pointers cross in Gray code through two-flop synchronizers, and each
pointer path has a ``set_max_delay`` of one ``noc_clk`` period at most. The
configuration path passes through tile 0's edge buffer, so it adds no
crossing. The reset synchronizers are the only other cells that sample a
signal from outside their domain.

Clock budgets
~~~~~~~~~~~~~

Every check at SS carries 5% of derate early and late. Pessimism removal
gives back the part of the tree that launch and capture share, so a check
loses about a tenth of the latency that its two registers do not share. We
allow 35 ps for that, close to the 30 ps of setup uncertainty, which bounds
the unshared latency of any register pair to 350 ps. Spread is bounded
separately at 10% of the period over a level's own registers (111 ps on
``core_clk``, 100 ps on ``noc_clk``), and port registers must lie within 5%
of the period of their mean, since the port budgets count from that mean.

Inside a tile every register pair shares the tile's clock pin, so the
tile's whole latency counts: at most 350 ps at SS from its clock pin. The
engine reaches a tile pin at *T*, and the tile's registers at *T* + *I*,
where *I* is the insertion that the tile's timing view states (the middle
of its earliest and latest sink, about 230 ps on ``core_clk`` at SS on the
routed tile). The engine's own registers are balanced to *T* + *I*, so
their latency *L* contains the tile's insertion as well. The clock paths
of a path between an engine register and a tile register part at the
spine's centre (arrival *C*), so the engine's budget is on *L* - *C*.

The trunk sets that budget. The farthest tile clock pin lies 248 um along
the spine from its centre and 46 um across it, about 295 um of buffered
wire, or about 295 ps at SS. With the tile's insertion, *L* - *C* comes to
about 530 ps, and the budget is 600 ps. A path between an engine register
and a tile register then loses up to 60 ps to the derates. That loss is not
part of the port budgets, because both levels' sign-off runs time it: the
engine times its trunk with derates against the tiles' derated views, and
flat timing repeats it. The 350 ps of the tile cannot hold at the engine,
since the tile's insertion alone takes two thirds of it.

=========================== ========================================================
level                       budget at SS
=========================== ========================================================
tile                        latency 350 ps from the clock pin, spread 10% of the period
engine                      *L* - *C* 600 ps, spread 10% of the period, mean at *T* + *I*
                            within one pad buffer (about 24 ps), port registers within 5%
=========================== ========================================================

Resets
------

``rlx_reset_sync`` gives each domain its own reset, and every other register
uses it synchronously, because the ASAP7 scan flops have no asynchronous
reset. The two synchronizers are built from the kit's flop with asynchronous
clear (``DFFASRHQNx1``), and ``rst_n`` clears all four of their flops. Both
resets therefore go low as soon as ``rst_n`` falls, whatever state the flops
started in. On release, ``core_rst_n`` rises after two ``core_clk`` flops.
The ``noc_clk`` pair samples ``core_rst_n``, so ``noc_rst_n`` rises two or
three ``noc_clk`` edges after it. The kit has no scan flop with a clear, so
these four flops are left out of the scan chains. The tile receives
``core_rst_n`` and ``noc_rst_n`` from the synchronizers.

The minimum low time of ``rst_n`` is 10 ns (nine ``core_clk`` periods), with
both clocks running. Any pulse that clears the synchronizers keeps
``core_rst_n`` low until the second ``core_clk`` edge after ``rst_n`` rises,
and ``noc_rst_n`` low for at least two ``noc_clk`` edges after that, so the
registers of both domains see at least two clock edges in reset. The 10 ns
leaves a wide margin over the minimum pulse width of the clear pin. A shorter
pulse is outside the specification.

Five handshake outputs are their registers ANDed with their domain's
reset: ``edge_tready`` of the engine's lane stages and of the tile's edge
buffer with ``noc_rst_n``, and ``req_tvalid`` of the engine and of the tile
and the tile's ``upd_in_ready`` with ``core_rst_n``. These outputs are
therefore low from the fall of ``rst_n``, so no transfer happens at them at
the first clock edge of a reset and the host still holds any word it
offered. The status outputs are plain registers and clear at the first
``core_clk`` edge after ``rst_n`` falls. The tile's ``upd_out_valid`` and
``cfg_tvalid`` are plain registers too and clear at the first ``core_clk``
edge, at which the engine's crossbar and decoder are in reset as well.

The core side leaves reset first. ``noc_rst_n`` is released only after the
release of ``core_rst_n`` has been synchronized into ``noc_clk``, and
``edge_tready`` stays low while ``noc_rst_n`` is low. No lane word is
therefore accepted while the logic behind the lane is in reset, and the first
accepted word meets a core side that is already running.

================= ====================================================================
reset             effect while low
================= ====================================================================
``core_rst_n``    All core-clock state is cleared, and a run or dump is aborted.
                  ``req_tvalid`` and ``upd_in_ready`` are low from the fall, the
                  status outputs from the first ``core_clk`` edge.
``noc_rst_n``     The lane stages and the edge-buffer write side are cleared, and
                  ``edge_tready`` is low from the fall.
================= ====================================================================

One domain runs alone only for a few cycles at the end of a reset. Both
resets assert together, and the registers of each domain clear on its next
clock edge, so the two sides stop within about one period of each other. At
the end the core side runs while ``noc_rst_n`` is still low. It then sees an
empty edge buffer, and ``edge_tready`` rises only after ``noc_rst_n``.

Reset does not clear the SRAMs. Their contents are cleared by the next START,
and the dump of an aborted run is not resumed.

Modes
-----

====== ============= ==================================================================
mode   ``scan_en``   operation
====== ============= ==================================================================
func   low           both clocks at speed, resets released
shift  high          both clocks at 10 ns, port budgets 20% of the period
====== ============= ==================================================================

Every flop except the four of the reset synchronizers is a scan flop. Those
four are not scanned, and during test both resets are driven from the
``rst_n`` pin. Every register bank with an enable is clocked through
``rlx_clock_gate`` (``ICGx1_ASAP7_75t_R``) with ``scan_en`` as its test
enable. Chains never mix the two clocks and never end on the first stage of a
synchronizer. The chain assignment is given in *Titawin-RLX interface*,
section "Scan chains".

Memories
--------

================== ========= ===================== ================ ==========
macro              per tile  size (um)             use              engine
================== ========= ===================== ================ ==========
fakeram7_256x34    4         8.93 x 42.0           distance banks   32
fakeram7_128x64    2         16.72 x 21.6          frontier queues  16
fakeregfile_32x46  1         6.08 x 16.8           fetch list       8
fakeregfile_128x64 1         8.36 x 33.6           edge buffer      8
total              8                                                64
================== ========= ===================== ================ ==========

The eight macros of a tile cover 2,606 um2. The edge buffer's register file is
written on ``noc_clk`` and read on ``core_clk``. Every macro sits behind the
project's wrappers. For power the specification counts 1.2 mW per macro. The
kit's Liberty files carry sample clock energies, so power and IR figures use
run-time copies without the internal-power groups, and they are estimates.

Tile port budgets
-----------------

A path between a top register and a tile register is split at the tile pin.
The top's part is the tile's input or output delay, and the tile keeps the
period less that delay and the 30 ps setup uncertainty. The two parts of one
path add up to the period less the uncertainty, so a top and a tile that meet
their own budgets meet the period together. Between two tiles the sender
keeps 0.25 ns and the receiver 0.75 ns, and the two delays leave 55 ps of
the period for the channel. The budgets count from the mean clock arrival at the registers, and
hold budgets start at zero.

The top's parts come from the spine, and the constraints of both levels
hold the table below; the reasons follow it.

- Update, request and configuration words leave a register on one side
  and are registered again at the pin on the other. A crossbar or stream
  register drives at most about 330 um along the spine and over the
  reserved M6 bands to the farthest tile pin: at about 1 ps/um of
  buffered wire at SS, plus clock to output and 5% OCV, about 400 ps. The
  top gets 0.778 ns (70% of the period), and the tile keeps the input
  buffer, the pin register's setup and the uncertainty. ``upd_in_ready``
  leaves a bank's ready register near the south edge and crosses the
  tile in about 200 ps, so the crossbar's allocator keeps 0.778 ns too.
- ``upd_out_ready`` and ``req_tready`` come from spine registers and stall
  the relax stage or steer the request register inside the tile, which
  keeps half the period.
- The window broadcast leaves one spine register that drives all eight
  tiles (about 350 um), and each bank registers the bound again near the
  south edge, 80 um from the pins. The top gets 0.667 ns (60%); on engine
  run 6 ``window_bound`` reached the tile pins 663 ps after the engine's
  mean ``core_clk`` arrival at SS.
- The chain between neighbouring tiles crosses one channel of at most
  12 um. The sender only drives a register to its east pin, so
  ``min_out_`` gets 0.833 ns, and the receiver keeps 0.778 ns for the
  32-bit compare and select (``min_in_`` 0.333 ns). The two delays add up
  to the period plus 55 ps for the channel.
- ``core_rst_n`` leaves the engine's synchronizer and fans out inside the
  tile to every register with a reset and into clock-gate enables, so the
  tile keeps 60% of the period for its tree. ``req_tvalid`` and
  ``upd_in_ready`` are registers ANDed with ``core_rst_n``, but that path
  carries no transition in ``core_clk``. A fall is the engine's
  asynchronous clear, and at a rise the registers still hold the low that
  reset loaded. The path is therefore declared false at both levels, and
  the tile testbench asserts both outputs low in the first cycle after
  ``core_rst_n`` rises.
- The lane stage register in the spine sits right at its tile's north
  edge, while the tile compares its buffer pointers with the beat's
  ``edge_tvalid`` before the ready register, eight gates after the input
  buffers. The top gets 0.45 ns, as the engine's own lane ports do; on
  engine run 6 the lane data reached the tile pins at most 305 ps after
  the engine's mean ``noc_clk`` arrival at SS. ``edge_tready`` is the AND
  of a register and ``noc_rst_n``, so ``noc_rst_n`` passes straight
  through the tile. In the engine's placement at commit ``97a174c`` the
  reset reached the tile pins 437 ps after the clock and the lane stage's
  ready logic took 212 ps with its clock gate's setup. The tile's own
  constraints therefore give the top 0.44 ns on ``noc_rst_n`` and 0.25 ns
  after ``edge_tready``, and the tile keeps 0.28 ns for the gate and its
  wires.
- The ``noc_rst_n`` feedthroughs carry no transition in ``noc_clk``, for
  the reason given above for ``core_rst_n``: ``noc_rst_n`` rises one edge
  after the synchronizer's first stage, and at that earlier edge every
  ready register behind it loaded a low. The engine declares them false,
  both through the tile and through its own lane stages to its
  ``edge_tready`` ports, and the tile testbench asserts ``edge_tready``
  low in the first cycle after ``noc_rst_n`` rises. The tile still meets
  the budgets above. The engine's own path from its ``noc_clk``
  synchronizer at the centre of the spine through eight lane stages to
  ``edge_tready`` read -26.7 ps on the B0 engine's global-route database
  at commit ``26f375b`` (placement parasitics), against the 0.45 ns that
  the host keeps.
- Scan ports outside shift get 20% of their chain's clock; in shift both
  clocks run at 10 ns and every port gets 2.0 ns.

======================================================== ===== ========= =========== ===========
ports                                                    dir   clock     delay (ns)  tile keeps
======================================================== ===== ========= =========== ===========
``upd_in_valid``, ``upd_in_data``                        in    core_clk  0.778       0.303
``upd_in_ready``                                         out   core_clk  0.778       0.303
``upd_out_data``, ``upd_out_valid``                      out   core_clk  0.778       0.303
``upd_out_ready``                                        in    core_clk  0.556       0.525
``window_bound``, ``window_clear``, ``window_dump``      in    core_clk  0.667       0.414
``req_tdata``, ``req_tvalid``, ``req_tlast``             out   core_clk  0.778       0.303
``req_tready``                                           in    core_clk  0.556       0.525
``cfg_tdata``, ``cfg_tvalid``, ``cfg_error``             out   core_clk  0.778       0.303
``cfg_tile_id``                                          in    core_clk  0.556       0.525
``min_in_dist``, ``min_in_idle``                         in    core_clk  0.333       0.748
``min_out_dist``, ``min_out_idle``                       out   core_clk  0.833       0.248
``core_rst_n``                                           in    core_clk  0.444       0.637
``edge_tdata``, ``edge_tvalid``, ``edge_tlast``          in    noc_clk   0.45        0.52
``edge_tready``                                          out   noc_clk   0.25        0.72
``noc_rst_n``                                            in    noc_clk   0.44        0.53
``scan_in``, ``scan_out``                                both  own clock 20%         80% less 30 ps
``scan_in``, ``scan_en``, ``scan_out``                   both  shift     2.0         7.97
======================================================== ===== ========= =========== ===========

``cfg_tile_id`` is tied to a constant in each instance and meets any budget.
An earlier plan of this table gave the top 0.50 ns for data from spine
registers and 0.80 ns for ``upd_in_ready``; the constraints were derived
again from the engine's paths as above, and the table now states them.

Floorplan
---------

The tile was planned at 23,000 cells, and the flow's synthesis of the tile
at ``PENDING_DEPTH`` 8 gives 23,389 cells, of which 4,914 are flops and 153
clock gates. The outline was sized from the netlist: the
cell area of the scan netlist, 10% more for repair and the clock tree and
the 2,606 um2 of macros, at 51% utilization and 1.8:1. That gave 152.226 x
84.780 um (12,906 um2), which the tile's settings now fix, since a netlist
a few cells larger grew the sized core by a site column. The four banks
(8.93 x 42 um, pins on one long side on M4) stand along the south edge in
two facing pairs, with each pair's bank logic in the channel between them.
The queues lie at the south-west and south-east corners, and the fetch list
and edge buffer at the north edge beside the request and lane pins. Macros
get a halo of about five hold buffers a pin. The tile routes on M1 to M6,
with supply straps on M5 and M6 and its supply pins on M6. One third of its
M6 tracks are kept free in bands, and its abstract shows them open to the
top.

For B0 the east 5% of the width, 7.61 um, holds no macro, no halo and no
north pin from the start. The B0 tile is 144.612 x 84.780 um, a whole site
below 95% of A0's width, and holds the same cells at A0's utilization
over 0.95 (52.9% at placement and 57.4% routed, against A0's 50.3% and
55.0%); the floorplan check's utilization limits for B0 are A0's over the
same fraction. Every macro and every north and west pin
keeps its A0 position, and the east pins keep their order.

The engine places the lower row R0 and the upper row MX, so both rows face the
spine with their north edges. Four tiles and three channels of 11.5 um take
643.8 um, and a margin of 6 um on each side gives 655.8 um. The top was
planned at 16,000 cells, and the flow's synthesis gives 40,394 cells, of which
6,162 are flops and 35,353 belong to the crossbar. Nothing is padded or cut to
meet the planned size, so this specification takes the synthesized size as the
size of the top. Its scan netlist holds 5,921 um2 of cells. The spine is sized
by wiring. A cut through the middle of it is crossed by the update ports of
four tiles, about 590 wires, and by the crossbar's own wiring along the spine.
Each crossbar source also sends two 46-bit read ports to all sixteen target
ports, and the grant stage returns entry selections to every source, so some
2,000 to 2,300 wires cross the middle of the spine. A spine of 27.4 um and
then one of 43.6 um overflowed global routing, since the second offers about
2,150 horizontal tracks on M2, M4 and M6 together. The spine is now 92.2 um,
the height near 86 um at which both rows' M6 supply pins fall on one M8
pattern, and it routes globally with no overflow. Two rows of 84.78 um, the
spine and the margins give 273.8 um. The upper row sits 18 nm lower than
that pattern alone would put it, so that its mirrored west and east pins lie
on the M4 tracks. The lanes enter on the south edge below
their tiles and rise on M7 over the lower row, about 95 um, to the lane
stages. Each lane needs 67 wires, 4.3 um of M7 at full pitch. In B0 the engine
loses four strips of 7.61 um, about 30.5 um on its east side, under the same
channel limit.

Signals use M1 to M7, and the engine grid is on M8 and M9, with M8 straps
over the tiles' M6 supply pins joined by stacked vias. Static IR drop is
limited to 3% per rail in total, split as 1% (6.3 mV at 0.63 V) inside the
tile from its M6 pins and 2% (12.6 mV) in the engine grid down to those pins,
because the two drops add. The engine analysis must draw each tile's total
power, macros and logic, at its M6 supply pins. The macros alone take
8 x 1.2 = 9.6 mW a tile, 76.8 mW in the engine, about 122 mA at 0.63 V before
any logic. Feed areas on M9 at a 50 um pitch per rail stand in for the bump
array.

Sustained rate
--------------

The goal is 8,000 relaxations per 1,000 core cycles, one per tile per cycle.
A cycle model tests the crossbar and the banks under a stress case, and the
engine testbench measures the built design.

The model (``model/rlx_rate.py``) follows the crossbar and the 32 banks
cycle by cycle. Every tile offers one update a cycle, the destinations are
uniform over the 8,192 vertices, every update improves and so needs a
write-back, every bank sweeps without pause, and each tile pops one vertex
per eight updates. The banks follow the pipeline, ready rule, slot order and
sweep rule given above. The rows "as built" model ``rlx_crossbar`` with its
three stages and sixteen target ports. The other rows use a single-stage
allocator that sees the banks' ready before it grants and gives a tile up to
two updates for any two banks, to compare simpler crossbars. The table was
made by ``python3 model/rlx_rate.py`` (50,000 cycles after 2,000 of warm-up,
seed 1, 46 s on two processes). The column "plain rule" was made by
``python3 model/rlx_rate.py --sweep-rule plain``, in which a sweep row waits
whenever any entry is dirty, and the last column by ``python3
model/rlx_rate.py --no-sweeps``. "Lost" counts tile cycles in which an
offered update found its crossbar input full.

============================================= ===== ============ ======= ========= =========
crossbar                                      depth updates per  lost    plain     no sweeps
                                                    1,000 cycles         rule
============================================= ===== ============ ======= ========= =========
one register per input, one send, one receive 8     4,925.5      153,724 4,941.0   4,940.8
8-entry buffers, one send, one receive        8     7,142.0      42,902  7,152.9   7,159.2
8-entry buffers, one send, two receives       8     7,931.3      3,437   7,937.7   7,944.5
8-entry buffers, two sends, two receives      8     7,999.5      23      7,999.4   7,999.9
as built, sweep ahead of write-back           8     2,655.9      267,204 2,655.9   7,999.8
as built                                      4     904.7        354,764 1,025.0   7,523.8
as built                                      5     4,877.6      156,121 5,894.8   7,971.7
as built                                      6     7,317.7      34,117  7,773.1   7,997.9
as built                                      7     7,997.4      131     7,998.6   7,999.3
as built                                      8     7,999.4      30      7,999.4   7,999.8
as built                                      9     7,999.8      8       7,999.9   7,999.7
as built                                      10    7,999.7      17      7,999.9   7,999.9
as built                                      11    7,999.8      8       7,999.9   7,999.9
as built                                      12    7,999.9      5       8,000.0   8,000.0
============================================= ===== ============ ======= ========= =========

At depth 4 the two entries held back for ready and the operations in flight
fill the table, and ready is low in 89% of bank cycles. Letting the sweep
read ahead of the write-back leaves no read-free cycle for the writes, and
the rate falls to 2,656. At depths 4 to 6 the built sweep rule is slower
than the plain one, because it lets a sweep row enter while one write is
still to retire, and the sweep's read then holds back the next write. At
depth 8 the two rules give the same rate.

We count a depth as holding 8,000 when its rate rounds to 8,000, that is
7,999.5 or more. In this stress case the smallest such depth is 9 with seed
1, where depth 8 gives 7,999.4 and falls 0.6 short. With ``--seed 2`` depth
8 gives 7,999.6 and holds. Without sweeps depth 8 holds. The model's
figures are from the model, not from the RTL. Its crossbar follows the
stages of ``rlx_crossbar`` but has not been compared with the RTL cycle by
cycle.

``PENDING_DEPTH`` stays 8, although the floor rule of the design review
(*Titawin-RLX design review*, R7) would take the smallest depth that holds
8,000 in the model with sweeps running, which is 9. The model's case, in which
every update improves while every bank sweeps without pause, is harsher than
the traffic of a run, and on the built design every sustained run below
holds the goal at depth 8. Depth 8 synthesizes to 23,389 tile cells against
the 23,000 planned.

The testbench measures the built design in two kinds of run, both on graphs
with lists of 4 to 20 edges and uniform random destinations over all 8,192
vertices, with every fetch answered at once, lanes that never pause and
``req_tready`` held high. The sustained run (``+test=sustained``) keeps
every tile supplied through the measuring window on four graphs, with DELTA
0xFFFF_FFFF and weights of 1 to 1,023 (graph seeds 1 to 3) or DELTA 256 and
weights of 1 to 20 (seed 4). It ends each graph's run by a reset once the
window is measured, and fails when any graph reads below 7,999.5. The workload run
(``+test=workload``) uses weights of 1 to 1,023 at DELTA 256, where a tile
can run out of work for a short time when the window steps.

Both count a lane's words only between two cycles in which the lane is held
by ``edge_tready`` with a word waiting, at the same phase of the two clocks
(which recurs every 1,000 core cycles) and at least 8,000 core cycles apart.
The lane stage and the edge buffer are then full at both ends, so the count
equals the words the tile read in exactly those core cycles, and it can
never pass one per cycle.

=========================== =========== ===========================================
run                         per 1,000   source
=========================== =========== ===========================================
sustained, seeds 1 to 4     8,000.0     ``make bench``, commit ``b7aaa8d``
workload, seed 1            8,000.0     ``make bench``, commit ``b7aaa8d``
workload, seeds 2, 3 and 4  8,000.0,    ``+test=workload +seed=N``, RTL of commit
                            7,923.2,    ``97a174c``
                            7,991.3
sustained and workload,     8,000.0     one graph a run
seeds 5 to 8                            (``+test=sustained +seed=N``, also
                                        with weights 1 to 20 at DELTA 256) in
                                        the testbench of commit ``96d0d3e``,
                                        and ``+test=workload +seed=N``, with
                                        the RTL of ``97a174c``
=========================== =========== ===========================================

A lane carries at most one word per ``noc_clk`` cycle and a tile takes one
per ``core_clk`` cycle, so at full rate a lane is held by ``edge_tready`` in
about 10% of its cycles. In the sustained run every lane moves a word in
each of the 10,000 core cycles of its window and is held in 1,110 of its
11,110 ``noc_clk`` cycles, exactly the ratio of the clocks, so no sustained
graph is limited by back-pressure from the banks. The sweep rule's wait for
pushes keeps it so. Without it, an overflow sweep (all four banks of a tile
sweeping at once after its next queue has filled and room returns) turns
every flagged row below the bound into a push, the entries that hold
waiting pushes drop ``upd_in_ready``, and the crossbar's full buffers stall
the relax stage. The sustained run's four graphs then read 7,817.8 to
7,944.4. A
wait for a single outstanding push would also hold 8,000, but narrow
windows would run 2% to 3% longer, because every sweep row that finds a
push would wait out its queue write. The workload runs that fall short do
so because a tile runs out of work for a short time when the window steps,
and its lane then has no word to offer.

A small window with large weights is slow. With DELTA 1 and weights up to
1,000 (``+test=random +seed=2 +delta=1 +limit=450000``) the engine fetches
about one vertex per 200 cycles, because each step of the bound costs a sweep
of 256 rows in every bank that holds a flagged row. The interface sets no
bound on run time, so this is a known performance limit and not a fault.

Two push cases load the tiles' queue writes. With ``--sweep-pushes 1.0``
every sweep row pushes, and with ``--update-pushes 0.25 --sweep-pushes
0.25`` a quarter of the updates and of the sweep rows push. Each push waits
in its table entry until the tile's one queue write, shared round robin by
the four banks, takes it, and the queue always has room. With every sweep
row pushing and only the write-back wait (``--sweep-rule writeback``), the
waiting pushes fill the tables and no depth passes 118 updates per 1,000
cycles. The built rule gives 7,994.6 at depth 8 and holds 8,000 from depth
11. In the quarter case it gives 7,998.2 at depth 8 and holds from depth 9,
against 7,998.4 and depth 10 with the write-back wait alone (seed 1, 50,000
cycles).

The model stops with an error when a lookup misses on a full table, which
would mean the ready rule let in more updates than the table holds, and it
fails when no depth holds 8,000. With ``--inject-bug short-reserve`` the
ready rule keeps back one cycle of ready history instead of two, and the run
stops with that error (exit status 1, ``--cycles 5000``).

Reference model
---------------

``model/rlx_reference.py`` computes shortest paths with Dijkstra's algorithm
and the saturating sum, and runs a step model of the engine against it. The
step model keeps the bank words with their pending and queued bits, the
pending decisions of one step, 128-entry ping-pong queues with a two-step
push-to-pop latency, a 32-entry fetch list, lanes answered after a set
latency, two updates a tile a step to different banks, sweeps, overflow bits,
the 33-bit bound formed from the row chains with their lag, and the
termination rule. It compares all 8,192 distances after every run and exits
non-zero on any difference, on a run that makes no progress for 2,000 steps,
or on an accepted DELTA of 0.

=================================== =========================================================
check                               case
=================================== =========================================================
queued-improvement                  a queued vertex at 50 improved to 40 before its pop
two-runs                            run from vertex 0, then from vertex 9 on the same state
sweep-race                          DELTA 10, an update compared with bound 110 one step
                                    before the bound moves to 210
chain (three lane latencies)        single-edge source, three hops across three tiles
fanout 7 x 150, DELTA 16            seven tiles flood tile 0 with zero-weight edges,
                                    231 overflows in the run
source degree 300, DELTA 16         300 zero-weight edges into one tile
saturating, DELTA 1, 2, 2^31,       weights that saturate at ``0xFFFF_FFFE`` and a bound
2^32-1                              that would wrap in 32 bits
delta 0                             refused with ``status_error``
random graphs (60)                  40 to 2,000 vertices, mixed weights and DELTA
=================================== =========================================================

``python3 model/rlx_reference.py`` passes every check (5 s).
``python3 model/rlx_reference.py --check-bugs`` runs the suite once for each
deliberate fault and fails unless every fault is caught. It passed (47 s)
with the counts below. ``python3 model/rlx_reference.py --inject-bug
stale-pop`` exits with status 1 and reports that 38 checks disagree.

============== ============================================================= ========
fault          effect                                                        caught
============== ============================================================= ========
stale-pop      pop takes the distance stored in the queue word               38
no-clear       START does not clear the banks                                1
sweep-race     sweep reads rows before old-bound decisions are written       3
count-done     termination ignores queued vertices and chain passes          68
no-overflow    a full queue starts no sweep                                  3
bound32        bound formed in 32 bits                                       22
wrap-sum       sum wraps instead of saturating                               21
accept-delta0  DELTA 0 accepted                                              1
============== ============================================================= ========

The model has no cycle timing of its own beyond the order of its steps. The
literal timing of the sweep race is set up by hand, because the step model's
chain lag makes it rare in random graphs. Resets, the clock crossing and the
crossbar back-pressure are not in the model.

Model checking
--------------

The bank pipeline with its table, and the window, sweep and termination
protocol, are model-checked in Murphi. What the models leave out, what they
found, and the decisions they forced are recorded in the document *Model
checking*. The testbench has no case aimed at their counterexamples yet.
The bank model follows the built sweep rule (Bank pipeline), with both
waits and the seven-slot limit, at a table depth of 3, the smallest at which
two outstanding pushes leave room for a sweep row. Its queue write is a free
input, so the arbitration among the four banks is covered only by the
testbench's runs and the bank's assertions.
