Synthesis of both levels
========================

``make synth-tile synth-engine`` runs ORFS's Yosys step with our own script
(``flow/synth.tcl``) at the slow corner. The counts below are from
``scripts/cell_count.py`` on the synthesized netlists of the RTL at commit
``adf906f``, and for the tile's second row at commit ``4fc367e``.

================ ========== ========== ======= =========== ====== =========
level            cells      logic      flops   clock gates SLVT   slack
================ ========== ========== ======= =========== ====== =========
``rlx_tile``     23,039     21,558     4,914   153         0%     +14.7 ps
``rlx_tile``     23,051     21,575     4,914   153         0%     +38.5 ps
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

Delay cones
-----------

The tile's bound-gate enable missed setup by 2 to 17 ps on every routed run
from the eighth to the twelfth. Its enable is ``window_bound != bound``, and
``window_bound`` arrives 667 ps into the cycle. ABC sees every input at time 0,
so within the window module this compare was far from the deepest path, and
area recovery turned its 33-input OR into a chain of five AND gates behind
the XORs::

    window_bound[22] -> XOR2 -> AND4 -> AND5 -> AND4 -> AND4 -> AND3 -> INV -> ENA

The synthesis script now maps a short list of cones alone, ahead of the rest
of the module (``RLX_ABC_DELAY_CONES`` in the tile's ORFS settings). Mapped
alone, a cone is the deepest path that ABC sees, so it keeps its delay
mapping. The tile lists the bound gate's cone and the edge buffer's ready
register, whose input is ``edge_tvalid`` at 550 ps. Both cones stop at
register outputs.

================================================ ======== =========
path at SS, ideal clocks, no wires               before   after
================================================ ======== =========
``window_bound`` to ``bound_gate`` ENA           +86.4 ps +170.9 ps
``edge_tvalid`` to the edge buffer's ``ready_q`` +14.7 ps +38.5 ps
cells                                            23,039   23,051
================================================ ======== =========

The compare now maps to an XNOR and three levels of OR4. The ready path is
still eight gates deep after the input, because ABC cannot be told that
``edge_tvalid`` arrives late, so it gained less.

A cone that selects no cell stops synthesis, so that a renamed instance
cannot drop out of the list unseen. With ``RLX_ABC_DELAY_CONES="rlx_window
c:no_such_gate"`` on make's command line the run stopped as it should::

    delay cone: rlx_window c:no_such_gate, 0 objects.
    ERROR: TCL interpreter returned an error: synth: no cells in the cone of c:no_such_gate in rlx_window
