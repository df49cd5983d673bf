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

**Status: not signed off.** The tile's tenth run (A0) is routed to no
router marker and, in a sign-off run of its slack, clocks and electrical
checks, passes hold (+8.1 ps), port skew and data-pin slew; it misses setup by
2.3 ps on bank 3's bound-gate enable behind a 62 um repeater wire, and
clock slew (113.6 ps at TT, 60 allowed) on five registers whose leaf
branch was routed round bank 2's SRAM. Run 9 closed the port skew of
run 8. Run 11 (repeaters every 45 um) stopped on global-route
congestion. Run 12, whose tree moves a macro's far-side sinks to a leaf
buffer on their side, routed to no marker with its clock slew at 55.0 ps
on the global routes, but its flavor ECO left setup at -16.5 ps in the
flow, and its buffer ECO had not finished at this commit. The engine's sixth
run, whose tree and routing now read the routed tile's views, is routed
to no router marker and, in a sign-off run of its layout, timing and
logic checks without DRC, passes setup, IR (1.43% VDD, 1.12% VSS), routing, LVS,
equivalence, grid, power, crossings and constraints; it misses hold by 0.2 ps at FF on one scan
stitch, `noc_clk` port skew by 0.9 ps (4 of 1,064 registers), and slew on
23 pins (worst 368 ps at SS). The B0 engine is placed; the B0 tile
was not rebuilt with this flow.

**RTL freeze** is declared at commit `3c55afd`. Later RTL changes each name
their report in the design review (rows D3 and D4).

## Targets and results

Figures of tile runs 9 and 10 come from the flow of commits `89b04cd`
and `dfdaded` (`signoff run signoff/rlx_tile.toml --only
slack,clocks,electrical` on each final database), engine run 6's from
the flow of commit `5020ee7` with its ECO on tile run 10's views, and its
sign-off figures from `signoff run signoff/rlx_engine.toml --only` the
layout, timing and logic checks but DRC, with tile run 10's views.
Figures of tile run 8 and engine run 4 come from the flow of commit
`89b04cd` (tile run 8: `signoff run signoff/rlx_tile.toml --only` the
layout, timing and logic checks on its final database). The tile's
bench, coverage and mutant figures come from its own testbench at commit
`bda803c` (`make ci` on a clean clone). Other tile
figures come from the whole sign-off run of tile run 5 (`signoff run
signoff/rlx_tile.toml -D tile_build=...`), on a copy of its routed
database taken through the flavor ECO and the final stage of commit
`dd765f0`'s flow, except where a row names run 7, run 6 or B0: tile run
7's figures come from `signoff run signoff/rlx_tile.toml --only` the
layout, timing and logic checks on its final database (flow of commit
`e4e6461`), tile run 6's tree and global route from commit `6b3ea88`'s
flow, and the B0 figures from
`signoff run signoff/rlx_tile_b0.toml --only` the layout, timing and logic
checks on B0 run 6's final database (flow of commit `d63f507`). Engine
figures come from the whole sign-off run of its second run (flow of commit
`f0146c2` on tile run 4), except where a row names a trial or run 3: the
engine's IR on the new grid comes from `signoff --only ir` on run 2's
placement with the grid of commit `23fedb2`, the view-against-flat figures
from the tile views of commit `4a5e9e9`, and run 3's tree from commit
`10b7e0b`. Flat timing and the engine's own checks ran on run 2's exports.
The records in `runs/` give each run.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate | 8,000 relaxations per 1,000 cycles | 8,000.0 on seed 1, counted between held lane cycles so that it cannot pass the ceiling (8,019.7 before, which counted the buffers' fill) | bench `+test=workload`, `signoff` bench |
| core_clk | 900 MHz (1.111 ns) at SS 0.63 V 100 C, 5% OCV | tile -2.3 ps on window_bound into bank 3's bound gate (run 10, miss; run 9 -12.0 ps; run 8 +10.5 ps with useful skew that broke port skew), B0 run 6 -2.0 ps on window_bound into bank 2's bound gate (miss); engine +3.2 ps (run 2); flat -48.9 ps on the request round trip that the RTL no longer has | `signoff run`, `make flat-timing` |
| noc_clk | 1.0 GHz, asynchronous | tile +22.1 ps after its flavor ECO (run 7; run 5 missed by 13.5 ps), +8.4 ps on B0 after its ECO; engine +28.7 ps extracted after its ECO (run 2), flat +18.0 ps | `signoff run`, `make flat-timing` |
| hold | met at FF | tile +8.1 ps at FF (runs 9 and 10; run 8 +8.3 ps; run 7 +8.5 ps; run 5 missed by 6.4 ps on three scan stitches), met on B0 run 6 (+1.6 ps at FF in the flow after its flavor ECO); engine run 6 -0.2 ps at FF on one scan stitch in sign-off (run 2: -50.0 ps), flat -50.3 ps on run 2 | `signoff run`, `make flat-timing` |
| tile size | about 23,000 cells | 23,039 cells at PENDING_DEPTH 8 | `make synth-tile` |
| top size | about 16,000 cells | 40,202 cells (crossbar about 35,000) | `make synth-engine` |
| SLVT share | at most 25% of cells | tile 1.29%, engine 0.90% | `make own-vt-tile own-vt-engine` |
| tile outline | near 1.8:1 at 51% | 152.2 x 84.8 um, core 12,823.5 um2, cells 4,283.2 um2 | `signoff` placement |
| M6 left to the top | a third of the tracks | 472 of 1,325 tracks (35.6%) with 3.2 um bands (run 5) | `scripts/check_m6_tracks.tcl` |
| engine channels | at most 12 um | 11.5 um on the final layout, spine 92.2 um, die 655.4 x 273.8 um | `make own-floorplan-engine` |
| coverage | 90% of lines and branches | 100% and 100% (tile by its own testbench) | `signoff` coverage |
| mutants | 85% of 30, 70% of 20 in control | tile 90% and 95% (27 of 30 and 19 of 20 by its own testbench, now the tile's sign-off bench); engine 86.7% (26 of 30) and 85% | `signoff` mutants |
| static IR drop | tile 1%, engine 2% per rail, 3% summed | tile within 1% (run 5); engine 1.43% VDD and 1.12% VSS on run 6's routed layout (pass; run 2 6.96% and 2.47%); sums 2.13% and 2.25% on the trial | `signoff` ir, `scripts/check_ir_sum.py` |
| SRAM power | 1.2 mW per macro | 1.33 mW each, leakage included | `make own-sram-power` |
| power | no limit; the workload run | tile 16.95 mW over the tile bench's steady workload window on run 9's database (15.80 mW by the engine bench's workload on the same database), engine 140.11 mW with the eight tiles (run 2) | `signoff` power |
| DRC, LVS | kit deck, no class beyond a stock block's | tile DRC and GDS trace clean on its sampled windows (run 7; B0 run 6 likewise); engine 8 M4.S.2 inside run 4's tiles and 3 V7.M7.EN.1 after its grid ECO, GDS trace clean | `signoff` drc, lvs |
| clock trees | own limits: spread 10% of the period, latency 350 ps (the specification's budgets: latency below the spine's centre at the engine); sign-off: port skew 5%, clock slew 60 ps | tile port skew 45.4 ps (run 9, pass), clock slew 113.6 ps at TT on five pins (run 10, miss; run 9 57.1 ps); engine run 6 spread 43.4 / 47.7 ps at its tree stage; earlier: tile clock slew and port skew pass (run 7; run 5 had 94.2 ps of clock slew on 15 pins), and on B0 run 6 the clock slew passes, whose port skew misses by 4.0 ps on bank 2's window-bound registers; engine spread 337.1 / 257.4 ps and latency up to 978.1 ps at SS (run 2, miss), 54.9 / 39.6 ps spread and port registers within 31.4 / 24.6 ps at run 3's tree stage, whose latency below the centre (426 / 521 ps) misses 350 ps | `signoff` clocks, `make own-clocks-tile own-clocks-engine` |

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
| `make bench` | the engine testbench (the tile is signed off with its own testbench, `tb/rlx_tile_tb.sv`) |
| `make model` | the Murphi models of the bank pipeline and the window protocol (outside CI) |
| `make synth-tile synth-engine` | synthesis of each level |
| `make place-tile place-engine` | floorplan, power grid, scan and placement |
| `make final-tile final-engine` | clock tree, routing, the flavor and buffer ECOs, fill and GDS |
| `make place-tile-b0 final-tile-b0`, `make place-engine-b0 final-engine-b0` | the B0 revision of each level, from A0's netlists |
| `make compare-pins` | the B0 tile's north and west pins and east pin order against A0's (`compare-pins-fault` moves one pin) |
| `make views-a0`, `make views-b0`, `make views` | hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF a corner, SDC a mode, under `build/handoff/` |
| `make own-checks`, `make flat-timing`, `make scan-sim scan-sim-engine`, `make xcheck` | the project's own checks; each has a `-fault` target that runs it on a broken input |

## Closed and open

Closed:
- Specification, interface, design review table, Python reference model,
  cycle-level rate model, and two Murphi models (`make model`). The
  specification derives each level's clock latency and spread budget.
- Full RTL of both levels, frozen but for the two changes of design review
  rows D3 and D4, and the self-checking engine testbench with a second
  bench of the tile at its own ports. Coverage 100% of lines and branches
  on the tile, 99.8% and 99.7% on the engine.
- Tile: rows a row inside the die edges, SRAM straps of their own, no rail
  stack beside the west pins, 3.2 um M6 bands (35.6% of the tracks for the
  top), a clock buffer for each SRAM clock pin, leaf buffers at their
  registers (clock slew within the limit on runs 6 and 7), an ECO by
  threshold-voltage swaps for setup, hold and slew that moves no wire,
  room at the macros' pin faces in global routing, repeaters on nets over
  70 um, fill and GDS. Run 8 passes setup, hold, slew and load, clock
  slew, routing, grid, IR, DRC, LVS, power and equivalence (run 7 passed
  port skew too); run 5 passed gatesim and mutants.
- B0 tile: run 6 routed to no router marker and passes placement,
  structure, LVS, equivalence, parasitics, corners, routing, grid,
  crossings, constraints, exceptions, SDC, power, RTL, macros, IR, DRC on
  its sampled windows and its outline goals (94.998% of A0's width).
- Engine: a 92.2 um spine that global routing takes without overflow, a
  bounded detailed route, an ECO that meets setup on extracted parasitics,
  fill and GDS; its run 2 whole sign-off run is on record. A new grid
  generated with 6-row M5 to M8 stacks and no stacks at the west pins
  holds its static drop to 1.43% (VDD) and 1.32% (VSS) on a trial. Its
  own clock trunk (`flow/rlx_engine/clock_tree.tcl`) meets spread, port
  skew, clock slew, setup and hold at the tree stage of run 3.
- Tile timing views written with derates and transition tables, which the
  engine reads within 8.1 ps of flat timing at SS and 6.3 ps at FF on
  every tile pin.
- Flat timing of the engine with its eight tiles on both levels' routed
  exports, in both modes at SS and FF.
- Scan shift through both tile chains and all eleven engine chains, on the
  final databases and on a trial netlist of the new RTL; four-state reset
  check; own layout checks on both levels.
- The tile is signed off with its own testbench: the ports test and a
  sustained workload (edge lane at full rate, the other tiles' updates,
  the window and chain as the engine drives them) that holds one
  relaxation per cycle and gives the tile's power over its steady window.
  Coverage 100%, mutants 27 of 30 and 19 of 20 in control by that bench.
- Hand-off views (`make views-a0`, `views-b0`, `views`), tried on copies
  of the tile's routed files; the engine's part has run only on a trial
  database.
- B0: the tile's outline as a setting with A0's north and west pins, make
  targets and sign-off configurations for both levels, and a pin
  comparison that a moved pin fails.

Open (each sign-off item stands in `signoff/pending`):
- Tile run 10 misses setup by 2.3 ps at SS on `window_bound` into bank 3's
  bound gate, whose enable is computed from the port in the same cycle;
  the path ends behind a repeater wire of 62 um that extraction makes
  about 50 ps slow. Repeaters every 45 um (run 11) overflowed global
  routing, and the useful skew that closed it in run 8 broke port skew
  there. A register at the port (an RTL change) or a budget change is
  the real fix. Run 10 also misses clock slew (113.6 ps at TT) on five
  registers behind a leaf branch routed round bank 2's SRAM; the tree
  stage now moves such sinks to a leaf buffer on their side (run 12:
  55.0 ps on its global routes, setup -16.5 ps after its flavor ECO, no
  sign-off figure). The tile's whole sign-off run (gatesim,
  record, LVS and DRC on runs 9 and 10) has not been made since run 5.
- On B0 run 6 (run 6's flow, without the pin-face reservation): setup -2.0 ps at SS on `window_bound`
  into bank 2's bound gate, port skew 59.6 ps (55.6 allowed) on that bank's
  window-bound registers, both from the useful-skew buffer ahead of the
  gate, and 23 pins at 360 ps of slew on one 48-load net
  (`bank[0].unit/clear_active`), which no flavor swap mends.
- The buffer ECO (`flow/buffer_eco.tcl`) acts on true misses only: its
  detailed route of a reloaded tile reroutes nets all over the block and
  leaves about 950 markers that later passes do not clear (954 and 951 on
  B0), and its `repair_design` judges slew on its own estimate, so it did
  not see the 360 ps above. The router's cause is open.
- The recorded figures (`runs/signoff.csv`) are still run 4's; no
  recording run since.
- Engine run 6 (tree and routing on tile run 9's routed views, ECO on
  run 10's) routes to no router marker and meets setup after its flavor
  ECO (+8.2 / +13.6 ps in the flow); its buffer ECO (63 buffers, routed
  again to no marker) leaves hold at -0.2 ps at FF on one scan stitch in
  sign-off. Sign-off also finds `noc_clk` port skew at 50.9 ps (50
  allowed) and 23 slew pins (worst 368 ps at SS); LVS, equivalence,
  grid, power and crossings pass, and DRC was not run on it. Engine run 5 showed that the tile's tree-stage views put the
  tile's clock 40 to 69 ps early, so the engine's tree now waits for the
  routed tile. Its sign-off run and own checks, flat timing and scan
  shift on run 6 are listed below where they ran. The trunk's latency
  below the spine's centre (426 and 521 ps on run 3) missed the
  specification's 350 ps; the own clock check counts it from the trunk
  buffer at the centre and, on run 6, measures 579.9 ps (`core_clk`) and
  534.4 ps (`noc_clk`) at SS against 350 ps, while spread passes (55.7 and
  85.9 ps). The trunk carries the tile's insertion (about 230 ps at SS on
  the routed views) below the centre, so that budget cannot hold as
  derived.
- The tile views give their input pins no transition limit, so the
  engine's own run does not see tile inputs over 320 ps (57 pins at SS,
  worst 626 ps); flat timing does.
- Engine mutants: 26 of 30, at the bar, in one run with the new stream,
  twin and reset tests; a busier machine can leave a mutant undecided.
- The tile's workload run holds the tile at the engine minimum most of
  the time, so it starts about 5 sweeps per 1,000 cycles against 12 in
  the engine bench; three of the tile's four surviving mutants are in
  the sweep and queue paths. Its rate check sits exactly at one
  relaxation per cycle.
- The own clock check reads one cloned clock gate's nets without
  parasitics: its name holds a `/` that the SPEF gives unescaped.
- B0: the engine has no layout, and the B0 tile has not been rebuilt with
  the pin-face reservation. Its north and west pins and east pin order
  match A0 run 7's (`make compare-pins`, and the frozen check). The specification's B0 outline (144.717 um, near 54%) differs
  from A0 scaled by 0.95 (144.612 um, 52.7% placed).
- The top is 2.5 times its planned size (40,202 cells against 16,000),
  almost all in the crossbar.
- The engine bench takes 30 s on RTL but about 43 to 47 s on the
  flattened netlist that the mutant runs use, over the 40 s aim.
- Each corner's hand-off SPEF is the one extraction, since the kit has one
  set of extraction rules.

## Layout

| folder | holds |
|---|---|
| `rtl/` | one module per file |
| `tb/` | the engine and tile testbenches and behavioural models of the SRAMs and the clock gate |
| `model/` | reference model, rate model, Murphi models |
| `constraints/` | one SDC per level, both modes |
| `flow/` | synthesis script and the Tcl stages |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, model checking |
| `runs/` | run table, run records and layout pictures |
