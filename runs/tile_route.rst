Tile clock tree and routing runs
================================

These runs took the placed tile (``build/rlx_tile/3_place.odb``, see the
placement record) through clock tree synthesis, global and detailed routing,
fill and GDS, with ``make cts-tile route-tile final-tile``. The targets run
``flow/cts.tcl``, ``flow/route.tcl`` and ``flow/finish.tcl`` in OpenROAD at
six threads. Run 1's last step ran ``flow/finish.tcl`` by hand into
``build/rlx_tile/run1``, from a copy of its routed database. Every session after placement loads SS and FF together
(``flow/corners.tcl``), so setup repair sees hold at FF and hold repair sees
setup at SS. Slack before the final row is from placement or global-route
parasitics. The SRAMs are timed from the kit's one view, so every figure
below is an estimate.

Runs 1 and 2 start from two placements of the same netlist: run 1 from the
database placed at 21:31, run 2 from the one placed again at 23:58 after a
change to the tile settings. Slack is in ps, worst of each clock, setup at
SS (0.63 V, 100 C) and hold at FF, from the kit's views of those corners.

=============================== ============== ============== ==============
figure                          placed         run 1          run 2
=============================== ============== ============== ==============
setup core_clk, after tree      \-             +2.7           +5.7
setup noc_clk, after tree       \-             +8.3           +9.2
hold core_clk FF, after tree    \-             +8.5           +6.9
hold noc_clk FF, after tree     \-             +12.1          +12.1
hold buffers, tree stage        0              2,834          2,001
setup core_clk, global route    \-             -18.7 (7)      -25.1 (5)
setup noc_clk, global route     \-             -10.8 (1)      +7.3
hold core_clk FF, global route  \-             +7.8           +9.3
global-route overflow (0.10)    92 (0.30)      0              0
detailed-route violations       \-             0 (11 passes)  0 (11 passes)
setup core_clk, extracted       \-             -21.9 (3)      not run
setup noc_clk, extracted        \-             +4.2           not run
hold core_clk FF, extracted     \-             +6.3           not run
hold noc_clk FF, extracted      \-             +11.5          not run
=============================== ============== ============== ==============

A count in parentheses is the number of failing endpoints. The placed
figures are those of the placement record (ideal clocks). Runtimes of run 1
at six threads: tree and repair 2 min 25 s, global route and repair about
4 min, detailed route 45 min 25 s (peak 12.3 GB), fill, views, GDS and
extraction 1 min 27 s.

Clock tree
----------

The SRAM clock pins are taken off the clock nets before the tree is built
and joined afterwards to their own clock's register tree, found by walking
the tree through its buffers only, so no SRAM is ever put behind a clock
gate. In runs 1 to 3 each pin joined the nearest leaf net, whose driver lay
5 to 20 um away; from run 4 each pin has a clock buffer of its own, fed
from the net above that leaf, so that it sits as many buffers down as the
registers beside it (see Run 4).
The trees use ``BUFx12_ASAP7_75t_L`` with clock wires estimated on M5.
The SDC is then read again with ``::clock_tree_built`` set, which ties
every port budget to the register nearest the mean arrival.

The first run (no useful skew) missed setup on two clock-gate enables::

    Startpoint: window_bound[18] (input port clocked by core_clk)
    Endpoint: bank[1].unit/window/bound_gate/gate
              (rising clock gating-check end-point clocked by core_clk)
    ...
       -4.5   slack (VIOLATED)

A clock gate sits at the top of its own branch, so its clock arrives at
about 176 ps at SS while the registers' mean is 291 ps. The window bound's
input delay counts from that mean, so the gate loses about 115 ps against
the ideal-clock placement, where this path had 1 ps to spare. Repair left
-12.5 ps after sizing the path's seven gates, all SLVT already. The second
run puts a ``BUFx4_ASAP7_75t_L`` ahead of the clock pin of each gate that
still fails after setup repair, and repairs again before hold repair. Two
gates (banks 1 and 3) took one each.

Before repair the tree left setup at -131.6 ps and hold at FF at -47.3 ps
(921 endpoints) in run 2. Hold is repaired with a 12 ps margin at FF and SS
together, with ``scan_en`` freed so that the shift paths into every SI pin
are repaired as well; that is why the tree stage inserts about 2,000 to
2,800 hold buffers (4% of the cell area). Detailed placement afterwards
costs 3 to 5 ps of the margin.

Clock arrival at the registers (clock gates and SRAMs left out), run 1
after extraction:

======== ====== =========== ============ ============ ==========
clock    corner registers   first (ps)   mean (ps)    last (ps)
======== ====== =========== ============ ============ ==========
core_clk SS     4,797       248.8        275.3        319.9
core_clk FF     4,797       139.4        155.7        187.1
noc_clk  SS     105         149.1        166.8        181.1
noc_clk  FF     105         85.8         92.2         99.0
======== ====== =========== ============ ============ ==========

The farthest register from the mean is 44.6 ps off at SS, inside the
55.5 ps (5% of the period) that sign-off allows at port registers on
ASAP7. ``report_clock_skew`` gives 188 ps of setup skew at SS, but that
figure pairs a register with a clock gate, whose pin is early by design.
The fetch list's read clock lands at 349 ps, 73 ps after the register mean,
because the nearest leaf it was hung on is a late one.

Routing
-------

Global routing with the platform's layer adjustment of 0.25 on M2 to M6
did not converge: the first try was stopped at round 46 of 100, and a
second at 0.25 still had overflow after 30 rounds and had begun to drop the
clock nets' non-default rules (GRT-0273). The overflow sits in small spots
between the central macros, while average use is 23 to 30%, so the
adjustment was lowered to 0.10, which reached zero overflow in three extra
rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              301071        100308           33.32%             0 /  0 /  0
    M6              194180         54813           28.23%             0 /  0 /  0
    Total          1543132        360359           23.35%             0 /  0 /  0

Detailed routing of run 1 went from 9,595 violations after the first pass
(most of them end-of-line keep-out and shorts on M2) to 1,432, 963, 35 and
0 after the eleventh pass. ``check_antennas`` found no violation after
global and after detailed routing. ASAP7's technology LEF has no antenna
rules and the kit no diode, so this check cannot fail here, and no repair
ran. The first attempt at detailed routing stopped at once on DRT-0509
(``-bottom_routing_layer`` is no longer an option of ``detailed_route``);
the layers now come from ``set_routing_layers`` alone, and the run resumed
from the saved global routes (``RLX_ROUTE_FROM=detail``).

After extraction (``rcx_patterns.rules``, read for each corner) run 1 fails
setup on three clock-gate enables, the same kind of path as at the tree::

    Startpoint: window_bound[2] (input port clocked by core_clk)
    Endpoint: bank[2].unit/window/bound_gate/gate
      -21.9   slack (VIOLATED)
    Endpoint: bank[2].unit/note_gate/gate          -9.2
    Endpoint: bank[3].unit/window/bound_gate/gate  -4.5

Placement parasitics had given these paths +8.6 ps, global-route ones
-18.7 ps, so the useful skew step now runs again after the setup repair at
global route (``skew_failing_clock_gates`` in ``flow/corners.tcl``). That
version of ``flow/route.tcl`` has not been run yet.

The routed picture ``runs/images/rlx_tile_routed.png`` is drawn by
``scripts/layout_image.py`` from a routed DEF before fill (now run 15's). Signal
wires on M6 are drawn in the straps' colour; they keep out of the hatched
bands left for the top.

Run 3: ECO, fill and GDS
------------------------

Run 3 repeats run 2's tree and routing from the same placement with the
useful skew step at global route in place, then adds the ECO stage
(``flow/eco.tcl``) and the final stage (``flow/finish.tcl``). Make ran
``cts-tile route-tile final-tile views-tile``.

=============================== ============== ==============
figure                          run 3          after ECO
=============================== ============== ==============
setup core_clk, after tree      +5.7           \-
hold core_clk FF, after tree    +6.9           \-
setup core_clk, global route    -23.4 (5)      \-
setup noc_clk, global route     +7.7           \-
detailed-route violations       0              0
setup core_clk, extracted       -30.7 (26)     +1.2
setup noc_clk, extracted        +18.5          +18.5
hold core_clk FF, extracted     +5.0           +5.0
hold noc_clk FF, extracted      +12.0          +12.0
SLVT cells                      231            338 (1.15%)
=============================== ============== ==============

The skew step at global route put one buffer ahead of bank 2's bound gate
and left no failing path at a 5 ps margin, but the 203 hold buffers and
detailed placement that followed brought five endpoints back to -23.4 ps.
Extraction then showed 26 failing endpoints.

The first ECO repaired on the extracted parasitics with buffering and
sizing, took the wires of the 29 touched nets off and routed again
incrementally. The detailed router reported broken connectivity on nets
that had not been touched (``checkConnectivity break, net _034_`` and 40
more) and then crashed. The ECO now swaps only threshold voltage: each LVT
or RVT cell on a failing path at SS takes its SLVT twin, whose outline and
pins are the same, so every routed wire stays. OpenROAD's own
``repair_timing -sequence vt_swap`` also changed drive strengths
(``OR4x1_ASAP7_75t_L`` to ``OR4x2_ASAP7_75t_SL``), which the stage's own
guard refused, so the swap is a short loop in the script. One round of 107
swaps closed setup.

The first whole sign-off run on this database found 7,814 minimum-area
markers on M2, 7,346 V1 enclosure markers in the GDS and five M2 wires
missing from it. The ECO session had extracted parasitics, which drops the
router's patches, before it wrote the database. Extraction now runs in a
session of its own that writes only the SPEF, and the second run found no
router marker and no wire missing.

Run 4: floorplan and grid faults of run 3
-----------------------------------------

Run 4 starts again from synthesis on a new checkout (``make synth-tile
place-tile cts-tile route-tile eco-tile final-tile views-tile``), with
these changes from run 3's sign-off faults:

- Rows. The core now lies one row (0.27 um) inside the die's south and
  north edges (``core_margin``), so no rail is centred on the die edge. The
  grid generator removed no via of a rail (run 3: 226 on the bottom VSS
  rail, PDN-0195), and the M5 straps end with the rows, 7 nm below the
  north pins' lower end, so no strap runs beside a pin. The macros stay
  flush with the die edge; M6 straps keep their places on the die, their
  offsets now counted from the core's corner.
- SRAM grid. Each SRAM has M5 straps of its own at half the core pitch
  (2.7 um) with vias to its M4 bars and to the M6 straps. The fetch list,
  where run 3 dropped 1.114% on VDD, met one strap pair (12 vias a net);
  it now meets two (24 vias a net), and the banks 116 to 174.
- M6 bands 3.0 um (44 of the 126 tracks in each half pitch, 34.8%), for
  run 3's 2.7 um (29.7%, under the third left to the top).
- Clock tree. Each SRAM clock pin drives from a clock buffer of its own
  (``clkbuf_sram_*``), fed from the net above its nearest leaf. No clock
  pin is over 50 ps of slew at TT on placement parasitics after the tree
  (run 3 had six at 64.2 ps once routed).
- Global route repair. The incremental global router failed in the first
  repair pass (``GRT-0229 Vertical edge usage exceeds the maximum allowed
  ... usage=65535``, an underflow of its edge count). Repair now works on
  whole global routes in three rounds, each routed again from scratch, with
  20% slew and load margin (10% before).

=============================== ============== ==============
figure                          run 3          run 4
=============================== ============== ==============
setup core_clk / noc_clk placed \-             -0.0 / +1.0
setup core_clk, after tree      +5.7           +2.5
setup noc_clk, after tree       +9.2           +14.1
hold core_clk / noc_clk FF      +6.9 / +12.1   +7.8 / +12.4
core_clk spread at SS, tree     \-             41.2
hold buffers, tree stage        2,001          3,237
global route, round 1           \-             -72.2 (46) / +3.5
global route, round 2           \-             -33.4 (32) / -26.3 (1)
global route, round 3           -23.4 (5)      -28.0 (28) / +38.9
hold FF after round 3           \-             -0.0 (1) / +13.0
global-route overflow           0              0
=============================== ============== ==============

Global-route rows give setup core_clk / noc_clk at SS; run 3's row is its
one incremental repair. The three rounds added 5, 1 and 38 hold buffers.

The detailed route took eight passes to no marker: 9,950 after the first,
then 1,741, 1,189, 62, 41, 41, 2 and 0, with M2 end-of-line keep-out and
M3 spacing markers the most common. The first three passes took 26, 41 and
28 minutes at six threads, beside the engine's routing at twelve on the
same 15 cores; the whole detailed route took 2 hours 40 minutes, against
45 minutes for run 1.

=============================== ============== ==============
figure                          extracted      after ECO
=============================== ============== ==============
setup core_clk                  -28.7 (15)     +4.5
setup noc_clk                   +50.5          +50.5
hold core_clk FF                -1.0 (1)       -1.0 (1)
hold noc_clk FF                 +12.1          +12.1
=============================== ============== ==============

The ECO swapped 83 cells to SLVT in one round. The one hold miss is a
scan stitch, ``bank[2].unit/lookup_dist[13]`` QN into
``bank[1].unit/window/bound[17]`` SI through one hold buffer, where the
capture clock arrives 44 ps after the launch at FF; the flavor-swap ECO
repairs setup only.

A first tree of run 4, with each SRAM clock pin
still on its leaf, gave +6.4 / +15.2 ps and a 61.8 ps spread; its route was
stopped when the route stage changed.

Run 5: grid, bands, tree clusters and the buffer ECO
----------------------------------------------------

Run 5 starts again from the floorplan of run 4's netlist (``make
route-tile``, then ``make final-tile views-tile``), with these changes:

- West pins. The first M5 strap pair starts 8 nm east of the west pins'
  ends on M4, so the M4 landings of its rail stacks broke the deck's end
  spacing (M4.S.2, seen in the engine's run inside tile[0] and tile[2]).
  ``flow/rlx_tile/pdn.tcl`` now removes the stacks of that pair within
  0.5 um of a west pin right after the grid is generated (``pdn: 33 west
  pins, 76 rail stacks removed beside them``). Every pin keeps its place.
- M6 bands of 3.2 um in place of 3.0 um.
- Leaf clusters of at most 16 registers within 30 um (``cts_cluster_size``
  and ``cts_cluster_diameter``), for the four clock pins at 66.9 ps of
  slew on one leaf of bank 3's lookup stage.
- A buffer ECO on the routed database (``flow/buffer_eco.tcl``) after the
  flavor swaps: repair of slew and load with the route stage's 20% margin,
  then hold buffers at an 8 ps margin at FF and SS, routed cells locked,
  and only the nets of new or resized cells routed again.

=============================== ============== ==============
figure                          run 4          run 5
=============================== ============== ==============
core_clk spread at SS, tree     41.2           64.3
hold buffers, tree stage        3,237          3,293
global route, round 3 setup     -28.0 / +38.9  -45.0 / -27.4
hold FF after round 3           -0.0 (1)       -9.9 (4)
detailed route                  8 passes       11 passes, 2 h 14 min
setup extracted, core / noc     -28.7 / +50.5  -25.5 / -20.9
after flavor ECO, core / noc    +4.5 / +50.5   +0.5 / -16.9
hold FF after flavor ECO        -1.0 (1)       -6.4 (3)
=============================== ============== ==============

Slack is in ps at SS (setup) and FF (hold), core_clk / noc_clk; the
flavor ECO swapped 65 cells. A whole sign-off run ran on a copy of the
routed database taken through the flavor ECO and ``flow/finish.tcl``
only, without the buffer ECO (``signoff run signoff/rlx_tile.toml -D
tile_build=...``, 33 minutes at four jobs)::

    FAIL  electrical   slew/func/SS: 3 pins over; worst fetch/_478_/B 0.3618 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.013518 ns, edge_tvalid to edge_buffer/ready_q$_SDFF_PN0_/D
                       hold/func/FF: -0.006355 ns, bank[2].unit/offer_dist[27]$_DFF_P_/QN to min_chain/queued[29]$_SDFF_PN1_/SI; 3 of 10365 endpoints
    OPEN  clocks       slew/func/TT: 94.212 ps (at most 60), bank[2].unit/lookup_dist[14]$_DFF_P_/CLK; 15 of 4914 pins over
    SIGNOFF FAIL rlx_tile (not signed off): 25 passed; failed: electrical, record; open: slack, clocks

Grid, IR, DRC (on the sampled windows), LVS, power (15.75 mW), gatesim
and mutants pass; the port-register skew that run 4 missed now passes.
``scripts/check_m6_tracks.tcl`` on that database finds 472 of the 1,325 M6
tracks free for the top (35.6%, a third needed). The record check failed
on figures that moved since the last recorded run (the bench's steady
window and the wire length).

The smaller clusters did not cure the clock slew. The worst pins sit on
gated branches of the lookup stages: the gate ``bank[2].unit/lookup_gate``
itself at 103 ps on a leaf whose four loads span 32 by 21 um, and eleven
``lookup_dist`` registers of bank 2 at 90 to 94 ps on one BUFx12 leaf. The
spread at the tree stage rose from 41 to 64 ps. The routed clock arrivals
also differ from the tree stage's estimate by tens of ps: the noc_clk
capture register ``edge_buffer/ready_q`` arrives 37 ps before the noc_clk
mean once routed, so the 550 ps input budget of ``edge_tvalid`` leaves
-13.5 ps through twelve SLVT gates, where the tree stage showed +7.7 ps.

The buffer ECO's detailed route on the full database was stopped: after
its first pass it reported 969 markers, almost all M1 and M2 metal
spacing, on a database that the route stage had left at none. A first
trial of the same script on run 4's database (3 buffers, 6 nets) showed
the same picture, 960 markers after a first pass of 44 minutes at four
threads and 959 after the second, and was stopped. The cause is not
found: the swapped and new cells' outlines are those of the kit, every
routed cell kept its place, and the flavors' LEFs differ only in their
implant layers.

Run 6: leaf buffers, port skew and the flavor ECO for hold and slew
--------------------------------------------------------------------

Run 6 starts again from synthesis on a new checkout (``make place-tile``,
then ``make route-tile``, with the flow of commit ``6b3ea88``). Netlist,
floorplan, grid and placement are run 5's. We read run 5's clock pins
first. Below a clock gate the tree builder leaves the buffers that drive
registers at its branch points, not at the registers: the buffer of bank
3's lookup registers stood 50 um east of them and bank 2's 25 um away. At
the tree estimate those registers already had the worst clock slew in the
tile (44.9 ps at SS), and a global route of run 6's first attempt, which
still had run 5's tree, gave them 89.5 ps. The changes:

- ``flow/cts.tcl`` moves every clock buffer that drives only sinks to the
  centre of its sinks before legalization (82 buffers moved). The worst
  clock slew at the tree estimate fell from 44.9 to 32.5 ps at SS. On the
  final global routes it is 38.9 ps, but for one register
  (``bank[2].unit/lower_q``, 58.8 ps, 24 um from its leaf buffer).
- ``skew_early_port_registers`` (``flow/corners.tcl``) puts a BUFx2 ahead
  of a port register's clock pin where an input path misses its margin and
  the register's clock arrives over 8 ps before the mean. On a trial of
  run 5's tree it took ``edge_buffer/ready_q`` from +6.8 to +22.9 ps. Run 6
  did not call on it: with the leaf buffers moved, the noc_clk input paths
  kept +18.4 ps at global route, against -27.4 ps in run 5.
- A last hold pass on the final global routes, since each round repaired
  hold only on the routes before it.
- The flavor ECO (``flow/eco.tcl``) also mends slew and load, by the
  driver's next faster flavor, and hold, by one cell of each path under
  8 ps with 40 ps of setup to spare taking its next slower flavor. Neither
  moves a wire.
- The buffer ECO acts on true misses only (see below).

=============================== ============== ==============
figure                          run 5          run 6
=============================== ============== ==============
core_clk spread at SS, tree     64.3           63.9
worst clock slew SS, tree       44.9           32.5
global route round 3 setup      -45.0 / -27.4  -37.5 / +6.3
hold FF after the last pass     -9.9 (4)       +4.0
final global route setup        -45.0 / -27.4  -29.1 / +18.4
=============================== ============== ==============

Slack is in ps, core_clk / noc_clk, on global-route parasitics. The
detailed route did not finish. It went from 11,404 markers after the first
pass to 2,071, 1,624, 48 after about an hour at ten threads, 4 after
90 minutes and 3 after 40 passes (two and a half hours), where it stood
when this record was written. Every marker left lies at the west face of
the edge buffer's register file (x = 62.3 to 62.5 um), where its M4 pins
meet the wires of the banks' channel, and two of them are on clock root
nets, which carry the tree's double-spacing rule (bank 3's lookup gate and
bank 1's row gate, whose roots now run there). Run 5's route of the same
placement converged in 11 passes. The pin face needs more room before the
next run: a wider halo on that macro's pin side, or a global-route
adjustment over it.

Revision B0 took the same flow on its narrower die (``make place-tile-b0
route-tile-b0 final-tile-b0``). Its detailed route converged in seven
passes (9,829 markers after the first, 0 after the seventh, 45 minutes).
Its routed picture is ``runs/images/rlx_tile_b0_routed.png`` (now run 9's), drawn by
``scripts/layout_image.py`` from ``5_route.def`` as the route stage writes
it.

=============================== ============== ==============
B0 figure                       core_clk       noc_clk
=============================== ============== ==============
spread at SS, tree              67.6           15.5
final global route setup        -14.4          +9.7
extracted setup                 -5.1           +8.4
after flavor ECO, setup         +3.3           +8.4
after flavor ECO, hold FF       +1.6           +11.8
=============================== ============== ==============

The flavor ECO swapped 27 cells (21 for setup, 2 for slew, 4 for hold). A
sign-off run of the layout, timing and logic checks on the B0 tile
(``signoff run signoff/rlx_tile_b0.toml --only placement,...,goals``; the
function checks and ``frozen``, which reads A0's final database, left
out, 10 minutes at four jobs) passed 18 checks: placement, structure,
LVS, equivalence, parasitics, corners, routing, grid, crossings,
constraints, exceptions, SDC, power (15.63 mW), RTL, macros, IR, DRC (36
of 135 windows drawn) and the goals (width 94.998% of A0's), and the clock
slew limit everywhere. Hold at FF came out +6.7 ps. It failed three items::

    FAIL  electrical   slew/func/SS: 23 pins over; worst bank[0].unit/_4461_/C 0.3599 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.002009 ns, window_bound[28] to bank[2].unit/window/bound_gate/gate/ENA
    FAIL  clocks       port_skew/func/SS/core_clk: 0.059638 ns (at most 0.05555), bank[2].unit/window/bound[18]$_SDFF_PN0_/CLK; 33 of 1462 port registers over

- The slews are one net: ``bank[0].unit/clear_active`` through a
  BUFx6f (already SLVT) to 48 loads spread over the bank, 51.5 fF. Its far
  pins see 360 ps while the driver's output sees 38 ps, so the wire, not
  the driver, sets it, and no flavor can mend it. Global routing left it
  within its 20% margin on its estimate.
- The setup miss and the port skew come from one step: the useful-skew
  buffer ahead of bank 2's window-bound gate makes the gate meet its enable
  budget, and delays that bank's bound registers, which are port registers
  of ``window_bound``, to 59.6 ps after the mean (55.6 ps allowed).

Run 7 of A0 repeats run 6's tree and reserves half of M2 to M4 in global
routing within 3 um of each macro's pin face (``pin_face_adjustment`` in
the tile's settings, commit ``e4e6461``). Its global route has no overflow,
but the reserved strips push wires round the macros: setup ends at
-56.6 ps (60 endpoints) on core_clk and +11.7 ps on noc_clk, against
-29.1 and +18.4 in run 6, hold at FF at +6.1 ps, and one lookup register of
bank 3 at 53.8 ps of clock slew at SS. Its detailed route went from 11,292
markers after the first pass to 2,277, 1,462, 204 and 141 after the fifth
(35 minutes), and to none after the tenth (41 minutes), so the reserved
strips cured the pin face. The flavor ECO took setup from -88.7 ps on the
extracted parasitics to +3.4 ps (109 swaps: 107 for setup, 3 for slew, 5
for hold), hold at FF stayed +8.5 ps, and the buffer ECO had nothing to
mend. The same layout, timing and logic checks as on B0 (``signoff run
signoff/rlx_tile.toml --only ...``, 6 minutes at eight jobs) passed 18
checks, among them slack (setup +3.4 ps, hold +8.5 ps), clocks (clock slew
and port skew) and routing, LVS, equivalence, DRC on its sampled windows,
IR and power (15.73 mW), and failed one::

    OPEN  electrical   slew/func/SS: 7 pins over; worst min_chain/_1373_/A 0.4777 ns (at most 0.32)

The seven pins lie on min_chain nets whose drivers the flavor ECO could
not swap further (two drivers over after its second slew round). The
function checks,
gatesim, mutants and the record were not run on this database.

Run 8: repeaters on long nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The seven slew pins of run 7 lie on two of about thirty nets that run
118 to 128 um from the west ports' input buffers (BUFx2) to the minimum
chain at the east edge. On run 7's final database the placement estimate
gave ``net2053`` 21.5 fF of wire and 184 ps of slew at its far pin, its
SPEF 44.1 fF and 478 ps: extraction puts about twice the estimated load
on a long net, so every repair stage, which judges its own estimate, left
these nets inside their margin. Run 8 (commit ``89b04cd``) gives every net
over 70 um repeaters at placement, after the tree and in each global-route
round (``max_wire_length`` in the tile's settings; placement put 673
buffers on 189 nets). Placement ended at +1.5 / +2.6 ps, the tree stage
at +2.4 / +8.1 ps, the final global route at -28.8 / -2.2 ps (run 7:
-56.6 / +11.7) with hold +9.6 ps at FF, and the detailed route converged
to no marker (39 minutes at ten threads). The flavor ECO, which now also
swaps paths within 6 ps of failing, took setup from -22.3 ps on the
extracted parasitics to +8.0 ps (118 swaps), hold at FF +8.3 ps, with no
slew driver left over; the buffer ECO had nothing to mend. The same
``--only`` sign-off run passed 19 checks, among them slack (setup
+10.5 ps, hold +8.3 ps) and electrical (no pin over 320 ps; it failed
only for the pending row of the fixed slew, which is now removed), and
failed one::

    FAIL  clocks       port_skew/func/SS/core_clk: 0.071976 ns (at most 0.05555), bank[2].unit/window/bound[16]$_SDFF_PN0_/CLK at 0.3478, mean 0.2758; 66 of 1462 port registers over

Bank 2's bound gate received a useful-skew buffer at the tree stage and
two more in the first global-route round, so its window-bound registers,
which are port registers of ``window_bound``, arrive 72 ps after the mean;
on the final parasitics the bound registers of banks 0 to 3 sit 41, 62,
71 and 46 ps after the mean. The skew step now leaves a gate alone once
its registers arrive 25 ps after the mean on the stage's parasitics
(``gated_registers_late`` in ``flow/corners.tcl``). Run 9, with that
limit, was in global routing at this commit and has no result here.

B0 run 6 against A0 run 7: ``make compare-pins`` finds all 459 pins on
their edges, the 393 north and 33 west pins with A0's layer and box, and
the 33 east pins in A0's order (``CHECK PASS``; ``make compare-pins-fault``,
which moves the clock pin a track, fails as it should), and
``signoff run signoff/rlx_tile_b0.toml --only frozen`` passes the ports
and their order against A0 run 7's final database.

Run 9: no useful skew past the gate limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 9 (commit ``89b04cd``'s flow, global route and onward on run 8's
tree) left each bound gate alone once its registers came 25 ps after the
mean. In every global-route round the gates of banks 1 to 3 were kept,
their registers 32 to 36 ps late::

    grt: round 1, bank[2].unit/window/bound_gate/gate/CLK kept, its registers 33.1 ps after the mean

The detailed route converged to no marker in 50 minutes at ten threads.
The flavor ECO took setup from -26.4 ps on the extracted parasitics to
-6.0 ps (113 swaps, hold at FF +8.1 ps), and ``signoff --only
slack,clocks,electrical`` gave::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        setup/func/SS: -0.01204 ns (at least 0), window_bound[27] to bank[3].unit/window/bound_gate/gate/ENA; 2 of 10365 endpoints miss
    PASS  port_skew/func/SS/core_clk: 0.0454 ns (at most 0.05555), bank[2].unit/clear_row[6]$_SDFF_PP0_/CLK; 0 of 1462 port registers over

(clocks failed only for the pending row of the fixed port skew). Port
skew is closed, and clock slew at TT stands at 57.1 ps. The two misses
are bank 3's and bank 2's bound-gate enables (-12.0 and -3.2 ps). Their
paths start at two ``window_bound`` input buffers (BUFx12f) that drive
80 and 84 um to banks 2 and 3, on nets of 30.7 fF. Extraction gave the
far XOR input 162 ps of slew and 54 ps of wire delay, and the XOR took
59 ps on that slew. Both nets were within 70 um at placement and after
the tree. The last global-route round's setup and hold repair
(``rebuffer3122`` at bank 1, ``hold4646``) left them longer, and no
electrical repair came after it. The global-route stage now runs
``repair_electrical`` once more after its last hold repair. On run 9's
global routes that puts a BUFx6f repeater on each of the two nets
(``wire8440`` and ``wire8441``). Run 10 is built with it.

Run 10: repeaters after the last repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 10 (commit ``dfdaded``'s flow, global route onward on run 8's tree)
put repeaters on 56 nets after the last hold repair (63 buffers) and
routed in detail to no marker. The flavor ECO took setup from -28.3 ps
to +3.1 ps in the flow's extraction (hold +8.1 ps at FF), and the same
``--only`` run gave::

    FAIL  slack   setup/func/SS: -0.002329 ns (at least 0), window_bound[1] to bank[3].unit/window/bound_gate/gate/ENA; 2 of 10365 endpoints miss
    FAIL  slew/func/TT: 113.55 ps (at most 60), frontier/queue_min[0][5]$_SDFF_PP1_/CLK; 5 of 4914 pins over

Port skew and electrical passed. The bound-gate path now starts at a
BUFx12f repeater (``wire2584``) 62 um from bank 3's window compare, and
that wire still gives the XOR 117 ps. The clock slew is new: one leaf
buffer (``clkbuf_leaf_36_core_clk_regs``) east of bank 2's SRAM drives
five ``queue_min`` registers on its west side, and the last global
route, after the extra repeaters, took that branch up the macro's east
side, over its top on M4 and down its west side on M3, about 90 um,
where run 9 had routed it within the limit. The tree builder's clusters
are drawn by distance alone (30 um), and leaf clock nets take the signal
layers, so such a branch can run round the macro.

Run 11 changed both causes. Tile repeaters came every 45 um (wire
delay grows with the square of the length), and after the tree is built,
a sink that a macro separates from its leaf buffer moves to the nearest
leaf buffer of the same parent net on its side.

Run 11: 45 um repeaters
~~~~~~~~~~~~~~~~~~~~~~~

Placement ended at +3.4 / +3.0 ps with 27,434 cells (50.9%). The tree
stage moved 34 sinks to a leaf buffer on their side of a macro and ended
at +9.5 / +10.9 ps, hold +4.3 ps at FF, clock slew 32.5 ps at SS. On the
global routes setup stood at -123.4 ps before repair, and the first
round's electrical repair found 505 nets over 45 um on the routes and
put 550 repeaters on them. The global route after that round stopped on
congestion::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The run was stopped there and the repeater limit is back at 70 um.
Run 12 keeps the sink moves at the tree stage with the 70 um limit; the
bound-gate enables have no fix of their own in it.

Run 12: sinks on their side of a macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 12 (commit ``18a0362``'s flow, from placement) moved 34 sinks at the
tree stage to a leaf buffer on their side of a macro and ended the tree
at +1.4 ps, hold +7.7 ps at FF. Its final global route stood at -45.6 /
-21.8 ps with clock slew at most 55.0 ps at SS on the global routes (run
10: 126.3 ps), and the detailed route converged to no marker. On the
extracted parasitics setup stood at -48.5 ps, and the flavor ECO left
-16.5 / -7.3 ps in the flow's extraction, worse than run 10's +3.1 ps.
Its buffer ECO (three buffers, six nets routed again) was still in its
detailed route at this commit, so run 12 has no sign-off figure here, and
whether the sink moves close the clock slew once extracted is not known.

Run 13: delay cones, and the register file's corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every routed run from the eighth to the twelfth missed setup by a few ps
on a bound gate's enable. The cause was in synthesis: the 33-bit compare
behind the enable had been mapped as a chain of five AND gates, because
ABC saw no reason to keep it shallow (*Synthesis of both levels*, section
"Delay cones"). Run 13 starts from the netlist whose compare and edge
buffer ready cone are mapped for delay, and otherwise from run 12's flow.

Its tree stage ended at +13.9 / +10.6 ps with hold at +6.8 ps at FF and
clock slew at most 55.2 ps at SS on placement parasitics, after moving 26
sinks to a leaf buffer on their side of a macro. The first global route
then ended with five gcell edges over capacity::

    M4            16217805         65176            0.40%             2 /  0 /  4
    M6              175826         44270           25.18%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion.

All five lie in the corner between bank 1's SRAM and the edge buffer's
register file (x 59 to 63 um, y 49 to 51 um). The register file's west
face holds its pins, and the nets of the lowest ones turn south in their
own gcell column, which the macro half covers (four vertical tracks).
The 3 um strip in front of each pin face, where global routing keeps half
of M2 to M4 free, also covers that corner. Trial global routes of the
same placement left 5 edges over with the strip off M3 and 1 with a strip
2 um deep.

The flow now lets a level leave a few edges over capacity (the tile 10),
read from the router's final congestion table, and detailed routing
judges them by its markers. Run 13 went on with its 5 and stood at
-194.8 ps before repair and -89.6 ps after the first round; which paths
those were was not read. The second round's global route ended with 12
edges over, in the same corner. The run was stopped there,
and the strip is now 2 um deep. Run 14 is run 13 with that strip.

Run 14: the A0 tile with the new netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 14 has run 13's placement and tree. Its global routes ended 1, 1, 0,
2 and 2 gcell edges over capacity. Setup stood at -182.6 ps after the
first repair round (the frontier's ``note_dist`` registers, behind weak
cells on long nets), -18.8 ps after the second and -46.6 ps after the
third. The final global route read -44.5 / -52.5 ps, hold -32.7 ps at FF
and clock slew up to 148.3 ps at SS on 48 of the frontier's
``queue_min`` clock pins. Detailed routing converged to no marker in
eight passes (9,205, 1,930, 1,567, 181, 98, 7, 7, 0). On the extracted
parasitics the flavor ECO swapped 232 cells and left +15.7 / -31.7 ps with
hold at -18.5 ps at FF. The buffer ECO put in 12 hold buffers and routed
23 nets again, and its router's first pass on the reloaded database left
991 markers, as on runs 4, 5 and B0 run 6. It was stopped, and the final
stage was run by hand on the flavor ECO's database, so run 14's final
database has no buffer ECO.

Sign-off (``--only slack,clocks,electrical``) on it::

    fail setup/func/SS: -0.032193 ns, edge_tvalid to edge_buffer/ready_q$_SDFF_PN0_/D; 2 of 10365 endpoints miss
    fail hold/func/FF: -0.018521 ns, bank[2].unit/table_entry[7].value[9]$_DFF_P_/QN to frontier/read_pending$_SDFF_PP0_/SI; 9 of 10365 endpoints miss
    fail slew/func/TT: 129.62 ps (at most 60), frontier/queue_min[0][17]$_SDFF_PP1_/CLK; 13 of 4914 pins over

Every bound-gate enable now meets setup, and so does all of ``core_clk``;
electrical checks and port skew pass. Three misses remain:

- ``edge_tvalid`` to the edge buffer's ready register, -32.2 ps at SS.
  The path is eight gates deep after the input buffers, because ABC
  folds the RTL's select between two precomputed room flags into the
  pointer compare, and it starts at the SDC's 550 ps lane budget. The
  specification gives the lane inputs 0.45 ns, and on engine run 6 the
  lane stage's data reach the tile pins at most 305 ps after the engine's
  mean ``noc_clk`` arrival at SS (``edge_tvalid`` 260 ps). Bringing the SDC
  to the specification's 0.45 ns is the next fix, and it needs both
  tiles laid out again. B0 run 8 meets this path (+26.4 ps in the flow).
- Hold at FF on nine scan stitches, -18.5 ps, which the buffer ECO would
  have mended but could not route.
- Clock slew on the frontier's ``queue_min`` registers, 129.6 ps at TT:
  the same registers as in run 10, whose leaf branch the sink moves of
  the tree stage did not keep short on this placement. Its route was
  not read.

The outline
~~~~~~~~~~~

Run 14's die is 152.280 um wide, one site column more than the
specification's 152.226 um, because the floorplan sized the core from the
cell area and the delay-cone netlist has 12 more cells. That breaks the
locked die area (12,910 um2 against 12,906) and B0's width share. The
tile's settings now give the floorplan the specification's outline. A
trial placement with it (not a numbered run) placed at 50.4%, with setup
at -9.6 ps on one endpoint on placement parasitics and the floorplan
check passing; it was not routed.

B0 run 8
~~~~~~~~

B0 run 8 is the same flow and netlist on the B0 outline. Its global routes
ended with no edge over capacity, the final one at -15.5 / +7.7 ps with
hold +0.5 ps at FF and clock slew at most 43.0 ps at SS, and detailed
routing converged to no marker in eight passes. On the extracted
parasitics the flavor ECO at a 6 ps margin left +7.7 / +10.7 ps in the
flow, where sign-off then read -4.1 ps on ``min_out_dist[12]``. At a
15 ps margin the ECO swapped 116 cells and left +12.8 / +26.4 ps, hold
+7.7 ps at FF, and the buffer ECO had nothing to do. Sign-off then read
setup +1.9 ps and hold +7.7 ps, with clocks and electrical passing. Its
whole sign-off run is in *Sign-off runs*.

Run 15 and B0 run 9: lane budget, split leaves and the fixed outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both revisions were laid out again from run 14's netlist (23,051 cells;
synthesis ran again for the new SDC and gave the same netlist) with three
changes, each at the cause of a run-14 miss:

- The SDC gives the lane inputs (``edge_*``) the specification's 0.45 ns
  instead of 550 ps (run 14: -32.2 ps on ``edge_tvalid``).
- The tree stage splits a leaf whose register sinks lie on both sides of
  a macro, one buffer per side (run 14: the leaf of the frontier's
  ``queue_min`` registers had eight sinks west of bank 2's SRAM and eight
  east of it, its buffer stood east of the macro, and the west eight saw
  148.3 ps of clock slew at SS on the global routes and 129.6 ps at TT once
  routed). Two sinks belong to one side when one of the two L-shaped
  routes between them misses every macro. Leaves that drive clock gates
  are left as built.
- The A0 outline is the specification's 152.226 x 84.780 um, and B0's
  144.612 x 84.780 um follows from it.

A0 run 15 (``make final-tile``) placed at 50.3% with setup +12.4 / +24.0
ps on placement parasitics. The tree stage split 15 leaves (three of
them register leaves of the frontier next to bank 2, with 6, 7 and 2
sinks moved), left no register sink across a macro from its leaf buffer,
and read +10.1 / +10.7 ps with hold +8.2 ps at FF. The three global-route
repair rounds read -40.0, -14.0 and -6.2 ps on ``core_clk``; the final
global route read -21.0 / +25.4 ps, hold +9.3 ps at FF and clock slew at
most 42.4 ps at SS (run 14: 148.3 ps), with no gcell edge over capacity
in any round. Detailed routing converged to no marker in seven passes
(11,117, 1,693, 1,278, 65, 12, 12, 0) at seven threads, beside B0.

B0 run 9 (``make final-tile-b0``) placed at 52.9%. Its tree stage split
six leaves and read +12.1 / +11.8 ps, hold +7.1 ps at FF; its final global
route read -25.2 / +15.9 ps, hold +10.3 ps at FF and clock slew at most
41.1 ps at SS, and detailed routing converged to no marker in nine passes
(9,764, 1,378, 1,013, 32, 10, 4, 3, 3, 0).

The flavor ECO first left A0 at +17.1 / +32.0 ps (152 swaps) and B0 at
+15.6 / +26.9 ps (23 swaps), hold +8.6 and +9.6 ps at FF, and neither
buffer ECO found anything to mend. A0's whole sign-off run then gave
SIGNOFF PASS, and B0's failed one check::

    fail output_setup/func/SS: -0.0006 ns (at least 0), bank[0].unit/ready_q$_SDFF_PN0_/QN to upd_in_ready[0]; 1 of 218 endpoints miss

The arrival at the port was the same in the flow and in sign-off
(578.3 ps); the required time was not. The port budgets count from the
register nearest the mean clock arrival, which the SDC looks up when it is
read, and the ECO read the SDC before the extracted parasitics: it chose
``control/cfg_data_q[11]``, 290.9 ps from the clock pin at SS on the
extracted parasitics, where sign-off chose a register at 274.7 ps. Read
again after the parasitics, the flow chose one at 274.5 ps and read
-0.8 ps on the same path. This is the gap seen on B0 run 8
(+7.7 ps in the flow, -4.1 ps in sign-off on ``min_out_dist[12]``).
``flow/eco.tcl``, ``flow/buffer_eco.tcl`` and ``flow/finish.tcl`` now read
the SDC again once the parasitics are in. With that, the ECO of both
revisions was run again on the same routed databases: A0 swapped 191
cells (-27.1 -> +15.7 ps, noc_clk +30.3 ps, hold +8.6 ps at FF) and B0 55
for setup and 5 to a slower flavor for hold (-11.2 -> +15.6 ps, noc_clk
+29.8 ps, hold +7.7 ps at FF); neither buffer ECO found anything.

Sign-off (``signoff run signoff/rlx_tile.toml --record -j 6`` and
``signoff/rlx_tile_b0.toml``) on these final databases::

    SIGNOFF PASS rlx_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rlx_tile_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +15.8 ps (A0) and +15.3 ps (B0), hold +8.6 and +8.5 ps at FF,
clock slew at most 32.3 and 29.7 ps at TT, port skew at most 33.6 and
43.1 ps at SS. The figures are in *Sign-off runs*.

Pin record of B0 run 9 against A0 run 15 (``make compare-pins`` on both
final DEFs, ``build/owncheck/rlx_tile_b0/pins.log``)::

    die: A0 152.226 x 84.780 um, B0 144.612 x 84.780 um
    PASS edges: 459 pins in A0, 459 in B0, 0 on another edge or missing
    PASS north: 393 pins in A0, 0 with another layer or box in B0
    PASS west: 33 pins in A0, 0 with another layer or box in B0
    PASS east/order: 33 pins, south to north as in A0
    PASS east/layers: 0 east pins on another layer
    CHECK PASS

The buffer ECO now routes every signal net of the tile again from its
global routes when it changes anything, since its detailed route of the
touched nets alone never converged on a reloaded tile. No run has needed
it since: a trial on run 14's flavor-ECO database (12 hold buffers,
30,525 nets) reported 11,319 markers after its first pass, as a full
route does, and was stopped there to free the cores, so that this mode
has not yet been seen to converge.

The buffer ECO
~~~~~~~~~~~~~~

On B0 the flavor ECO left hold at FF at +1.6 ps, and the buffer ECO, then
at a 2 ps hold margin and a 5% slew margin, inserted one buffer and
rerouted two nets. Its
detailed route took ten minutes a pass and reported 954 markers after the
first and 951 after the second, on a database that the route stage had
left at none. This is what runs 4 and 5 saw (960, then 959), now at four
times the speed: the router's first pass on the reloaded database reroutes
nets all over the block, and its later passes clear nothing. The buffer
ECO now acts only on true misses (hold under 0, slew and load over their
limits), so that it routes nothing when the flavor ECO suffices; B0's ECO
then ended with no change. The cause inside the router is still open. Its
``repair_design`` also judged slew on its own estimate, not on the
extracted parasitics, and found nothing over 320 ps, where sign-off finds
the 23 pins above.

Sign-off
--------

Sign-off ran whole on the final database of run 3 (``signoff run
signoff/rlx_tile.toml -j 4``); its result is in *Sign-off runs*.

Not run or not met
------------------

Run 3's grid, IR, LVS and electrical faults are gone in run 4 (*Sign-off
runs*). Open after run 4:

- Hold at FF misses by 1.0 ps on one scan stitch. The ECO swaps flavors for
  setup only; a hold repair there needs a buffer and new wires, or a slower
  flavor on the launching register.
- Nine port registers arrive up to 56.2 ps from the mean at SS, over the
  55.6 ps that the port budgets allow, and four clock pins see 66.9 ps of
  slew at TT (limit 60 ps).
- The 3.0 um M6 bands leave 441 of the 1,325 M6 tracks over the tile free
  for the top (``make own-m6``: 33.28%, one track short of a third). A band
  of 3.1 um would hold 46.
- The own checks on run 4's final database (*Own layout checks*): SLVT
  1.29%, floorplan and scan chains, clock spread and latency, and SRAM
  power pass; the M6 count above fails.
- Hold at FF ends near zero for the 12 ps margin asked at repair, because
  detailed placement after repair moves cells.
