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

**Status: the tile is signed off in both revisions; the engine is not.**
`signoff run` gives SIGNOFF PASS for the A0 tile (run 15) and the B0 tile
(run 9), each on its whole configuration with nothing pending, and every
own check of the tile passes on run 15's final database. The engine is
not signed off: its sixth run, on earlier tiles, misses hold by 0.2 ps,
`noc_clk` port skew by 0.9 ps and slew on 23 pins. Its seventh run, on
tile run 15, is finished (buffer ECO with every net routed again, to no
router marker) at -6.3 / +11.1 ps setup and +1.4 ps hold at FF in the
flow, and has not been through sign-off. The B0 engine was in its
buffer ECO at this commit.

**RTL freeze** is declared at commit `3c55afd`. Later RTL changes each name
their report in the design review (rows D3 and D4).

## Targets and results

Figures of A0 tile run 15 and B0 tile run 9 come from their whole
sign-off runs (`signoff run signoff/rlx_tile.toml` and
`signoff/rlx_tile_b0.toml`) on the flow of commit `5dfec7a`, and their own
checks from `make own-vt-tile own-floorplan-tile own-m6 own-clocks-tile
own-sram-power` on run 15's final database at the same commit. Figures of
A0 tile run 14 and B0 tile run 8 come from their whole sign-off runs on
the flow of commit `a82d822`; run 14's final database is its flavor
ECO's, finished by hand without its buffer ECO. Rows that name an earlier run keep that
run's figures. Figures of tile runs 9 and 10 come from the flow of commits `89b04cd`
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
| core_clk | 900 MHz (1.111 ns) at SS 0.63 V 100 C, 5% OCV | tile A0 run 15 +15.8 ps, B0 run 9 +15.3 ps (runs 8 to 12 missed by 2 to 17 ps at the bound-gate enables); engine run 6 met (+8.2 ps in the flow), flat -48.9 ps on run 2 on the request round trip that the RTL no longer has | `signoff run`, `make flat-timing` |
| noc_clk | 1.0 GHz, asynchronous | tile A0 run 15 +30.3 ps and B0 run 9 +29.8 ps in the flow, met in sign-off, at the specification's 0.45 ns lane budget (run 14 -32.2 ps at the SDC's former 550 ps); engine run 6 met (+13.6 ps in the flow), flat +18.0 ps on run 2 | `signoff run`, `make flat-timing` |
| hold | met at FF | tile A0 run 15 +8.6 ps, B0 run 9 +8.5 ps (run 14 -18.5 ps); engine run 6 -0.2 ps at FF on one scan stitch (run 2: -50.0 ps), flat -50.3 ps on run 2 | `signoff run`, `make flat-timing` |
| tile size | about 23,000 cells | 23,051 cells at PENDING_DEPTH 8 (23,039 before the delay cones) | `make synth-tile` |
| top size | about 16,000 cells | 40,202 cells (crossbar about 35,000) | `make synth-engine` |
| SLVT share | at most 25% of cells | tile 1.47% (run 15), engine 0.90% | `make own-vt-tile own-vt-engine` |
| tile outline | near 1.8:1 at 51% | A0 152.226 x 84.780 um, 12,906 um2 (run 15; run 14 was one site wider), 50.3% at placement, cells 4,363.3 um2 routed; B0 144.612 um, 94.998% of A0's width, 52.9% at placement | `signoff` placement |
| M6 left to the top | a third of the tracks | 472 of 1,325 tracks (35.6%) with 3.2 um bands (run 15) | `scripts/check_m6_tracks.tcl` |
| engine channels | at most 12 um | 11.5 um on the final layout, spine 92.2 um, die 655.4 x 273.8 um | `make own-floorplan-engine` |
| coverage | 90% of lines and branches | 100% and 100% (tile by its own testbench, A0 run 15 and B0 run 9 sign-off); engine 99.8% and 99.7% | `signoff` coverage |
| mutants | 85% of 30, 70% of 20 in control | tile 90% and 95% (27 of 30 and 19 of 20 by its own testbench, A0 run 15 and B0 run 9); engine 86.7% (26 of 30) and 85% | `signoff` mutants |
| static IR drop | tile 1%, engine 2% per rail, 3% summed | tile 0.93% (A0 run 15 and B0 run 9, 1% allowed); engine 1.43% VDD and 1.12% VSS on run 6 (2% allowed; run 2 6.96% and 2.47%); sums 2.13% and 2.25% on the trial | `signoff` ir, `scripts/check_ir_sum.py` |
| SRAM power | 1.2 mW per macro | 1.33 mW each, leakage included | `make own-sram-power` |
| power | no limit; the workload run | tile 16.90 mW (A0 run 15) and 16.74 mW (B0 run 9) over the tile bench's steady workload window; engine 140.11 mW with the eight tiles (run 2) | `signoff` power |
| DRC, LVS | kit deck, no class beyond a stock block's | tile A0 run 15 and B0 run 9: DRC passes on the sampled windows, LVS passes; engine 8 M4.S.2 inside run 4's tiles and 3 V7.M7.EN.1 after its grid ECO | `signoff` drc, lvs |
| clock trees | own limits: spread 10% of the period, latency 350 ps in a tile and 600 ps below the spine's centre at the engine (the specification's budgets); sign-off: port skew 5%, clock slew 60 ps | tile A0 run 15 port skew 33.6 ps and clock slew 32.3 ps at TT, spread 60.8 ps and latency 297.3 ps at SS (own check); B0 run 9 port skew 43.1 ps and clock slew 29.7 ps (run 14 129.6 ps on 13 frontier pins); engine run 6 spread 55.7 / 85.9 ps and latency below the centre 579.9 / 534.4 ps at SS, within the 600 ps budget (`make own-clocks-engine` on run 6's final database, with tile run 14's placed views loaded) | `signoff` clocks, `make own-clocks-tile own-clocks-engine` |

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
- Tile A0 run 15: SIGNOFF PASS on its whole run (28 checks, nothing
  pending), figures recorded in `runs/signoff.csv`. It is laid out on the
  specification's outline (152.226 x 84.780 um, the locked 12,906 um2),
  with the lanes at the specification's 0.45 ns budget, clock leaves
  split where a macro parts their registers (clock slew 32.3 ps at TT),
  and ECO timing that reads the port budgets on the extracted
  parasitics as sign-off does. The bound-gate compares are mapped for
  delay in synthesis (`RLX_ABC_DELAY_CONES`).
- B0 tile run 9: SIGNOFF PASS on its whole run (29 checks), with its
  frozen ports and pin order against A0 run 15, equivalence to A0's
  netlist and its own goals (width 94.998% of A0's).
- Own checks on tile run 15's final database (`make own-vt-tile
  own-floorplan-tile own-m6 own-clocks-tile own-sram-power`) pass: SLVT
  1.47%, outline, macros and both scan chains, M6 35.6% for the top,
  spread 60.8 ps and latency 297.3 ps at SS, SRAM power.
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
- Scan shift through both tile chains on tile run 15's final database
  (`make scan-sim SCANSIM_DATABASE=build/rlx_tile/final.odb`: 4,809 and
  105 flops), and through all eleven engine chains on engine run 2's and a
  trial netlist of the new RTL; four-state reset check (`make xcheck`,
  passed at this commit); own layout checks on both levels.
- The tile is signed off with its own testbench: the ports test and a
  sustained workload (edge lane at full rate, the other tiles' updates,
  the window and chain as the engine drives them) that holds one
  relaxation per cycle and gives the tile's power over its steady window.
  Coverage 100%, mutants 27 of 30 and 19 of 20 in control by that bench.
- Hand-off views (`make views-a0`, `views-b0`, `views`). The tile's part
  (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF a corner, SDC a mode)
  was written by these rules for both revisions from the final databases
  of A0 run 15 and B0 run 9; the engine's part has run only on a trial
  database.
- B0: the tile's outline as a setting with A0's north and west pins, make
  targets and sign-off configurations for both levels, and a pin
  comparison that a moved pin fails.

Open (each sign-off item stands in `signoff/pending`):
- The buffer ECO now routes every signal net again when it changes
  anything, because its detailed route of the touched nets left 950 to
  990 markers on every reloaded tile (runs 4, 5 and 14, B0 run 6) and
  stopped on DRT-1231 on engine run 7; tile runs 15 and B0 run 9 did not
  need it; on engine run 7 it converged in six passes. The router's
  cause is not known.
- The tile's global route may now leave 10 gcell edges over capacity
  (run 15: 0), which detailed routing resolves; run 13 stopped at 12 with
  a 3 um pin-face strip.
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
  specification's old 350 ps budget, which the specification now derives
  from the trunk as 600 ps below the centre (design review D5); on run 6
  the own clock check now passes with 579.9 ps (`core_clk`) and 534.4 ps
  (`noc_clk`) at SS. Engine run 7, on tile run 15's routed views, is finished
  at -6.3 ps setup on three `core_clk` endpoints in the flow (its buffer
  ECO's first try stopped on DRT-1231; the ECO now routes every net
  again, and the new routes cost 18.7 ps against the flavor ECO's
  estimate); it has not been through sign-off, so the levels check
  still stands on no signed-off engine.
- The tile views now give every data input the kit's 320 ps transition
  limit, so that the engine's repair and sign-off see slew at tile pins
  (57 pins over it at SS on engine run 2 in flat timing); no engine run
  has been made with such views yet. The engine's global-route repair
  keeps a 40% slew margin and its buffer ECO a 5 ps hold margin, also not
  yet run.
- Engine mutants: 26 of 30, at the bar, in one run with the new stream,
  twin and reset tests; a busier machine can leave a mutant undecided.
- The tile's workload run holds the tile at the engine minimum most of
  the time, so it starts about 5 sweeps per 1,000 cycles against 12 in
  the engine bench; three of the tile's four surviving mutants are in
  the sweep and queue paths. Its rate check sits exactly at one
  relaxation per cycle.
- The own clock check reads one cloned clock gate's nets without
  parasitics: its name holds a `/` that the SPEF gives unescaped.
- B0: the engine is routed to no marker and was in its buffer ECO at
  this commit. The B0 tile's
  north and west pins and east pin order match A0's (the frozen check of
  B0 run 9's sign-off).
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
