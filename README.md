# Titawin-RLX

Titawin-RLX is a single-source shortest-path relaxation engine in ASAP7. Eight
copies of one hardened relaxation tile (`rlx_tile`, 1,024 vertices, four
distance banks with pending-update tables, ping-pong frontier queues, a fetch
list and a two-clock edge buffer) sit in two rows about a spine that holds the
top (`rlx_engine`): the 8x8 update crossbar, the minimum reduction and window,
termination, the configuration decoder and the output stream. The core runs at
900 MHz on `core_clk`, the eight 64-bit edge lanes at 1.0 GHz on `noc_clk`,
and the engine relaxes one edge per tile per cycle.

![Placed engine](runs/images/rlx_engine_placed.png)

**Status: not signed off.** Revision A0 of both levels has been taken
through placement, clock trees, routing and an ECO. The tile has a GDS and a
whole sign-off run on record, which fails on one scan stitch 1.0 ps short of
hold at FF and on its clock port skew and slew; its grid, IR, LVS, DRC and
electrical checks pass. The engine is routed to 25 router markers and
through its ECO to a GDS, and its whole sign-off run is on record: it fails
on hold at every corner, static IR drop (7.0% on VDD against 2%), clock
port skew and slew, 698 DRC markers in two classes, one VSS short to three
request pins, slews in the crossbar and gatesim from random starts. Flat
timing of the engine with all eight tiles has run on the routed inputs
and fails on hold and on one setup round trip. A grid ECO since then
(`flow/rlx_engine/grid_eco.tcl`) removes the routing markers, the short
and the M6.W.2 class; `signoff --only grid,routing,drc,lvs` on its layout
passes grid, routing and LVS and leaves 8 M4.S.2 markers inside the tiles
and 3 V7.M7.EN.1 markers of its own.
The B0 revision is open.

**RTL freeze** is declared at commit `3c55afd`, the last change to `rtl/`.
A later RTL change needs a reason from a report, a design review row or a
failing test.

## Targets and results

Tile figures come from the whole sign-off run of tile run 4, built by
`make final-tile` with the flow of commit `f60003e`. Engine figures come
from the whole sign-off run of its second run, built by `make final-engine`
with the flow of commit `f0146c2` on tile run 4's views and GDS, and run
from commit `0239d02` with the configuration of commit `fab4f1b` (both in
`runs/signoff.csv`). The grid ECO's grid, routing, DRC and LVS figures come
from `signoff --only grid,routing,drc,lvs` on a layout that this commit's
grid ECO and final stage wrote into a folder of their own from the same
ECO database; its power, IR and timing have not been judged. Flat timing and the own checks ran on those two runs'
exports. The records in `runs/` give each run.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate | 8,000 relaxations per 1,000 cycles | 8,019.7 | bench `+test=workload`, `signoff` bench |
| core_clk | 900 MHz (1.111 ns) at SS 0.63 V 100 C, 5% OCV | tile +8.4 ps, engine +3.2 ps (sign-off); flat -48.9 ps on the request stream's round trip | `signoff run`, `make flat-timing` |
| noc_clk | 1.0 GHz, asynchronous | tile +50.5 ps extracted; engine +28.7 ps extracted after its ECO, flat +18.0 ps | `make eco-tile eco-engine`, `make flat-timing` |
| hold | met at FF | tile -1.0 ps on one scan stitch; engine -50.0 ps (487 endpoints at FF, 185 at SS), flat -50.3 ps | `signoff run`, `make flat-timing` |
| tile size | about 23,000 cells | 23,039 cells at PENDING_DEPTH 8 | `make synth-tile` |
| top size | about 16,000 cells | 40,394 cells (crossbar about 35,000) | `make synth-engine` |
| SLVT share | at most 25% of cells | tile 1.29%, engine 0.90% | `make own-vt-tile own-vt-engine` |
| tile outline | near 1.8:1 at 51% | 152.2 x 84.8 um, core 12,823.5 um2, cells 4,283.2 um2 | `signoff` placement |
| M6 left to the top | a third of the tracks | 441 of 1,325 tracks (33.28%, one short; miss) | `make own-m6` |
| engine channels | at most 12 um | 11.5 um on the final layout, spine 92.2 um, die 655.4 x 273.8 um | `make own-floorplan-engine` |
| coverage | 90% of lines and branches | 100% and 100% | `signoff` coverage |
| mutants | 85% of 30, 70% of 20 in control | tile 90% (80% by its own bench alone) and 85%; engine 83.3% (25 of 30, miss) and 85% | `signoff` mutants |
| static IR drop | tile 1%, engine 2% per rail, 3% summed | tile within 1% on both rails; engine 6.96% VDD, 2.47% VSS; sums 7.65% and 3.39% (miss) | `signoff` ir, `make own-ir` |
| SRAM power | 1.2 mW per macro | 1.33 mW each, leakage included | `make own-sram-power` |
| power | no limit; the workload run | tile 15.82 mW, engine 140.11 mW with the eight tiles | `signoff` power |
| DRC, LVS | kit deck, no class beyond a stock block's | tile DRC and GDS trace clean on its sampled windows; engine 8 M4.S.2 inside the tiles and 3 V7.M7.EN.1, GDS trace clean (after the grid ECO; 690 M6.W.2 and one short before) | `signoff` drc, lvs |
| clock trees | own limits: spread 10% of the period, latency 350 ps | tile pass; engine spread 337.1 ps core_clk and 257.4 ps noc_clk, latency up to 978.1 ps at SS (miss) | `make own-clocks-tile own-clocks-engine` |

## Using it

Tools: OpenROAD, ORFS (`$FLOW_HOME`), Yosys, Verilator, Icarus, KLayout, rumur
(Debian) and the `signoff` command, which is the project's sign-off and is
required. The build folder `build/` may be a link to a cache folder.

The test command is `make ci`, which `.ci/run` calls after checking the
tools and installing what is missing.

| command | does |
|---|---|
| `make ci` | `signoff --only lock,design,bench,coverage,mutants` at both levels, the tile flow through placement with its floorplan check, and `signoff --early` at both levels |
| `make signoff` | both levels from the checkout to GDS, `signoff run` on each, then the own checks, flat timing, scan shift and reset simulations |
| `make bench` | the engine testbench |
| `make model` | the Murphi models of the bank pipeline and the window protocol (outside CI) |
| `make synth-tile synth-engine` | synthesis of each level |
| `make place-tile place-engine` | floorplan, power grid, scan and placement |
| `make final-tile final-engine` | clock tree, routing, ECO, fill and GDS |
| `make own-checks`, `make flat-timing`, `make scan-sim scan-sim-engine`, `make xcheck` | the project's own checks; each has a `-fault` target that runs it on a broken input |

## Closed and open

Closed:
- Specification, interface, design review table, Python reference model,
  cycle-level rate model, and two Murphi models (`make model`).
- Full RTL of both levels (frozen) and the self-checking engine testbench
  with a second bench of the tile at its own ports. Coverage 100% of lines
  and branches.
- Tile: rows a row inside the die edges, SRAM straps of their own, 3.0 um M6
  bands, a clock buffer for each SRAM clock pin, routing to no router
  marker, an ECO by threshold-voltage swaps, fill and GDS. Its sign-off run
  passes setup at every corner and mode, grid, IR, DRC, LVS, electrical,
  gatesim, equivalence and mutants.
- Engine: a 92.2 um spine that global routing takes without overflow, a
  clock tree balanced to the tiles' insertion delay, a bounded detailed
  route, an ECO that meets setup on extracted parasitics, fill and GDS. Its
  whole sign-off run is on record and passes design, bench, structure,
  equivalence, rtl, coverage, crossings, placement, grid, macros, power,
  parasitics, corners, constraints and exceptions. A grid ECO on the routed
  database leaves no router marker and a clean GDS trace, and removes the
  M6.W.2 class.
- Flat timing of the engine with its eight tiles on both levels' routed
  exports, in both modes at SS and FF.
- Scan shift through both tile chains and all eleven engine chains on the
  final databases; four-state reset check; own layout checks on both
  levels (SLVT, floorplan, channels and chains pass; SRAM power passes).

Open (each sign-off item stands in `signoff/pending`):
- Tile: one scan stitch 1.0 ps short of hold at FF; nine port registers up
  to 56.2 ps from the mean clock arrival (55.6 ps allowed); four clock pins
  at 66.9 ps of slew at TT (60 ps). 441 of 1,325 M6 tracks free for the
  top, one short of a third (3.1 um bands would do).
- Engine hold: 487 endpoints at FF (-50.0 ps, lane-stage inputs worst), 185
  at SS; flat timing adds the crossbar's inputs from the tiles (-19.0 ps at
  FF). The ECO swaps flavors for setup only; hold needs buffers and a
  routing ECO.
- Engine clock tree: register arrivals spread 337 ps (core_clk) and 257 ps
  (noc_clk) at SS with up to 978 ps of latency, from balancing against the
  tiles; noc_clk port registers up to 172 ps from their mean (50 ps
  allowed); 444 clock pins over 60 ps of slew at TT.
- Engine grid: static drop 6.96% on VDD and 2.47% on VSS (2% allowed),
  gathered along the spine's south edge where the lane stages sit; the tile
  and engine sums 7.65% and 3.39% (3%).
- Tile layout: its west pins on M4 end 8 nm from the rail stacks of its
  own first M5 strap (M4.S.2). Its own run sampled 36 of 144 DRC windows
  and did not meet them; the engine's run shows 8 inside tile[0] and
  tile[2]. The engine's grid ECO needs a tile counterpart.
- Engine: 3 V7.M7.EN.1 markers from the grid ECO's shorter V6 arrays,
  which need M7 patches as long as the V7 arrays; 86 slews over 320 ps in
  the crossbar. The grid ECO's layout has
  had no whole run: its power, IR (8 cut rows in place of 13 on each M5 to
  M8 stack) and timing are not judged.
- Engine gatesim: assertions in the edge buffer fire in the first noc_clk
  cycles from random starts, because the reset synchronizers have no reset
  of their own; fixing either needs an RTL change.
- Flat timing: setup at SS misses by 48.9 ps on the request stream's round
  trip from a tile through the top and back, which the engine's own run
  (tile as a view) sees 52 ps better; not yet analysed.
- Engine mutants: 25 of 30 in each of four runs, against the bar of 26; the
  five survivors are mutants whose equivalence proofs stay undecided in
  their 20 s of CPU (one, in the crossbar's accept stage, changes no output
  by a reading of the RTL).
- The own clock check reads one cloned clock gate's nets without
  parasitics: its name holds a `/` that the SPEF gives unescaped.
- The tile reaches 27 of 30 mutants only with its second bench, which a
  release run does not count (80% by its own bench alone).
- The B0 revision.
- The top is 2.5 times its planned size (40,394 cells against 16,000), almost
  all in the crossbar.
- The workload rate depends on the graph: other seeds of the same traffic give
  8,016.5, 7,949.0 and 8,045.3. Narrow windows with large weights are slow,
  because each step of the bound costs a 256-row sweep.
- The bench takes 30 s on RTL but about 43 to 47 s on the flattened netlist
  that the mutant runs use, over the 40 s aim (54 s in the engine's last
  sign-off run).

## Layout

| folder | holds |
|---|---|
| `rtl/` | one module per file |
| `tb/` | the engine testbench and behavioural models of the SRAMs and the clock gate |
| `model/` | reference model, rate model, Murphi models |
| `constraints/` | one SDC per level, both modes |
| `flow/` | synthesis script and the Tcl stages |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, model checking |
| `runs/` | run table, run records and layout pictures |
