Titawin-RLX design review
=========================

The architecture was reviewed before design work by readers who had no part
in it, working concrete cases through it. Findings R1 to R9 came from that
review, and S1 to S6 from a second review of the same architecture. D1 to
D7 were found in the built design, D1 to D5 by the engine testbench, the
flow's synthesis, gate simulation, flat timing and the own clock check in
that order, and D6 and D7 at the engine's ports. Each row gives the
failing case, its severity, the fix taken into the specification or the
reason for none, and where the case is covered. Testbench runs are named
by their ``+test=`` name, and the Murphi models by their names in *Model
checking*. The reference model (``model/rlx_reference.py``) and the rate
model (``model/rlx_rate.py``) have been run, with the results given in
*Titawin-RLX specification*, sections "Reference model" and "Sustained
rate". The testbench runs, the Murphi models and the sign-off checks named
below are where the cases are covered. Apart from the figures quoted in D1,
D2, D4, D7, R7 and S6, this table does not record their results.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - One register per crossbar input and round-robin per output give about
       4,950 updates per 1,000 cycles on uniform destinations, because of
       head-of-line blocking. A conflict-free rotation pattern hid it.
     - high
     - Each crossbar source keeps an 8-entry buffer, searched per target
       port, and each tile takes up to two updates a cycle, one for each
       pair of banks.
     - rate model table, ``workload``
   * - R2
     - Path s, a, b across three tiles. When (a, 5) commits and a is queued,
       no fetch, edge, update or flag is in flight, so a count of those ends
       the run and b dumps as infinity.
     - high
     - A per-tile idle bit that includes both queues travels the row chains.
       Done needs 32 cycles in a row with both chains idle, the crossbar and
       request stream empty and no update sent, which covers two passes of
       the chains.
     - window and termination model with ``rlx_window_fault4``, reference
       model chain cases, ``chain``
   * - R3
     - DELTA 16, 200 zero-weight edges into one tile. The queue takes 128,
       72 stay flagged, the minimum stays 0, the bound never moves and no
       sweep runs.
     - high
     - A per-bank overflow bit starts a sweep when the queue has room again.
       The engine minimum covers flagged and queued vertices.
     - window and termination model (depth-1 queues), reference model
       fanout case, ``fanout``
   * - R4
     - DELTA 0x8000_0000 with minimum 0x8000_0001 gives a 32-bit bound of 1.
       DELTA 0 admits nothing at the minimum. A saturated distance is never
       below a saturated bound.
     - high
     - The bound is formed and compared in 33 bits. DELTA 0 is refused with
       ``status_error``. The reference model saturates the same way.
     - reference model saturating cases, ``delta`` (DELTA 1 and 0),
       ``random`` (DELTA 2^31 on odd seeds), ``rerun`` (DELTA 2^32-1),
       ``errors``
   * - R5
     - Tile and engine each had the whole 3% IR limit, but their drops add,
       so a cell could see nearly 6%.
     - high
     - The tile gets 1% from its M6 pins and the engine grid 2%.
     - tile and engine IR sign-off, flat sum script
   * - R6
     - The kit's SRAM Liberty charges 1.345 pJ every clock edge on top of
       the 1.2 mW per macro, three to five times the specified power.
     - high
     - Flow and sign-off read run-time Liberty copies without internal-power
       groups, made by a committed script. Power figures are estimates.
     - tile power report, each macro at 1.2 to 1.35 mW
   * - R7
     - With every update improving, depth 4 loses rate against depth 8 and
       12. Picking the depth for 23,000 cells alone can lose the rate.
     - medium
     - The rate model, with the crossbar and sweep rule as built, holds
       8,000 from depth 9 with sweeps running (7,999.4 at depth 8, seed 1)
       and from depth 8 without. ``PENDING_DEPTH`` stays 8, below that
       floor, because the ``workload`` run holds the goal at depth 8
       (8,019.7) and gains nothing at depth 9 or 12. Depth 8 gives 23,039
       tile cells.
     - rate model table, ``workload`` with seeds 1 to 4 at depths 8, 9
       and 12
   * - R8
     - The configuration path from the lane on ``noc_clk`` into the decoder
       on ``core_clk`` was an unlisted crossing.
     - medium
     - Configuration words pass through tile 0's edge buffer and leave on
       ``cfg_`` on ``core_clk``.
     - crossing check at both levels, ``basic``, ``errors``
   * - R9
     - A cell ceiling of 46,000 lets a tile of 69,000 cells pass the size
       check.
     - medium
     - None. The ceiling is twice each level's estimate because synthesis
       settings alone move the count by half. The planned sizes are held by
       the project's own count at synthesis. The tile holds its size, and
       the top does not (D2).
     - cell count at synthesis
   * - S1
     - Vertex v is queued at 50 and improved to 40 before its pop. If the pop
       takes the distance from the queue word, or a flagged vertex is not
       queued twice, v's edges are relaxed with 50 only, and vertices beyond
       v end 10 too far.
     - high
     - The pop is an operation in the owning bank's pipeline, ordered with
       updates. It returns the current distance and clears the queued bit,
       so a later improvement queues v again.
     - bank pipeline model, reference model queued-improvement case,
       ``fanout``, ``random``
   * - S2
     - Nothing wrote infinity into the banks before a run. A second run from
       another source keeps distances of the first, so vertex 5 stays at 3
       where it should be 40.
     - high
     - Every accepted START clears all 256 rows of every bank and empties
       tables, queues and fetch lists. The seed is sent only when every tile
       has finished clearing.
     - reference model two-runs case, ``rerun``
   * - S3
     - DELTA 10. An update of v to 200 is compared with the old bound 110
       while the sweep for the new bound 210 reads v's row before v's flag is
       written. v stays flagged at 200, the bound stays 210 and the run never
       ends.
     - high
     - Sweep rows enter the bank pipeline behind every update already in it,
       and both compare with the same registered bound in the merge stage.
     - window and termination model with ``rlx_window_fault3``, bank
       pipeline model, reference model sweep-race case, ``delta``,
       ``random``
   * - S4
     - The engine IR check had no power for the eight tiles. Their macros
       alone take 76.8 mW, about 122 mA at 0.63 V, so the check saw only the
       top's cells and would pass a weak grid.
     - high
     - The engine analysis draws each tile's total power from tile sign-off,
       macros and logic, at its M6 supply pins.
     - engine IR sign-off in A0 and B0
   * - S5
     - A 1.05 ns reset pulse is caught by ``noc_clk`` and can be missed by
       ``core_clk``, leaving the edge buffer pointers apart. A long pulse
       could release the lane side first and accept a word while the core
       side is in reset.
     - high
     - ``rst_n`` must stay low for at least 10 ns. The lane side leaves reset
       only after the core side, and ``edge_tready`` stays low until then.
     - ``reset``
   * - S6
     - With one send per crossbar input, an input that loses arbitration
       keeps a backlog it cannot drain, and the rate stays below 8,000.
     - high
     - Each crossbar source accepts up to two grants a cycle, for different
       target ports. At depth 8 the rate model gives 7,931.3 with one send
       and 7,999.5 with two through a single-stage allocator, and 7,999.4
       through the crossbar as built.
     - rate model table, ``workload``
   * - D1
     - Sweep rows starve write-backs, and ``workload`` takes 5,188
       relaxations per 1,000 cycles. The bound steps every few hundred cycles, so each bank
       sweeps about half the time. Sweep rows took every free slot and
       always read the SRAM, and a write-back retires only in a cycle
       without a read. Dirty entries filled the table, ready fell through
       its reserve rule, and the crossbar buffers filled behind it.
     - high
     - A sweep row gives its slot to a waiting write-back, except when a
       single dirty entry retires in the same cycle, and goes anyway after
       seven slots given up. ``workload`` then gives 8,019.7.
     - ``workload`` figure, rate model row "sweep ahead of write-back"
   * - D2
     - Top size 40,000 cells against 16,000 planned. The flow's synthesis
       gives 40,394 cells, 35,353 of them in the crossbar, whose two sends
       per source and round robin over sixteen target ports cost the size.
       A first engine placement with a 27.4 um spine overflowed global
       routing.
     - medium
     - None in the logic, because the rate needs two sends (R1, S6), and
       nothing is padded or cut. The specification takes the synthesized
       size as the size of the top, and the spine is widened to about
       43.6 um. That spine still overflowed global routing by 71,264, and
       the engine now has a 92.2 um spine, which routes globally with no
       overflow.
     - cell count at synthesis, engine placement and routing
   * - D3
     - Gate simulation of engine run 2 from random and all-ones starts
       fails. The reset synchronizers were plain flops without a reset, so
       ``noc_rst_n`` read high for up to three ``noc_clk`` edges while
       ``rst_n`` was low. The edge buffer in each tile then ran on its start
       values and its assertions fired, and ``edge_tready`` could rise while
       the logic behind it was still in reset.
     - high
     - Both synchronizers are made of the kit's flop with asynchronous
       clear, cleared by ``rst_n`` and released through two flops. The
       ``noc_clk`` pair samples ``core_rst_n``, so the lane side still leaves
       reset last. The four flops stay out of the scan chains.
     - gatesim, ``reset``, crossing check
   * - D4
     - Flat timing of engine run 2 with its eight tiles misses setup at SS
       by 48.9 ps on the request stream. A tile's ``req_tvalid`` went through
       the stream mux's arbitration and came back as that tile's
       ``req_tready`` in the same cycle, into a clock-gate enable in the
       tile.
     - high
     - Each tile's ``req_tready`` is a grant register in the mux, chosen a
       cycle ahead among the waiting tiles and given only when the output
       skid buffer will have room. With no other tile waiting, the tile just
       served is granted again, so a single tile keeps one beat a cycle. The
       tile is unchanged.
     - ``stalls``, ``workload``, every run's dump, flat timing
   * - D5
     - The engine's clock budget counted 350 ps of latency below the
       spine's centre, the tile's own budget. The routed tile's insertion
       alone is about 230 ps at SS, so engine run 6's trunk read 580 ps
       (``core_clk``) and 534 ps (``noc_clk``) below the centre, and no
       trunk across a 655 um die could meet it.
     - low
     - The specification derives the engine's budget from the trunk to the
       farthest tile pin (about 295 um) and the tile's insertion: 600 ps
       below the centre, with up to 60 ps of derate loss on paths between
       the engine and a tile. Both levels' setup checks include that loss.
     - own clock check, setup in the engine's sign-off and flat timing
   * - D6
     - A reset that falls between clock edges while the lanes stream: the
       synchronizers clear at once, but ``edge_tready`` and ``req_tvalid``
       of the engine, and the tile's ``edge_tready``, ``req_tvalid`` and
       ``upd_in_ready``, were plain registers cleared at the next edge. At
       that edge each lane and the request stream completed a transfer into
       logic already in reset, and the word was lost (a SOURCE offered as
       reset asserts reads 0 afterwards).
     - high
     - Each of the five outputs is its register ANDed with its domain's
       synchronized reset, so it is low from the fall of ``rst_n``. The
       reset feedthroughs carry no transition in their clock. The
       ``core_rst_n`` ones are false paths at both levels, the
       ``noc_rst_n`` ones at the engine, and the tile still meets a budget
       on its own.
     - ``reset`` (engine), ``ports`` (tile), with the assertions behind the
       false paths
   * - D7
     - Sustained rate with every lane supplied (DELTA 0xFFFF_FFFF, or
       weights of 1 to 20 at DELTA 256) reads 7,880.4 to 7,951.2. In an
       overflow sweep every flagged row below the bound becomes a push, the
       four banks share one queue write a cycle, and entries that hold
       waiting pushes fill the table and drop ``upd_in_ready``.
     - high
     - A sweep row also gives its slot while two or more pushes of its bank
       are outstanding, within the same seven-slot limit. The sustained
       runs read 8,000.0, and narrow windows run as fast as before.
     - ``sustained``, ``delta``, ``fanout``, ``rlx_bank`` model

Runs that cover R1 to R8
------------------------

The last run of each case on record, with its result. Sign-off runs are
those of *Sign-off runs*; bench runs were run inside them. The tile's
runs below used the engine testbench, which was then the tile's sign-off
bench. The tile is now signed off with its own testbench (``ports`` and
``workload``), and the engine testbench's runs named here run in the
engine's sign-off only.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - id
     - run
     - result
   * - R1
     - ``workload`` in the tile's whole sign-off run, and ``signoff --only
       bench,mutants`` on the engine
     - 8,019.7 relaxations per 1,000 cycles
   * - R2
     - ``make model`` (``rlx_window_fault4``), ``chain`` in the tile's whole
       sign-off run
     - the fault is found and ``chain`` passes
   * - R3
     - ``make model``, ``fanout`` and ``fanout.sweep`` in the same run
     - pass
   * - R4
     - ``delta``, ``random``, ``rerun`` and ``errors`` in the same run
     - pass
   * - R5
     - the whole sign-off runs of tile run 4 and engine run 2 (ir), and the
       sum script (``make own-ir``) on their reports
     - tile within its 1% share on both rails (run 3: VDD 1.114%, VSS
       unsolved); engine 6.96% on VDD and 2.47% on VSS against its 2%, so
       the sums, 7.65% and 3.39%, miss the 3%. Open.
   * - R6
     - the tile's whole sign-off run of tile run 4 (power), ``make
       own-sram-power``
     - every SRAM 1.33 mW with leakage; the tile 15.82 mW
   * - R7
     - ``workload`` at depth 8 in the same run
     - 8,019.7 at 23,039 tile cells
   * - R8
     - crossings in the whole sign-off runs of tile run 4 and engine run 2
     - no failing crossing at either level (the engine's reset and its
       release into noc_clk are listed)

