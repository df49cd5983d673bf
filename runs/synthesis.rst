Synthesis of both levels
========================

``make synth-tile synth-engine`` runs ORFS's Yosys step with our own script
(``flow/synth.tcl``) at the slow corner. The counts below are from
``scripts/cell_count.py`` on the synthesized netlists of the RTL at commit
``adf906f``.

================ ========== ========== ======= =========== ====== =========
level            cells      logic      flops   clock gates SLVT   slack
================ ========== ========== ======= =========== ====== =========
``rlx_tile``     23,039     21,558     4,914   153         0%     +14.7 ps
``rlx_engine``   40,394     36,329     6,162   128         0%     +320 ps
================ ========== ========== ======= =========== ====== =========

Slack is at SS with ideal clocks and no wires (``scripts/synth_timing.tcl``).
The tile's worst paths are the edge buffer's ready register on ``noc_clk`` and
the frontier's queue count on ``core_clk`` (+40 ps).

PENDING_DEPTH trial on the tile: depth 4 gives 19,576 cells, 8 gives 23,039
and 12 gives 25,958. Depth 8 is the one nearest the planned 23,000, and the
bench holds the rate at 8, so it stays.

When ABC was allowed SLVT cells it took them regardless of slack: 22% of the
tile and 25.2% of the engine with 412 ps to spare, which fails the 25% limit.
ABC now maps with LVT and RVT only, and SLVT is left to the resizer. This
cost the tile 30 to 55 ps at synthesis. ABC's area script gave the engine
48,066 cells and was not kept.

The top is 2.5 times its planned 16,000 cells. The crossbar alone is about
35,000, because each source may send two updates a cycle and each of the
sixteen bank-pair ports picks among all 64 buffer entries. Nothing is padded
or cut, and the specification records the size. A leaner allocator that picks
each source's head entry per port first is the obvious next step.
