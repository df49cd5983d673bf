Engine floorplan, clock tree and routing runs
=============================================

These runs took the engine from the 43.6 um spine of the placement record to
a routed database, with ``make place-engine cts-engine route-engine
eco-engine final-engine``. The engine places the tile's abstract eight
times. Its LEF comes from the placed tile, its timing views from the tile
with its clock tree built (``build/rlx_tile/views_cts``) for the tree and
routing stages, and from the routed tile (``build/rlx_tile/views``) for the
ECO and final stages. Slack is in ps at SS (setup) and FF (hold), from
placement or global-route parasitics unless marked extracted, through the
one-view SRAM Liberty copies, so every figure is an estimate.

Spine height
------------

The placement record ended on a 43.6 um spine with a global-route overflow
estimate of 71,264, spread over every layer (M2 17,775, M4 14,559, M6
17,190, M7 20,513). The spine holds 6,819 um2 of cells in about 28,000 um2,
so the cells themselves fit. The wires do not. Each of the eight crossbar
sources sends two 46-bit read ports to all sixteen target ports, and the
grant stage returns 8-bit entry selections from every target port to every
source, so some 2,000 to 2,300 wires cross the middle of the spine. At
43.6 um the spine has about 2,150 horizontal tracks on M2, M4 and M6
together, less the rails, straps and pin access.

The spine was raised to 92.2 um, the next height on the M8 pattern near
86 um (``spine_target`` in ``flow/rlx_engine/settings.tcl``). The core is
now 655.4 x 273.8 um. The utilization and aspect bounds of the floorplan
check were moved with it, to 55 to 75% and 2.2 to 2.7, around this
floorplan's 61.3% and 2.39.

===================================== =============== ===============
figure                                43.6 um spine   92.2 um spine
===================================== =============== ===============
core (um)                             655.4 x 225.2   655.4 x 273.8
utilization                           74.6%           61.3%
setup core_clk / noc_clk (placed)     +2.1 / +188     +45.6 / +124.2
overflow estimate (0.30, 2 rounds)    71,264          19,558
global route (0.10, 100 rounds)       not converged   0
===================================== =============== ===============

The estimate at placement reserves 30% of every layer and stops after two
extra rounds. With the route stage's own settings (adjustment 0.10, up to
100 rounds) a global route of the placement of 01:43 ended with no
overflow. The estimate's remaining overflow is all vertical, on M7 over the
lower row (capacity 0 in the gcells beside the M7 straps over the tiles),
where the lanes climb from their south-edge pins.

Clock tree
----------

The tiles bring their own trees: their views state a clock insertion of
146 to 269 ps at SS. A first tree took the tiles' clock pins off the clock
nets, as the tile does with its SRAMs, and joined them afterwards to nets
within two buffers of the root. All eight landed on one net, with drivers
up to 360 um away, and setup stood at -580.6 ps before repair (hold at FF
-234.7 ps). The tiles now stay sinks of their clocks' trees
(``tree_clock_masters``), and the tree builder balances them by the
insertion delay in their views. The spine's registers then arrive at 647 ps
mean at SS (spread 130 ps), against 269 ps inside the tile.

===================================== ============== ==============
figure                                tiles joined   tiles as sinks
===================================== ============== ==============
setup core_clk, before repair         -580.6         -266.1
hold core_clk FF, before repair       -234.7         -82.1
setup core_clk, after repair          not run        -28.6 (2)
setup noc_clk, after repair           not run        -46.1 (6)
hold noc_clk FF, after repair         not run        -22.4 (115)
hold buffers                          not run        7,062
===================================== ============== ==============

The worst setup path after repair runs from tile 7's ``req_tvalid``
through the stream multiplexer back into tile 7's ``req_tready``, a
combinational path across the top::

    368.9  clock network delay (propagated)
    418.9  787.8 v tile[7].u_tile/req_tvalid (rlx_tile)
    ...
    104.8 1362.5 v tile[7].u_tile/req_tready (rlx_tile)
   -115.9 1333.9   library setup time
    -28.6   slack (VIOLATED)

The worst noc_clk setup path starts at ``edge_tvalid`` and passes seven
hold buffers in the lane stage on its way to the stage's ready register
(-103.6 ps at SS in the first tree). Hold repair at both corners put them
there, because the port's minimum input delay counts from the spine's mean
clock arrival.

Pin access
----------

The first routing attempt stopped at pin access, before global routing::

    [ERROR DRT-0073] No access point for tile\[4\].u_tile/min_in_dist[0] (rlx_tile).
    [ERROR DRT-0073] No access point for tile\[0\].u_tile/upd_in_data[61] (rlx_tile).

Access points are computed once for each kind of instance, so each line
stands for its whole row. Two faults were behind them:

- The tile's M5 supply straps run to its north edge, and a strap lies 48 nm
  from ``upd_in_data[61]``, closer than the 72 nm that a wide M5 shape
  needs. The abstract also carried via stacks that stand 23 nm beyond the
  tile's outline. ``flow/abstract.tcl`` now clips every obstruction to the
  outline and keeps no obstruction on the pin layers in the 0.3 um pin
  strips. The spacing fault was the tile's own; from tile run 4 the straps
  end a row below the north edge.
- Mirrored about x, the tile's west and east pins (M4) fell between the
  engine's M4 tracks, with 264 DRT-0418 warnings. The upper row now moves
  18 nm down onto the M4 tracks (``flow/rlx_engine/floorplan.tcl``), well
  inside the M8 straps' cover of the tiles' M6 supply rows.

A pin-access run on the new floorplan found every pin, with no DRT-0418
warning.

Second run, on tile run 4
-------------------------

The second run rebuilt the engine on a new checkout from synthesis, on the
abstract of tile run 4's placement and the views of tile run 4's first tree
(the one with each SRAM clock pin on its leaf; the tile's tree was rebuilt
after the engine's tree had started). Its floorplan keeps every row a row
inside the die's south and north edges, as the tile does, with the M8
straps at the same places on the die. Figures in ps, with the number of
failing endpoints in parentheses:

====================================== ==================== ====================
figure                                 core_clk             noc_clk
====================================== ==================== ====================
setup, placed (ideal clocks)           +44.3                +118.8
setup after tree, before repair        -245.0 (369)         -240.8 (11)
hold FF after tree, before repair      -101.7 (2,224)       -124.3 (505)
setup after tree and repair            -1.9 (1)             -15.2 (2)
hold FF after tree and repair          +8.8                 -87.5 (303)
register arrival at SS, min to max     663.7 to 806.6       513.6 to 802.2
global route, before repair            -54.6 (135)          -167.9 (124)
global route, repair round 1           -31.9 (84)           -44.4 (8)
global route, repair round 2           -13.6 (4)            -41.6 (4)
hold FF after round 2                  +4.5                 -31.5 (20)
====================================== ==================== ====================

The tree stage inserted 896 tree cells and 8,140 hold buffers. Of the
4,554 hold endpoints that failed at FF before repair, 1,748 ran between the
engine's own registers, 680 came from the tiles and 301 from input ports.
The worst was a scan stitch (a register's QN into the next one's SI) from
an ungated branch of the crossbar's tree into one behind a clock gate,
which the tree builder clocked 120 ps later. The noc_clk tree spreads its registers over 289 ps at SS:
the lane stages' ungated registers arrive up to 829 ps, their clock gates
from 342 ps, and hold repair left 303 endpoints where it would have broken
setup.

Global routing with 30% of M2 reserved (0.10 on the other layers) ended
with no overflow; M2 was 25.4% used, M4 22.3%, M7 0.4%. Repair ran in two
rounds, each followed by a new global route (see the tile's Run 4 for the
incremental router's failure).

The detailed route started from the saved global routes and stopped, as set,
after its fifth pass: 30,008 markers after the first, then 6,884, 5,489,
165 and 25 (M3 and M4 spacing and shorts, one V3 cut spacing). The first
pass took about 40 minutes and the second about 45 at twelve threads
(peak 27.6 GB), beside the tile's routing.

===================================== ==================== ====================
figure (extracted, final tile views)  core_clk             noc_clk
===================================== ==================== ====================
setup before ECO                      -24.7 (9)            -5.8 (1)
setup after ECO                       +3.2                 +28.7
hold FF                               -15.3 (326)          -45.6 (134)
hold SS                               -29.7 (173)          -28.4 (5)
===================================== ==================== ====================

The ECO swapped 128 cells to SLVT. Hold, which the flavor swaps do not
repair, misses on 460 endpoints at FF. The route stage had ended at +4.5
ps on core_clk and -31.5 ps on 20 noc_clk endpoints, with the tile's views
from its tree stage and global-route parasitics; with the routed tile's
views and extracted parasitics the misses grow. The final stage (``make final-engine``)
placed 2,202,885 fill cells and wrote the GDS with the tile's GDS merged
(321 MB) and the final parasitics; its report gives the same slack as the
ECO's. The 25 router markers, the hold misses and the whole sign-off run
are open. The routed picture is ``runs/images/rlx_engine_routed.png``.

Grid ECO
--------

Engine run 2's whole sign-off run (*Sign-off runs*) traced its routing
markers, its one short and its M6.W.2 class to supply vias, and
``flow/rlx_engine/grid_eco.tcl`` mends them on the routed database, after
the timing ECO (``make eco-engine`` runs it as the stage's last step; the
tile has no such step). No cell moves and no signal wire is touched:

- The M5 to M8 stacks span the 1.0 um M8 straps with 13 cut rows of V5 and
  V6, with a grid generator's M6 patch of the same height, so each leaves
  an M6 bar 0.97 to 0.99 um tall where the deck allows 0.64 um. All 3,968
  arrays get 8 rows (M6 0.60 and 0.58 um) and the 1,984 patches 0.60 um.
- The rail stacks (V2 to V4 and their M3 patch) of the first M5 strap pair
  begin 8 nm east of the west pins' ends on M4; 268 of them within 0.5 um
  of a west pin are removed, so the rails there are fed by the next pair,
  5.4 um east. So are the stacks under the router's three markers in the
  spine.

A trial on a copy of the ECO's database (the grid step, then
``flow/finish.tcl`` into a folder of its own) was judged by ``signoff run
signoff/rlx_engine.toml --only grid,routing,drc,lvs -D
engine_build=FOLDER``: grid passes, routing passes with no marker (25
before), and the GDS trace finds no short (one before). DRC on the 370
sampled windows has no M6.W.2 marker (690 before), the same 8 M4.S.2
markers, which lie inside tile[0] and tile[2] where the tile's west pins
end 8 nm from its own rail stacks, and 3 markers of a new class,
V7.M7.EN.1, on M5 to M8 stacks: the 8-row V6 arrays no longer carry M7
11 nm past the end cuts of the 13-row V7 arrays above them. Why only
three of the sampled stacks break it has not been analysed. A first trial
without the M3 and M6 patch edits had left 5 routing markers on the M3
patches and the M6.W.2 bars in the GDS. The grid ECO then ran in the build
(``make final-engine``), whose final DEF is byte for byte the trial's. Its drop has not been judged: power and IR were
not part of the trial, and 8 cut rows in place of 13 raise the resistance
of each M5 to M8 stack.

A hold ECO was tried on the same copy (``repair_timing -hold`` at FF with a
10 ps margin on the extracted parasitics, new cells placed around locked
routed ones, their nets routed again): it added 806 buffers, and the
incremental global route stopped with GRT-0116 (congestion). It is not in
the flow; engine hold stays open.
