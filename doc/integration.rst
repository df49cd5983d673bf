Titawin-RLX integration notes
=============================

The engine is delivered as one hard block, ``rlx_engine``, with its eight
``rlx_tile`` copies inside. Chip integration places it beside the HBM
controller on its east side and connects the edge lanes, the request/result
stream, status, clocks, reset and scan. The ports and their behaviour are given
in *Titawin-RLX interface*, and the design in *Titawin-RLX specification*.

Views
-----

``make views-a0`` and ``make views-b0`` (or ``make views`` for both) write
the hand-off views of both levels under ``build/handoff/``: GDS, the LEF
abstract, Liberty at SS, TT and FF, the final netlist, SPEF a corner and the
SDC of each mode. Each corner's SPEF is the one extraction, because the kit
has one set of extraction rules. The views of the current RTL's layouts
(the fourth release run, all four levels signed off) have not been
written yet.

Clocks and reset
----------------

``core_clk`` (1.111 ns) and ``noc_clk`` (1.000 ns) are asynchronous to each
other and need no phase relation. Both enter on the north edge. The only
crossings inside are the eight edge buffers and the reset synchronizers, so
the integrator's own timing can treat the two clocks as unrelated.

``rst_n`` is asynchronous and active low, and it must stay low for at least
10 ns. The engine's reset asserts asynchronously as soon as ``rst_n`` falls
and is released through two flops in each clock domain, the lane side last,
so ``edge_tready`` rises only once the whole engine is out of reset.

Pins and edges
--------------

The edge lanes (``edge_*``) enter on the south edge on M7, each lane below
its own tile. The request/result stream (``req_*``) is on the west edge. Status,
clocks, reset and scan are on the north edge. No pin is on the east edge, so
the B0 revision can give up its east strip to the HBM controller.

B0 outline and pin map
----------------------

In revision B0 each tile gives up the east 5% of its width, and the engine
is assembled from the narrower tiles in the same arrangement, so the chip
can move the HBM controller closer on the engine's east side. A0's tile plan
already keeps that strip free of macros, halos and north pins, so nothing
but the tile's east pins moves.

B0 has A0's synthesized netlist, constraints and ports. It is placed again
and its scan chains are stitched again by location, so the order of the
flops in each chain differs from A0's, and only the functional logic is
equal to A0's. Each revision's final netlist in its hand-off views gives its
own chain order, and each revision needs its own test patterns.

=============== ===================== ===================== ==========================
block           A0 (um)               B0 (um)               source
=============== ===================== ===================== ==========================
``rlx_tile``    152.226 x 84.780      144.612 x 84.780      fourth release run
``rlx_engine``  655.398 x 273.780     624.942 x 273.780     fourth release run
=============== ===================== ===================== ==========================

The B0 tile is cut to a whole site below 95% of A0's width, which removes
7.614 um. A0's outline is the specification's, fixed in the tile's
settings. The B0 tile's final layout fills 58.0% of its core (A0's
55.8%).
The engine keeps its 6 um margins and tile channels of 11.5 um, which fall
to 11.34, 11.77 and 11.34 um once the tiles are put on the 0.432 um column
grid. That leaves the height and the 12 um limit on the channels as they are.

The pin map below gives where each group of ports lies in B0. The tile's
north and west pins keep A0's name, layer and box, and its east pins keep
A0's order and height. ``make compare-pins`` compares the two tiles' final
DEFs on exactly these points.

=========== =================================== ===== ==========================================
edge        ports                               layer B0 position
=========== =================================== ===== ==========================================
tile north  configuration, window, updates,     M5    as A0, x 1.152 to 143.448
            clocks, test, ``cfg_tile_id``,
            lanes, requests
tile west   ``min_in_*``                        M4    as A0, y 29.904 to 49.320
tile east   ``min_out_*``                       M4    x 144.612, A0's y and order
engine west ``req_*``                           M4    as A0, level with the spine
engine      ``edge_*``                          M7    below each lane's tile, moved with its
south                                                 column
engine      status, clocks, reset, scan         M7    over the middle of the die, 15.2 um west
north                                                 of A0's place
engine east none                                \-    \-
=========== =================================== ===== ==========================================

Timing budgets
--------------

The engine keeps the budgets below at its ports, counted from the mean clock
arrival at its registers. The integrator's logic must fit in the rest of the
period.

=============== ============ ===================================
ports           clock        delay outside the engine
=============== ============ ===================================
``edge_*`` in   ``noc_clk``  450 ps
``edge_tready`` ``noc_clk``  450 ps
``req_*`` out   ``core_clk`` 500 ps
``req_tready``  ``core_clk`` 500 ps
``status_*``    ``core_clk`` 450 ps
scan            shift        20% of 10 ns
=============== ============ ===================================

Power
-----

Signals use M1 to M7. The engine grid is on M8 and M9, and the chip's grid
or bumps connect to its M9 straps. The static IR drop inside the engine is
held to 2% of the supply from M9 down to the tiles' M6 supply pins, and to 1%
inside each tile, so the chip grid above M9 must hold its own drop within what
the chip's budget leaves. On the routed layouts, with each tile drawing
its own run's power, the engine's drop is 1.44% (VDD) and 1.22% (VSS) in
A0 and 1.61% and 1.35% in B0, and each tile's 0.85% and 0.93% in A0 and 0.77%
and 0.93% in B0 (the fourth release run's sign-off runs). The engine draws
158.5 mW in A0 and 157.1 mW in B0 over the engine bench's workload
window, of which the tiles draw 16.97 mW each in A0 and 16.82 mW in B0
(each tile's own workload run).
Power figures count each SRAM at 1.2 mW, and the SRAM timing rests on the
kit's one abstract view, so both are estimates.

Scan
----

The engine has eleven chains (``scan_in[10:0]``, ``scan_out[10:0]``): one
``core_clk`` chain per tile, one for the top's own ``core_clk`` registers, one
``noc_clk`` chain through the eight tiles, and one for the top's ``noc_clk``
registers. ``scan_en`` selects shift. Both clocks run at 10 ns in shift mode.
Every clock gate is transparent while ``scan_en`` is high.
