Sustained rate of the workload run
==================================

The engine testbench's workload run (``make bench``, ``+test=workload``:
DELTA 256, adjacency lists of 4 to 20 edges, destinations uniform over all
8,192 vertices, every fetch answered at once) measures the sustained rate
against the specification's 8,000 relaxations per 1,000 core cycles, one per
tile per cycle. On the specified graph (seed 1) it now gives 8,000.0, which
is the ceiling: every tile relaxes an edge in every core cycle of its
window.

Counting
--------

The bench used to count the edge words taken on the lanes over 8,192 core
cycles. That count includes the rise in fill of each lane's 130 words of
storage (the lane stage's two entries and the 128-word edge buffer), so it
gave 8,019.7 on seed 1, more than eight tiles can relax. The bench cannot
count relaxations inside the tiles: the sign-off bench may not reach inside
the design, and gatesim runs the same bench on netlists.

We now count lane words only between cycles in which the lane is held by
``edge_tready`` with a word waiting. The lane stage and the edge buffer are
then full as the writer sees them, so the words taken up to that cycle equal
the words that the tile has read by a core edge that the phase of the two
clocks fixes. The clocks return to the same phase every 1,000 core cycles
(1,111 noc cycles at 1.111 ns). Each lane's window therefore runs from its
first held cycle in the first two such periods to its last held cycle at the
same phase at least 8,000 core cycles later, and its words are the words read
in exactly the window's core cycles. The tile reads at most one word a cycle,
so a lane cannot count more than its window's cycles, and the figure cannot
pass 8,000. A lane that is not held at the end of the trace gives a lower
bound, and one never held at the start loses 130 words. Neither case occurred
on the four graphs below.

We checked the method against a copy of the bench that counts each tile's
relaxations in the RTL (``relax.sum_load``) over the same windows. That copy
is not in the repository. On all four graphs every lane's count equalled its
tile's relaxations exactly, for example on seed 3::

    workload: lane 7, noc cycles 120 to 11230: 9709 edges in 10000 core cycles; 9709 cycles moving, 799 held, 602 with no word
    PROBE tile 7: 9709 relaxations in 10000 core cycles

Results
-------

``make bench`` runs seed 1. The other graphs were run as
``bench +test=workload +seed=N +period_ns=1.111`` on the same build (RTL of
the working tree with the asynchronous reset synchronizers and the
registered stream grant). The bench holds the goal on seed 1 only.

====== ============================ ======================== ========================
graph  lane words over 8,192 cycles lane words, 8,000 cycles held-to-held windows
       (earlier record)             from the same mark       (``relax_per_kcycle``)
====== ============================ ======================== ========================
seed 1 8,019.7                      8,020.9                  8,000.0
seed 2 8,016.5                      8,025.4                  8,000.0
seed 3 7,949.0                      7,972.5                  7,970.9
seed 4 8,045.3                      8,038.4                  7,991.3
====== ============================ ======================== ========================

The middle column is printed by the run for comparison and still contains the
buffers' fill. Windows are 9,000 to 10,000 core cycles, because each lane's
last held cycle at the starting phase is taken.

Where the cycles go
-------------------

On seeds 1 and 2 no tile loses a cycle. On seeds 3 and 4 the loss comes from
tiles that run out of work, not from back-pressure. A second probe copy of the
bench sorted every core cycle of the trace (11,001 cycles) in which a tile did
not relax:

=============================================== ============= ===============
cause, tile cycles without a relaxation         seed 3        seed 4
=============================================== ============= ===============
word waiting, update output blocked             0             0
no word, fetch in flight                        20 (t7)       89 (t5, t6, t7)
no word, pops under way in the frontier         18 (t7)       43 (t5, t6, t7)
no word, frontier empty, a bank sweeping        19 (t7)       92 (t6, t7)
no word, frontier empty, rows flagged, no sweep 245 (t1, t7)  0
=============================================== ============= ===============

On seed 3, tile 7 runs dry twice, for 105 and 184 cycles (from 7,845 and
9,790 ns), with its remaining vertices flagged above the window and nothing
queued. Its share of the window is done while the engine minimum is held by
other tiles, and the bound steps 30 times in the trace. On seed 4, tiles 5
to 7 wait for sweeps at window steps and for the round trip of a fetch after
a pop. The figure therefore depends on the graph, and a run that stays
inside the window for its whole span holds 8,000.

Sweep rule
----------

The first measurement gave 5,188.2 (old count), with the lanes held by
``edge_tready`` in 41% of cycles. Sweep rows took every free slot of the
single-port bank and left no read-free cycle for write-backs, so the table's
reserve dropped ``upd_in_ready``. The fix in ``rlx_bank`` lets a sweep row
give up its slot while a write-back waits, except for a single dirty entry
that can retire in the same cycle, and after seven slots given up it goes
anyway. That raised the old count to 8,019.7, with the lanes held in 9.8% of
cycles and bank ready low in 0.3%.

Open
----

The goal sits at the ceiling, so a single lost cycle on seed 1 fails it. A
change that moves the timing of a window step (for example in the request
stream) can do that without any loss of throughput in the banks. Narrow
windows with large weights stay slow (DELTA 1, weights up to 1,000: about one
fetch per 200 cycles), because every step of the bound costs a 256-row sweep.
