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
are open. The routed picture ``runs/images/rlx_engine_routed.png`` now
shows run 7 (its route stage, before the ECOs).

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

Power grid
----------

The whole sign-off run of engine run 2 (*Sign-off runs*) read a static
drop of 6.96% on VDD and 2.47% on VSS, against the engine's 2%, at the 65
feed points of each rail that stand in for the bump array. We traced both
figures to the grid and rebuilt it in ``flow/rlx_engine/pdn.tcl``.

The VDD drop gathers in one row. The spine's first row starts at y 91.8
um, and its VDD rail lies 20 nm outside the 1.0 um halo of the lower tiles.
The grid generator keeps the M5 straps a spacing clear of the halo, so over
each lower tile they began at y 92.317 um and laid no via stack on that
rail. Across the tile's 152 um the rail was fed only from the channels at
its two ends, and its cells' current made an arch along it, up to 26.5,
48.7, 33.1 and 37.6 mV over tiles 0 to 3.
The rows above, which the straps reach, stayed under 9 mV. The upper row's
halo edge lies 104 nm clear of its last rail, so the spine's north edge was
fed.

The tiles themselves read 13.7 to 15.4 mV on VDD and up to 17.3 mV on VSS,
so the grid would have failed without the row as well. Two things make
that drop. The M8 and M9 mesh was thin: per rail, 1.6 um of M9 every 25 um
and 1.0 um of M8 every 16.2 um, about 6.3 and 6.5 ohm a square at the
kit's 0.401 ohm a square, with a bump on every other M9 supply strap. And
the solver draws each tile's current at the middle and at both ends of
every M6 supply row (the centres of its pin shapes), while the M7 pairs
stood 4 um in from the tile's ends. The current report of run 2 shows it on
tile[1]'s row at y 31.6 um::

    M6,169.7920,31.6410,M6,174.0960,31.6410,1.097e-03
    M6,245.8890,31.6410,M7,246.0960,31.6410,1.437e-03
    M6,318.0960,31.6410,M6,321.9860,31.6410,1.423e-03

A milliampere or more ran along 4 um of the 0.288 um M6 pin at each end,
at 1.3 ohm a micron.

The new grid keeps the rails, the M5 straps and the tiles' M6 supply pins
and LEF as they were:

================================ ========================== ==========================
layer                            run 2                      new grid
================================ ========================== ==========================
M5 straps                        pairs every 5.4 um         the same, and down to the
                                                            spine's first rail
M5 to M8 stacks                  13 cut rows, M6 0.99 um    6 cut rows, M6 and M7
                                                            0.444 um, 1,984 stacks
M7 over the tiles                19 pairs, 8.0 um           21 pairs, 7.58 um, one at
                                                            each end and the middle
M8, each rail                    1.0 um every 16.2 um       1.0 um every 5.4 um
M9, each rail                    1.6 um every 25 um         1.5 um every 5.0 um
M8 and M9, ohm a square per rail 6.5 and 6.3                2.2 and 1.3
================================ ========================== ==========================

- The tiles' macro grids take a halo of 0.5 um on their spine side, so the
  M5 straps reach the first rail. The placement halo stays 1.0 um.
- M8 straps alternate every 2.7 um. Those on the tiles' M6 supply rows
  belong to the core grid and take the M5 via stacks. The others are in a
  second grid with no M5 connection, so the spine keeps the 1,984 stacks
  it had (1,342 of them in the spine) and its M6 and M7 tracks. Over the
  tiles all of them join the M7 straps, with 5,376 V7 arrays in place of
  1,672. The straps stay 1.0 um wide: from 1.2 um up, the grid generator
  dropped the straps in between, then 1.5 um or less away, for the LEF's
  1.0 um spacing of wide metal.
- M9 straps alternate every 2.5 um, 1.5 um wide with 1.0 um between them,
  and a supply strap is centred on every bump column.
- The M5 to M8 connection takes ``-max_rows 6``. At 8 rows the grid
  generator laid 7-row V7 arrays over 6-row V6 arrays on the 0.5 um M8
  straps that it adds in the north margin, where M7 would no longer carry
  11 nm past the V7 end cuts (V7.M7.EN.1). At 6 rows every array of the
  stack agrees: M7 is 0.444 um over V7 cuts spanning 0.422 um, and the M6
  bar is 0.444 um, under the deck's 0.64 um (M6.W.2). A stack of 6 rows has
  about 4.7 ohm, and a stack in the spine carries some tens of microamperes.
- During the grid generator's run, M4 blockages stand beside the ``req_*``
  pins, 0.5 um above and below each and 0.61 um into the die, so it lays no
  rail stack of the first M5 strap pair there (M4.S.2). It left out 250 of
  the 340 such stacks in the spine. The blockages are removed after it.

The grid ECO keeps only the removal of rail stacks under the router's
markers against a supply net; the via arrays and the west pins are now
the grid's own. The bump array no longer follows the first M9 strap of a
rail: ``scripts/power_sources.tcl`` places it on the die, supply bumps
from (18.75, 25.261) um and ground bumps 12.5 um east and 25 um north of
them, and fails when a bump finds no M9 strap of its rail. On the run 2
grid and on the new one it writes the committed
``signoff/rlx_engine.power.toml`` unchanged, line for line after the
header; with the VDD strap under the first bump removed it stops with
"no M9 strap of VDD under the bump at (18.75, 25.261) um".

The trial took the final database of engine run 2 after its grid ECO,
removed its supply wires and supply pins, and ran ``flow/pdn.tcl`` on it
(the same grid, shape for shape, as the run on ``1_floorplan.odb``). Its
placement, routing and netlist are run 2's, so the workload's power is the
same 140 mW, each tile counted with its own run's 15.82 mW. It was judged
by ``signoff run signoff/rlx_engine.toml --only ir -D engine_build=FOLDER
-j 2``::

    drop/VDD  1.4346 % (at most 2), 10 mV at max_length17732 (651.186, 49.14)
    drop/VSS  1.3229 % (at most 2), 9.26 mV at max_length17732 (651.186, 48.87)

=============================== ================ ================
worst drop (mV), VDD / VSS      run 2            new grid (trial)
=============================== ================ ================
rail                            6.96% / 2.47%    1.43% / 1.32%
spine's first row (y 91.8 um)   48.7 / 9.7       4.5 / 7.4
rest of the spine               8.9 / 9.3        5.1 / 7.0
tiles                           15.4 / 17.3      6.5 / 5.8
channels and side margins       16.5 / 16.5      10.0 / 9.3
south and north margins         10.9 / 15.4      5.1 / 4.9
IR sum with the tile            7.65% / 3.39%    2.13% / 2.25%
=============================== ================ ================

The IR sum is ``scripts/check_ir_sum.py`` on the tile's run 4 report and
the trial's report, which passes at 3% on both rails. The worst point now
is one BUFx16f (37 uW) in the 4.9 um margin east of tile[3], whose rail
runs 2.7 um to the margin's only M5 strap pair. The drop maps are
``runs/images/rlx_engine_ir_before.png`` (run 2) and
``runs/images/rlx_engine_ir_after.png`` (the trial), drawn by
``scripts/ir_map.py`` from the runs' ir folders: supply above ground, blue
for no drop to red at 14 mV (2%), white above, grey where no cell stands,
and each tile as a square at its node.

The trial's grid overlaps run 2's routing (the M7 pairs over the tiles
moved, and the first rail took new stacks), so it judges drop alone. On
the trial, ``--only grid,macros`` passes as well. Routing, DRC, LVS and
timing on the new grid need the engine built again from its grid stage,
and have not been run.

Run 3: the clock trunk
----------------------

Run 3 rebuilt the engine on a new checkout from synthesis of the new RTL
(reset synchronizers and the registered ``req_tready``), on the new grid
and on tile run 6's placed abstract and tree-stage views (``make
place-engine cts-engine route-engine``, flow of commit ``10b7e0b``).

Run 2's stock tree spread the registers over 337 ps (core_clk) and 257 ps
(noc_clk) with up to 978 ps of latency, and its noc_clk port registers lay
up to 172 ps from their mean. The tree builder clusters no net of fewer
than 200 sinks, so its trees for the clock gates drove registers 100 um
apart from one leaf, and it spans tiles with one tree, putting branch
buffers at a tile's edge far from the registers beyond it. The engine now
builds its trees in ``flow/rlx_engine/clock_tree.tcl``:

- A trunk from each clock port down the nearest channel to the spine's
  centre, then an H along the spine to one buffer a column and one tap a
  tile, with repeaters at most 85 um apart (an 83 um link driven by a
  BUFx24 reached 44 ps of clock slew at TT).
- Register trees of our own by region (spine, margins, channels), in
  groups of at most 64 registers within 60 um and leaves of 16 within
  30 um. A clock gate whose registers lie in several regions is cloned
  into each (155 clones), and stands at its registers driving one buffer
  beside it.
- Pad buffers (BUFx4) ahead of each group root balance the registers to the
  tile pins' arrival plus the insertion that the tile's view states, in up
  to five rounds at SS. Pads go ahead of a gate's clock pin: padded below
  it, a lane stage's gate took its clock 388 ps before its registers'
  744 ps, and the enable that a tile's ``edge_tready`` drives missed the
  gate's check by hundreds of ps (the draft's -255.8 ps).
- A last design repair with ``scan_en`` free, since the clones' test
  enables across the spine kept up to 740 ps of slew.

=============================== ================ ================
tree stage, SS                  core_clk         noc_clk
=============================== ================ ================
spread, run 2 / run 3           337.1 / 54.9     257.4 / 39.6
spread at FF, run 3             29.0             27.8
register mean, run 3            580.9            676.1
target, tile pin + insertion    581.1            677.5
port registers from their mean  31.4             24.6
latency below the centre        426              521
setup after repair              +11.4            +11.2
hold FF after repair            +8.4             +8.6
=============================== ================ ================

No clock pin is over 45 ps of slew at TT at the tree estimate (worst 44.2 ps,
on the trunk), from a session that read the TT libraries. The stage added
3,217 tree cells (1,719 tree buffers, 100 repeaters, 1,950 pads and the
clones), 55 setup and 5,251 hold buffers.

The latency below the spine's centre misses the 350 ps that the
specification's clock budgets allow (*Clock budgets*), by 76 ps on
core_clk, most of it the H along the spine, and by 171 ps on noc_clk: the
lane stages' skid registers sit along the south edge, farther from the
clock port than any tile pin, so every noc_clk tile tap carries eight pads
(about 190 ps) to meet them. A lower noc_clk latency needs those registers
nearer the spine or a clock port nearer the south edge, not another tree.
The own clock check (``scripts/check_clock_tree.tcl``) still holds a flat
350 ps and fails on the engine by construction; it has not been changed to
the derived budget.

Other weaknesses of the tree: 1,950 pads in chains of up to ten on
branches that launch and capture do not share (area, leakage and OCV),
pads sized at SS only so that FF balance is left to hold repair, trunk nets
without the tree builder's double-spacing rule, and a script that assumes
eight tiles in four columns. The 16 crossbar ``value[45]`` D pins at 716 to
738 ps of slew at SS, seen since placement, remain.

Global routing of run 3 (two repair rounds and the last hold pass, at
twelve threads) ended without overflow, with M2 at 24.8% and M4 at 22.1%
of their resources, and these figures on global-route parasitics:

=============================== ================ ================
final global route              run 2            run 3
=============================== ================ ================
setup core_clk / noc_clk        -13.6 / -41.6    -6.5 / -15.9
failing endpoints               --               20 / 4
hold FF, worse clock            -31.5            +9.7
worst clock slew at SS          --               38.4
=============================== ================ ================

The detailed route of run 3 was started and stopped in its first minutes,
so that the tile's seventh run had the machine; ``build/rlx_engine/
5_1_grt.odb`` holds the global routes for a detailed route from them
(``RLX_ROUTE_FROM=detail``). The engine's ECO, final stages and sign-off
on the new RTL, grid and trunk have not been run.

Run 4: repeaters on the tiles' tied outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 3's sixteen crossbar pins at 716 to 738 ps of slew hang on the tiles'
``upd_out_data[45]``, the update's flag bit, which the tile ties low. The
tile's timing view has no arc for a tied output, so repair has no driver
to judge and leaves the net alone; it skipped it even behind a BUFx4 at
the tile pin (806 ps estimated on a 310 um net in run 4's first
placement). Placement now puts a buffer at each such block pin and
repeaters at most 75 um apart on the straight line to the loads' centre
(``buffer_blind_block_outputs`` in ``flow/setup.tcl``; 20 buffers on
the 8 pins), and
every engine net over 150 um gets repeaters as in the tile. Run 4
(commit ``89b04cd``'s flow on tile run 8's tree views) placed at
+7.8 / +139.3 ps with 56,402 cells and no slew or load pin over its
limit in the flow's report; its tree stage ended at +6.1 /
-6.3 ps, hold +7.9 ps at FF, spread 54.7 / 39.1 ps at SS and clock slew
27.4 ps; its final global route at -4.2 / -29.2 ps, hold +11.6 ps, clock
slew 32.8 ps, no overflow. The detailed route took 18 minutes at twelve
threads for five passes (25,615, 5,918, 4,867, 162 and 1 markers) and
stopped on the pass limit of 4 with one M2 short in the crossbar. The
limit is now 10. Its ECO, final stage and sign-off were not run; run 5,
from the tree stage with the new limit, had started at this commit and has
no result here.

Run 5: tree views against routed views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 5 repeated run 4's tree stage and global route with the same
figures (-4.2 / -29.2 ps, hold +11.6 ps at FF) and routed in detail to
no marker in five passes. Its ECO then read the routed tile's views
(tile run 9) on the extracted parasitics::

    setup  core_clk SS  wns   -75.4 ps  tns   -7354.9 ps  failing 242
    hold   core_clk FF  wns   -38.9 ps  tns   -4115.6 ps  failing 328
    hold   noc_clk  FF  wns   -31.0 ps  tns   -4451.9 ps  failing 325

The tree and global route had read the tile's views from its tree stage.
Those state the tile's clock insertion 40 to 69 ps earlier than the
routed tile's views at SS and 28 to 55 ps earlier at FF, and its
clock-to-output and hold times follow by 24 to 45 ps:

============================= ============ ============
``core_clk`` at SS (ps)       tree views   routed views
============================= ============ ============
earliest tile register        106.3        147.0
latest tile register          258.8        317.6
============================= ============ ============

The trunk balanced the engine's registers to the earlier insertion, so
engine-to-tile paths lost hold and tile-to-engine paths lost setup by
about that difference. The engine's tree and routing now read the routed
tile's views, so the engine starts once the tile is routed. The ECO was
stopped there. Run 6 builds the tree again from run 4's placement on
tile run 9's routed views.

Run 6: the tree on the routed tile's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 6 (commit ``5020ee7``'s flow) built the tree and the routes from run
4's placement on tile run 9's routed views. The trunk's targets rose with
the tile's insertion (``core_clk`` 689.7 ps at SS, against 593.1 ps on the
tree views), and the tree stage ended at +8.4 / +2.0 ps, hold +6.1 ps at
FF, spread 43.4 / 47.7 ps at SS and clock slew 27.4 ps, with 7,633 hold
buffers. The final global route stood at -14.6 / -21.7 ps with hold at
-6.4 ps on one ``noc_clk`` endpoint, and the detailed route converged to
no marker in 68 minutes at twelve threads, on a machine shared with two
tile routes.

The ECO ran on tile run 10's routed views (the tile's clock tree was the
same as run 9's). Its flavor swaps (955 cells) took setup from -28.8 /
-5.5 ps to +8.2 / +13.6 ps and hold at FF from -6.6 / -28.9 ps to +1.6 /
-21.3 ps, the worst on a lane stage's scan input
(``tile[0].u_lane_stage/skid_word[58]`` SI, timed with ``scan_en``
free). The buffer ECO then added 63 buffers in 24 hold repairs and routed
126 nets again. Unlike the tile's reloaded databases (about 950 markers), the
router's first pass left 224 markers and the later passes none, and the
grid ECO found no supply marker to cut. The final stage reads::

    setup  core_clk SS  wns     8.2 ps  tns       0.0 ps  failing 0
    hold   core_clk FF  wns     1.6 ps  tns       0.0 ps  failing 0
    setup  noc_clk  SS  wns    13.6 ps  tns       0.0 ps  failing 0
    hold   noc_clk  FF  wns    -2.7 ps  tns      -5.0 ps  failing 4

The buffer ECO repairs hold to a margin of 0 on its own estimate, so four
endpoints fell just short once routed.

``signoff run signoff/rlx_engine.toml --only`` the layout, timing and
logic checks but DRC (``-D tile_views=`` tile run 10's views) passed
structure, equivalence, RTL, placement, parasitics, corners, crossings,
power, grid, constraints, exceptions, SDC, macros, LVS, routing and IR
(static drop 1.43% on VDD and 1.12% on VSS, 2% allowed), and found::

    fail hold/func/FF: -0.000208 ns (at least 0), tile[0].u_lane_stage/skid_valid$_SDFF_PN0_/QN to tile[0].u_lane_stage/skid_word[58]$_DFF_P_/SI; 1 of 14281 endpoints miss
    fail port_skew/func/SS/noc_clk: 0.05088 ns (at most 0.05), tile[6].u_lane_stage/main_valid$_SDFF_PN0_/CLK at 0.6722, mean 0.6213; 4 of 1064 port registers over
    fail slew/func/SS: 23 pins over; worst tile[0].u_lane_stage/u_skid_gate/gate/SE 0.3683 ns (at most 0.32), u_crossbar/_51391_/B2 0.352 ns (at most 0.32)

The own clock check (``make own-clocks-engine``), whose origin lookup
was mended on this database, gives spread 55.7 / 85.9 ps and latency
579.9 / 534.4 ps after the trunk's centre buffer at SS (350 allowed).
Each engine register is balanced to a tile pin's arrival plus the tile's
insertion, so the tile's insertion (about 230 ps at SS on the routed
views) sits below the centre on every engine path, and the specification's
350 ps for *L* - *C* cannot hold as derived. Its power figure, 23.9 mW,
is far under run 2's 140.11 mW with the eight tiles, so the tiles' share
was not counted in this run; the cause was not looked into. Its goals
check stopped for want of the bench's rate figure, since the bench was
left out. DRC, gatesim, flat
timing and scan shift were not run on run 6 by this commit.

Run 7: on the signed-off tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 7 (``make final-engine``, flow of commit ``5dfec7a``) is placed on
tile run 15's abstract (the specification's outline) and builds its tree
and routes on tile run 15's routed views; it is the first engine run with
the 40% slew and load margin of the global-route repair and the 5 ps hold
margin of the buffer ECO. Placement: 655.4 x 273.2 um core, 61.5%, setup
+9.5 / +90.1 ps on placement parasitics. The trunk took 4 rounds of pads
(``core_clk`` target 647.0 ps at SS, ``noc_clk`` 690.3 ps), and the tree
stage ended at +12.7 / +6.6 ps, hold +6.6 ps at FF, spread 39.7 / 47.6 ps
at SS and clock slew at most 26.6 ps, with 6,598 hold buffers. The global
routes had no gcell edge over capacity in any round; setup stood at -4.4 /
-31.4 ps after the first repair round, -30.6 / +4.9 ps after the second,
and the final global route at -38.4 / +0.8 ps (209 endpoints, mostly
clock-gate enables in the crossbar) with hold -2.0 ps at FF on one
endpoint and clock slew at most 31.7 ps.

The B0 engine (``make place-engine-b0 cts-engine-b0``, same commit) is
placed on B0 tile run 9's abstract, 624.9 x 273.2 um core at 61.4%,
+6.8 / +104.2 ps, and its tree stage ended at +12.0 / +5.3 ps, hold
+7.1 ps at FF, spread 39.5 / 41.1 ps at SS and clock slew at most
26.2 ps, with 5,875 hold buffers.

Run 7's detailed route converged to no marker in six passes (25,788,
6,216, 4,811, 169, 1, 0) at twelve threads. On the extracted parasitics,
with the SDC read again after them, the flavor ECO swapped 2,043 cells
and took the figures from::

    setup  core_clk SS  wns   -37.8 ps  tns   -1952.2 ps  failing 150
    hold   core_clk FF  wns   -15.7 ps  tns   -1224.9 ps  failing 198
    setup  noc_clk  SS  wns    -8.5 ps  tns     -19.2 ps  failing 3
    hold   noc_clk  FF  wns    -4.6 ps  tns      -8.5 ps  failing 5

to::

    setup  core_clk SS  wns    12.4 ps  tns       0.0 ps  failing 0
    hold   core_clk FF  wns    -9.1 ps  tns    -248.5 ps  failing 76
    setup  noc_clk  SS  wns    20.1 ps  tns       0.0 ps  failing 0
    hold   noc_clk  FF  wns     3.0 ps  tns       0.0 ps  failing 0

The buffer ECO then put in 188 hold buffers (5 ps margin). Its detailed
route of the 375 touched nets stopped in its second pass with::

    [ERROR DRT-1231] Pin tile\[2\].u_lane_stage/main_word\[45\]$_DFF_P_/SE does not have access point

on a net that the ECO had not touched. The buffer ECO now routes every
signal net again from the global routes on both levels, as the tile's
did since run 15. Changing ``flow/buffer_eco.tcl`` made the tiles' ECO
stages stale; ``make final-tile final-tile-b0`` ran them again and gave
final DEFs, netlists and ECO databases byte for byte equal to those of
tile run 15 and B0 run 9 (their buffer ECOs add nothing), and the tile
views came out equal too, so the engine's tree and routes stood. The
engine's buffer ECO then routed all 60,791 signal nets again from the
global routes: the detailed route converged to no marker in six passes
(26,085, 5,957, 4,674, 117, 3, 0) in about 45 minutes at six threads,
beside the B0 engine's. The grid ECO found no supply marker, and the
final stage reads::

    setup  core_clk SS  wns    -6.3 ps  tns      -7.1 ps  failing 3
    hold   core_clk FF  wns     1.4 ps  tns       0.0 ps  failing 0
    setup  noc_clk  SS  wns    11.1 ps  tns       0.0 ps  failing 0
    hold   noc_clk  FF  wns     4.1 ps  tns       0.0 ps  failing 0

with register arrivals spread 45.8 ps (``core_clk``) and 85.2 ps
(``noc_clk``) at SS. The new routes cost setup 18.7 ps against the flavor
ECO's estimate, and the ECO does not run again after them. Sign-off, own
checks, flat timing and scan shift have not run on run 7.

The B0 engine's global routes (``make route-engine-b0``) had no edge over
capacity; its final global route read -19.7 / -28.5 ps with hold +9.0 ps
at FF, and detailed routing converged to no marker in six passes. Its
flavor ECO swapped 2,350 cells (-70.5 / -44.6 -> +8.5 / +7.3 ps, hold at
FF -23.8 / -14.0 -> -16.6 / -10.8 ps), and its buffer ECO (304 hold
buffers, all 59,751 signal nets routed again) was running at this commit.

Run 7's sign-off, and run 8
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rlx_engine.toml --only timing,layout,lvs -j 6`` on
run 7's final database (flow of commit ``c0fba8f``) passed placement,
LVS, power, grid, parasitics and corners, met hold in every mode and
corner, and found::

    fail setup/func/SS: -0.00635 ns (at least 0), tile[7].u_tile/upd_out_valid to u_crossbar/grant_entry[64]$_DFF_P_/D; 3 of 14289 endpoints miss
    fail slew/func/SS: 3 pins over; worst clkgate_clone_278/SE 0.4646 ns (at most 0.32), clkgate_clone_280/SE 0.4556 ns (at most 0.32)

The run was stopped before its clocks, sdc, constrained, exceptions,
macros, routing and IR checks had reported, when memory ran short beside
the two engines' buffer ECOs (the kernel had ended the B0 engine's; it
was started again). Its DRC run beside it was stopped too.

The setup miss is the reroute's cost, which no stage repaired. The slew
misses are the SE pins of three copies of tile[0]'s lane-stage clock gate
that the tree stage placed north and west of the tile: a BUFx12f in the
south margin drives nine SE pins on both sides of the tile. Held at 0 by
case analysis, scan_en's nets carry no slew in the flow's timer after the
tree stage, and ``repair_design`` judges a net by its placement estimate
(with a SPEF read it falls back to wire-load models, EST-0027): on a copy
of run 7's flavor-ECO database, with scan_en free and the engine's
``max_wire_length`` of 150 um, it found three other long wires and not
this one.

Two ECO steps were added (commit ``c131c22``):

- The buffer ECO frees scan_en for design repair and gives the far loads
  of each net over 304 ps as extracted (5% under the limit) a buffer of
  their own, placed at the far load nearest their centre
  (``flow/slew_split.tcl``). On the copy of run 7's database it found
  this one net; on tile run 15's ECO database, none. The tiles' ECO
  stages, run again for the changed script, gave byte-equal final
  databases, DEFs, netlists and views; their GDS files differ in their
  time stamps only, so both tiles' sign-off runs were repeated (A0:
  SIGNOFF PASS, 28 checks, the same figures).
- A flavor ECO on the buffer ECO's extracted routes
  (``flow/reroute_eco.tcl`` with ``flow/flavor.tcl``, engine only):
  setup swaps within 15 ps (a cell is kept where a pin of it lies within
  the hold margin), slew swaps with scan_en free, and hold swaps. On the
  copy of run 7's finished ECO database it swapped 34 cells for setup and
  37 for hold: setup -6.3 -> +8.6 ps (``core_clk``) and +11.1 -> +19.0 ps
  (``noc_clk``), hold at FF +1.4 ps unchanged.

Run 8 (``make final-engine``, flow of commit ``c131c22``) keeps run 7's
tree and routes. Its flavor ECO is run 7's (2,043 swaps). The buffer ECO
put in 215 hold buffers and one buffer on a slow net (``net17606``, 4 of
9 loads to a buffer at 3.9, 62.5 um, in the west margin) and routed all
60,819 signal nets again; the detailed route converged to no marker in
seven passes (25,859, 6,108, 4,698, 67, 7, 7, 0), about 55 minutes at six
threads beside the B0 engine's. On its routes::

    setup  core_clk SS  wns    -2.9 ps  tns      -2.9 ps  failing 1
    hold   core_clk FF  wns     4.6 ps  tns       0.0 ps  failing 0
    setup  noc_clk  SS  wns    19.3 ps  tns       0.0 ps  failing 0
    hold   noc_clk  FF  wns     5.4 ps  tns       0.0 ps  failing 0

The new flavor ECO swapped 55 cells for setup and 18 for hold, found no
pin over 304 ps with scan_en free, and the final stage reads::

    setup  core_clk SS  wns    16.0 ps  tns       0.0 ps  failing 0
    hold   core_clk FF  wns     4.6 ps  tns       0.0 ps  failing 0
    setup  noc_clk  SS  wns    19.3 ps  tns       0.0 ps  failing 0
    hold   noc_clk  FF  wns     5.4 ps  tns       0.0 ps  failing 0

with register arrivals spread 40.3 ps (``core_clk``) and 86.8 ps
(``noc_clk``) at SS. The grid ECO found no supply marker.

The B0 engine's ECO ran again on the same flow (``make final-engine-b0``,
commit ``c131c22``; its first buffer ECO under commit ``a0d150e`` had
been stopped, and the second was ended by the kernel when memory ran
short). Its flavor ECO is as before (2,350 swaps, setup +8.5 / +7.3 ps,
hold at FF -16.6 / -10.8 ps). The buffer ECO put in 420 hold buffers and
two buffers on slow nets (``net16754``, tile[0]'s lane-stage gate enable
as on A0, 4 of 9 loads to a buffer at 3.9, 57.9 um; ``net16777``, 2 of 8
loads to a buffer at 210.4, 94.1 um) and routed all 59,874 signal nets
again, to no marker in five passes (25,257, 5,597, 4,735, 116, 0). On
those routes setup read -1.3 / +0.6 ps and hold +2.5 / +3.2 ps at FF; the
new flavor ECO swapped 126 cells for setup and 38 for hold, and the final
stage reads::

    setup  core_clk SS  wns    15.0 ps  tns       0.0 ps  failing 0
    hold   core_clk FF  wns     2.5 ps  tns       0.0 ps  failing 0
    setup  noc_clk  SS  wns    22.0 ps  tns       0.0 ps  failing 0
    hold   noc_clk  FF  wns     3.2 ps  tns       0.0 ps  failing 0

with register arrivals spread 61.6 ps (``core_clk``) and 78.1 ps
(``noc_clk``) at SS.

Both engines' whole sign-off runs are in *Sign-off runs*: engine run 8
passes every check (SIGNOFF PASS once the pending rows that it had
emptied were removed); the B0 engine fails on one slew pin (389 ps at SS
at ``slew_split_228709/A``) and on ``noc_clk`` port skew (50.7 ps on
``tile[3].u_lane_stage/ready``). The slew pin is the input of the buffer
that the split put beside net16777's far loads in the spine: its driver
stands in the south margin, so the buffer's input wire runs about 212 um
round tile[1], and the split also moved tile[1]'s lane-stage gate west
of the tile to it, since it compares straight Manhattan distances. A
split that keeps to the driver's side of a macro, or puts repeaters
along the route, is the next step; it needs the B0 engine's buffer ECO
again (about 55 minutes) and a new run. The drop map of run 8 with the
eight tiles' power is ``runs/images/rlx_engine_ir_run8.png``
(``scripts/ir_map.py`` on its sign-off run's ir folder, 14 mV at red).

B0 engine run 2 and engine run 8 again
--------------------------------------

Both misses of the first finished B0 engine were taken to their causes in
the flow of commit ``3b3a9eb``:

- Slew. The split of a net over the slew limit keeps its grouping (loads
  nearer the farthest load than the driver, in straight lines) and its
  buffer place (the far load nearest their centre), but the wire from the
  driver to that buffer now follows a way round the level's macros: the
  shortest path of horizontal and vertical legs through the macros'
  corners, each a micron outside its macro (``flow/slew_split.tcl``). A
  way longer than the level's ``max_wire_length`` (150 um at the engine,
  70 um in the tile) gets repeaters at equal steps along it. Run on the
  first B0 engine's nets, net16777's way from its driver at 241.6, 4.5 um
  in the south margin to the buffer at 210.4, 94.1 um in the spine is
  219.6 um, west along the margin and up the channel between tile[0] and
  tile[1]; the straight line had said 120.9 um. Engine run 8's one split
  (net17606, 141.6 um, straight and free of macros) and the B0 engine's
  other (net16754, 143.5 um) need no repeater, and their grouping and
  places are as before.
- Port skew. After routing, the engine's gated lane-stage branches come
  about 23 ps earlier than the placement estimate had them, and the
  ungated ones do not: the ``noc_clk`` mean fell from 667.2 to 644.1 ps
  at SS between the tree and the final stage, while
  ``tile[3].u_lane_stage/ready``, the only register on its group root
  (a trunk of three repeaters and twelve pad buffers), stayed at 694.8 ps.
  The reroute ECO now first swaps the clock buffers above any register
  more than 90% of its port limit from its clock's mean (45 ps on
  ``noc_clk``, 50 ps on ``core_clk``), from the register up, to the next
  faster flavor (or slower, for an early one), while every register below
  the buffer lies on the same side of the mean, and stops once the
  register is within (``flavor_skew_swaps`` in ``flow/flavor.tcl``). A
  flavor swap moves no wire. On the first B0 engine's final database it
  took two swaps, 50.7 to 44.1 ps.

B0 engine run 2 (``make signoff``, whose first step for it is ``make
final-engine-b0``) reran the ECO stage from run 1's routed database. The
flavor ECO and hold buffers are as before; the buffer ECO put in 420 hold
buffers, the two splits and one repeater for net16777 at 161.0, 33.7 um
(109.8 um along its way), and routed all 59,875 signal nets again, to no
marker in eight passes (25,150, 5,909, 4,741, 133, 9, 1, 1, 0). The
reroute ECO swapped two clock buffers of ``tile[3].u_lane_stage/ready``'s
branch (``clkbuf_trunk_noc_clk_registers_south_3`` and the pad next to the
register, both to SLVT: +47.4, then +43.6 ps from the mean), 99 cells for
setup and 33 for hold, and found no pin over 304 ps. Setup went from
+2.4 / +6.4 ps on the new routes to::

    setup  core_clk SS  wns    16.5 ps  tns       0.0 ps  failing 0
    hold   core_clk FF  wns     2.3 ps  tns       0.0 ps  failing 0
    setup  noc_clk  SS  wns    20.1 ps  tns       0.0 ps  failing 0
    hold   noc_clk  FF  wns     4.1 ps  tns       0.0 ps  failing 0

with register arrivals spread 62.4 ps (``core_clk``) and 71.2 ps
(``noc_clk``, 617.0 to 688.2 ps, mean 644.6 ps) at SS.

Engine run 8's ECO stage ran again on the same flow, since its inputs'
content had changed: the split gave the same buffer with no repeater, the
router the same seven passes (25,859 to 0), and the reroute ECO no clock
swap (44.1 ps, under the 45 ps at which it acts) and the same 55 setup
and 18 hold swaps. Its ``6_eco.odb`` and ``final.odb`` are byte for byte
those of the first run 8; only the GDS is new, now with its dates zeroed
(``scripts/gds_dates.py``), so that a stage run again with no change gives
the same bytes. Both tiles' ECO stages, run again for the changed split
script, gave byte-equal databases and views.

B0 engine run 2 keeps run 1's tree and routing stages, so its routed
picture (``runs/images/rlx_engine_b0_routed.png``, before the ECO and
fill) is run 1's.
