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

**Status: both tiles of the current RTL are signed off (SIGNOFF PASS on
whole runs, and at the release bars); the engines of the current RTL are
not, and release 1.0 is not made.** The RTL changed at commits `bc935b4` and `97a174c` to fix
two faults found at the engine's ports (design review rows D6 and D7).
Five handshake outputs (`edge_tready` of the engine's lane stages and
the tile's edge buffer, `req_tvalid` of both levels and the tile's
`upd_in_ready`) are now their registers ANDed with their domain's reset
and low from the fall of `rst_n`, so no lane word or request beat is
taken into logic in reset. The tile's `upd_out_valid` and `cfg_tvalid`
are plain registers and clear at the first `core_clk` edge, at which the
engine's crossbar and decoder are in reset as well. A bank's sweep row now waits while two or more of its
pushes are outstanding, which brings the sustained rate with every lane
supplied to 8,000.0 on the four graphs of the sustained run (7,817.8 to
7,944.4 before). Both levels' testbenches check both, and `make ci`
passes on a clean clone of commit `b8ad270`.

The fourth release run builds all four levels from an empty build folder
on the current RTL, in a checkout of commit `724659e` (*Sign-off runs*,
release runs). Both tiles are laid out and signed off there by whole
runs that wrote the record (`signoff run --record`): A0 with setup
+22.9 ps, hold +8.3 ps, port skew 30.4 ps, and B0 with setup +11.4 ps,
hold +0.16 ps, port skew 27.0 ps; both then passed their release runs
(`--release`, 29 and 30 checks, the record compared) in the same
checkout at commit `bb33e26`. The engines were built again when
their constraints declared the `noc_rst_n` feedthroughs false (below).
The B0 engine's flow ended at setup +17.9 / +17.5 ps and hold +6.9 /
+3.1 ps, and a preview of its sign-off's six timing checks (`--only`, no
sign-off) passed with setup +16.9 ps, hold +3.1 ps and `noc_clk` port
skew 44.1 ps; the A0 engine's tree was built and its routing had begun.
The engines' whole runs and release runs, and the checks after them,
have not run. `signoff` refuses `--release` together with
`--record`, so each level's figures are first written by a run of its
own. Calling make again in the same build folder goes on from the last
finished stage. Elsewhere in this README the layout and sign-off figures
of the engines, and of the tiles where a row says so, are of the RTL
before `bc935b4` (tile run 15, B0 tile run 9, engine run 8 and B0 engine
run 2, all SIGNOFF PASS on their whole runs, and the third release run
at commit `2050a50`).

**RTL freeze** is declared at commit `3c55afd`. Later RTL changes each name
their report in the design review (rows D3, D4, D6 and D7).

## Targets and results

The sustained-rate, size, coverage and mutant rows are of the current RTL,
as each says, and so are the tile figures marked *release 4* (the tiles'
whole runs with `--record` on the fourth release run's final databases,
commit `724659e`). Every other layout figure below (timing, clock, IR,
power, DRC, LVS, outline and the own checks) is of the RTL before commit
`bc935b4`, from the runs named here, and stands until the fourth release
run's engines are judged.

Figures of engine run 8 and B0 engine run 2 come from their whole
sign-off runs (`signoff run signoff/rlx_engine.toml` and
`signoff/rlx_engine_b0.toml`) in `make signoff` at commit `3b3a9eb`
(engine run 8's database is byte for byte the one first signed off at
commit `c48cbe3`), and both revisions' own checks, scan shift and flat
timing from the same `make signoff` (A0's after its engine's run was
repeated). Figures of A0 tile run 15 and B0 tile run 9 come from their whole
sign-off runs (`signoff run signoff/rlx_tile.toml` and
`signoff/rlx_tile_b0.toml`) on the flow of commit `5dfec7a`, repeated
with the same figures on their final databases as the ECO stages of
commits `c131c22` and `3b3a9eb` wrote them again (the latter in `make
signoff`), and their own
checks from `make own-vt-tile own-floorplan-tile own-m6 own-clocks-tile
own-sram-power` on run 15's final database. Rows that name an earlier
run keep that run's figures; the records in `runs/` give each run and
the commit of its flow. The tile's
bench, coverage and mutant figures come from its own testbench at commit
`bda803c` (`make ci` on a clean clone).

| target | specification | measured | run |
|---|---|---|---|
| sustained rate | 8,000 relaxations per 1,000 cycles | 8,000.0 on each of the sustained run's four graphs with every lane supplied, and on the workload run's seed 1, counted between held lane cycles so that it cannot pass the ceiling (`make bench` at commit `b7aaa8d`); the workload run's seeds 3 and 4, whose tiles run dry when the window steps, read 7,923.2 and 7,991.3 | bench `+test=sustained`, `+test=workload`, `signoff` bench |
| core_clk | 900 MHz (1.111 ns) at SS 0.63 V 100 C, 5% OCV | tile release 4 A0 +22.9 ps, B0 +11.4 ps; tile A0 run 15 +15.8 ps, B0 run 9 +15.3 ps; engine A0 run 8 +16.0 ps, B0 run 2 +16.5 ps (sign-off); flat +15.3 ps (engine run 8 with tile run 15) and +17.0 ps (B0) | `signoff run`, `make flat-timing` |
| noc_clk | 1.0 GHz, asynchronous | tile A0 run 15 +30.3 ps and B0 run 9 +29.8 ps in the flow, met in sign-off, at the specification's 0.45 ns lane budget; engine run 8 +19.3 ps and B0 run 2 +20.1 ps in the flow, met in sign-off; flat +16.8 ps (A0) and +20.1 ps (B0) | `signoff run`, `make flat-timing` |
| hold | met at FF | tile release 4 A0 +8.3 ps, B0 +0.16 ps; tile A0 run 15 +8.6 ps, B0 run 9 +8.5 ps; engine A0 run 8 +4.6 ps, B0 run 2 +2.3 ps (sign-off, scan shift included); flat +4.8 ps (A0) and +2.5 ps (B0) | `signoff run`, `make flat-timing` |
| tile size | about 23,000 cells | 23,389 cells at PENDING_DEPTH 8 (synthesis at commit `97a174c`; 23,051 before the RTL change) | `make synth-tile` |
| top size | about 16,000 cells | 40,218 cells (crossbar about 35,000; synthesis at commit `97a174c`) | `make synth-engine` |
| SLVT share | at most 25% of cells | tile 1.47% (run 15; B0 run 9 1.04%), engine 4.39% (run 8; B0 run 2 4.25%) | `make own-vt-tile own-vt-engine` |
| tile outline | near 1.8:1 at 51% | A0 152.226 x 84.780 um, 12,906 um2 (run 15; run 14 was one site wider), 50.3% at placement, cells 4,363.3 um2 routed; B0 144.612 um, 94.998% of A0's width, 52.9% at placement | `signoff` placement |
| M6 left to the top | a third of the tracks | 472 of 1,325 tracks (35.6%) with 3.2 um bands (run 15) | `scripts/check_m6_tracks.tcl` |
| engine channels | at most 12 um | 11.5 um on run 8's final layout, spine 92.2 um, die 655.4 x 273.8 um (B0 624.9 x 273.8 um) | `make own-floorplan-engine` |
| coverage | 90% of lines and branches | current RTL: tile 100% and 100% by its own testbench, engine 99.8% and 99.7% (`make ci` on a clean clone of commit `0619cbd`); the same on A0 run 15, B0 run 9, engine run 8 and B0 run 2 | `signoff` coverage |
| mutants | 85% of 30, 70% of 20 in control | current RTL: tile 93.3% and 100% (28 of 30 and 20 of 20 by its own testbench, `signoff run signoff/rlx_tile.toml --only lock,design,bench,coverage,mutants` at commit `c409fa8`), engine 90% and 95% (27 of 30 and 19 of 20, the same run of `signoff/rlx_engine.toml` on the testbench of commit `f84afb7`); engine run 8 85% in control, 86.7% in its first whole run | `signoff` mutants |
| static IR drop | tile 1%, engine 2% per rail, 3% summed | tile 0.93% (A0 run 15 and B0 run 9, 1% allowed); engine run 8 1.67% VDD and 1.32% VSS with the eight tiles' 135 mW (2% allowed), B0 run 2 1.55% and 1.32%; sums 2.53% and 2.24% (A0) and 2.33% and 2.25% (B0) | `signoff` ir, `scripts/check_ir_sum.py` |
| SRAM power | 1.2 mW per macro | 1.33 mW each, leakage included | `make own-sram-power` |
| power | no limit; the workload run | tile release 4 16.97 mW (A0) and 16.82 mW (B0); tile 16.90 mW (A0 run 15) and 16.74 mW (B0 run 9) over the tile bench's steady workload window; engine run 8 159.0 mW with the eight tiles (135.2 mW), B0 run 2 157.4 mW | `signoff` power |
| DRC, LVS | kit deck, no class beyond a stock block's | both tiles of release 4, tile A0 run 15 and B0 run 9, engine run 8 and B0 run 2: DRC passes on the deck's sampled windows, LVS passes | `signoff` drc, lvs |
| clock trees | own limits: spread 10% of the period, latency 350 ps in a tile and 600 ps below the spine's centre at the engine (the specification's budgets); sign-off: port skew 5%, clock slew 60 ps | tile release 4 port skew 30.4 ps (A0) and 27.0 ps (B0), clock slew 25.7 and 33.8 ps; tile A0 run 15 port skew 33.6 ps and clock slew 32.3 ps at TT, spread 60.8 ps and latency 297.3 ps at SS (own check); B0 run 9 port skew 43.1 ps and clock slew 29.7 ps; engine run 8 port skew 44.1 ps (`noc_clk`) and clock slew 22.6 ps, spread 40.3 / 86.8 ps and latency below the centre 521.8 / 578.8 ps at SS (own check); B0 run 2 port skew 43.6 ps and clock slew 32.7 ps, spread 62.4 / 71.2 ps and latency below the centre 516.2 / 551.0 ps at SS | `signoff` clocks, `make own-clocks-tile own-clocks-engine` |

## Using it

Tools: OpenROAD, ORFS (`$FLOW_HOME`), Yosys, Verilator, Icarus, KLayout, rumur
(Debian) and the `signoff` command, which is the project's sign-off and is
required. The build folder `build/` may be a link to a cache folder.

The test command is `make ci`, which `.ci/run` calls after checking the
tools and installing what is missing.

| command | does |
|---|---|
| `make ci` | `signoff --only lock,design,bench,coverage,mutants` at both levels, the tile flow through placement with its floorplan check, and `signoff --early` at both levels |
| `make -j3 signoff` | both levels of both revisions from the checkout to GDS, `signoff run` on the four configurations, then each revision's own checks, flat timing and scan shift, the reset simulation and the pin record; each step's exit status in `build/signoff/STEP.status`, and the target fails if any step failed. `SIGNOFF_FLAGS=--release` runs the four configurations at the release bars. More than three jobs can run out of memory |
| `make bench` | the engine testbench (the tile is signed off with its own testbench, `tb/rlx_tile_tb.sv`) |
| `make model` | the Murphi models of the bank pipeline and the window protocol (outside CI) |
| `make synth-tile synth-engine` | synthesis of each level |
| `make place-tile place-engine` | floorplan, power grid, scan and placement |
| `make final-tile final-engine` | clock tree, routing, the flavor and buffer ECOs (and at the engine a second flavor ECO on the buffer ECO's routes), fill and GDS |
| `make place-tile-b0 final-tile-b0`, `make place-engine-b0 final-engine-b0` | the B0 revision of each level, from A0's netlists |
| `make compare-pins` | the B0 tile's north and west pins and east pin order against A0's (`compare-pins-fault` moves one pin) |
| `make views-a0`, `make views-b0`, `make views` | hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF a corner, SDC a mode, under `build/handoff/` |
| `make own-checks`, `make flat-timing`, `make scan-sim scan-sim-engine`, `make xcheck` | the project's own checks; each has a `-fault` target that runs it on a broken input |

## Closed and open

Closed:
- Specification, interface, design review table, Python reference model,
  cycle-level rate model, and two Murphi models (`make model`). The
  specification derives each level's clock latency and spread budget.
- Full RTL of both levels, frozen but for the changes of design review
  rows D3, D4, D6 and D7, and the self-checking engine testbench with a
  second bench of the tile at its own ports. Coverage 100% of lines and
  branches on the tile, 99.8% and 99.7% on the engine; mutants 93.3% and
  100% on the tile (commit `c409fa8`), 90% and 95% on the engine (commit
  `f84afb7`).
- Handshakes in reset (D6): the engine's `edge_tready` and `req_tvalid`
  and the tile's `edge_tready`, `req_tvalid` and `upd_in_ready` are their
  registers ANDed with the domain's synchronized reset. The engine's reset
  run drops `rst_n` at eight offsets while all eight lanes and the request
  stream move, and the tile's ports test drops both resets at ten offsets
  under lane, request and update traffic; both fail on the RTL before
  commit `bc935b4` and pass after it. The tile's testbench asserts the
  condition behind the false path from `core_rst_n` to `req_tvalid` and
  `upd_in_ready`.
- Sustained rate with every lane supplied (D7): the sustained run's four
  graphs read 8,000.0 (7,817.8 to 7,944.4 before commit `97a174c`). The
  sweep's wait for two pushes keeps narrow windows at their old speed
  (16 random runs at DELTA 2 to 128: 171,317 core cycles against
  171,052), where a wait for one push cost 3.3%. The bank model checks
  that a held sweep row goes within seven slots. In the rate model's
  harshest push case (every sweep row pushing) depth 8 gives 7,994.6,
  against under 118 with the write-back wait alone.
- Status latencies (`+test=latency`, in the errors run): START and every
  error word 8 or 9 `core_clk` edges from the lane's transfer, over every
  phase of the two clocks, as the interface states.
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
- Tiles of the current RTL (fourth release run, commit `724659e`):
  SIGNOFF PASS on whole runs with `--record`, A0 28 checks (setup +22.9
  ps, hold +8.3 ps, port skew 30.4 ps, 16.97 mW) and B0 29 checks (setup
  +11.4 ps, hold +0.16 ps, port skew 27.0 ps, 16.82 mW), DRC and LVS
  clean, their figures in `runs/signoff.csv`; then SIGNOFF PASS at the
  release bars (29 and 30 checks) at commit `bb33e26`.
- B0 tile run 9: SIGNOFF PASS on its whole run (29 checks), with its
  frozen ports and pin order against A0 run 15, equivalence to A0's
  netlist and its own goals (width 94.998% of A0's).
- Own checks on tile run 15's final database (`make own-vt-tile
  own-floorplan-tile own-m6 own-clocks-tile own-sram-power`) pass: SLVT
  1.47%, outline, macros and both scan chains, M6 35.6% for the top,
  spread 60.8 ps and latency 297.3 ps at SS, SRAM power.
- Engine A0 run 8: SIGNOFF PASS on its whole run (nothing pending),
  built on tile run 15: its own clock trunk and taps balanced to the
  tile's routed views, a 92.2 um spine, a grid with M8 and M9 meshes that
  holds the drop with the eight tiles' 135 mW to 1.67% (VDD) and 1.32%
  (VSS), routing to no marker, DRC and LVS clean, setup +16.0 ps, hold
  +4.6 ps at FF, `noc_clk` port skew 44.1 ps (50 allowed), clock slew
  22.6 ps. Its ECO swaps flavors on the extracted routes, puts in hold
  buffers and a buffer for the far loads of each net over the slew limit
  as extracted (with `scan_en` free), routes every signal net again and
  then swaps flavors once more on the new routes.
- Own checks on engine run 8's final database (`make own-vt-engine
  own-floorplan-engine own-clocks-engine`) pass: SLVT 4.39%, outline,
  channels, the tiles' M6 rows under the M8 straps and all engine scan
  flops in chains; spread 40.3 / 86.8 ps and latency below the spine's
  centre 521.8 / 578.8 ps at SS (600 allowed). Scan shift through all
  eleven chains of the final engine with tile run 15's netlist (`make
  scan-sim-engine`) passes.
- Tile timing views written with derates and transition tables, which the
  engine reads within 8.1 ps of flat timing at SS and 6.3 ps at FF on
  every tile pin.
- Flat timing of the engine with its eight tiles on both levels'
  sign-off exports passes in both modes at SS and FF, in A0 (engine run
  8: setup +15.3 / +16.8 ps, hold +4.8 ps) and B0 (engine run 2: +17.0
  / +20.1 ps, +2.5 ps), within 0.7 ps of the engine's sign-off through
  the views.
- Own IR sum of the tile's and the engine's drop: 2.53% (VDD) and 2.24%
  (VSS) in A0, 2.33% and 2.25% in B0 (engine run 2; 3% allowed).
- Scan shift through both tile chains on tile run 15's final database
  (`make scan-sim SCANSIM_DATABASE=build/rlx_tile/final.odb`: 4,809 and
  105 flops), and through all eleven engine chains on engine run 8's
  final database with tile run 15's (`make scan-sim-engine`, the full
  10,260-cycle load and unload); four-state reset check (`make xcheck`);
  own layout checks on both levels.
- The tile is signed off with its own testbench: the ports test and a
  sustained workload (edge lane at full rate, the other tiles' updates,
  the window and chain as the engine drives them) that holds one
  relaxation per cycle and gives the tile's power over its steady window.
  Coverage 100%, mutants 28 of 30 and 20 of 20 in control by that bench.
- Hand-off views (`make views-a0`, `views-b0`, `views`): GDS, LEF,
  Liberty at SS, TT and FF, netlist, SPEF a corner and SDC a mode for
  each level, written by these rules from the final databases of tile
  run 15 and engine run 8 (A0), and of B0 tile run 9 and B0 engine run
  2 (B0), with `make views` at commit `fd2c1c6`.
- B0: the tile's outline as a setting with A0's north and west pins, make
  targets and sign-off configurations for both levels, and a pin
  comparison that a moved pin fails (it passes on tile run 15 against B0
  run 9).
- B0 engine run 2: SIGNOFF PASS on its whole run (31 checks, nothing
  pending), on B0 tile run 9: setup +16.5 ps, hold +2.3 ps at FF,
  `noc_clk` port skew 43.6 ps, worst slew 294.3 ps, IR 1.55% / 1.32%,
  DRC and LVS clean, ports and pin order frozen as A0's. The first B0
  engine's two misses were fixed at their causes: the ECO's buffer for a
  net's far loads is now reached by a wire that goes round the tiles, with
  repeaters where that way is longer than 150 um (the missed pin had
  220 um round tile[1]); and the ECO after the last reroute swaps the
  flavor of the clock buffers above a register more than 90% of its port
  limit from the mean (tile[3]'s lane-stage `ready`, 50.7 -> 43.6 ps).
  Its own checks, IR sum (2.33% / 2.25%), flat timing (+17.0 / +20.1 ps,
  hold +2.5 ps) and scan shift through every chain pass.
- Stage stamps that hash the SRAM views wait for make to generate them,
  and a stamp with a missing input fails (commit `ed4533f`, after the
  third release run's commit). From an empty build folder at `-j3` they
  had been written without those lines, so a second call of make ran
  the A0 tile's and the A0 engine's grid and placement stages again; the
  new stamps come out byte for byte as the complete old ones.
- The GDS writer's dates are zeroed (`scripts/gds_dates.py`), so a stage
  run again on an unchanged database gives the same GDS, and the sign-off
  runs on it stand.

Open (`signoff/pending` is empty):
- The engines of the current RTL are not signed off, and release 1.0 is
  not made. The fourth release run (above) builds all four levels again
  on the RTL of commit `97a174c`, and both tiles passed whole runs with
  `--record` and then at the release bars. The engines' record and
  release runs remain. A whole release run takes about ten hours here (the A0 tile's
  route stage alone took 4 h 35 min in this one, and an engine's
  sign-off run takes about 80 minutes, the two in turn for memory), so
  it is stopped and called again, and a lost build folder starts it
  again. The make's sign-off steps pass `SIGNOFF_FLAGS` to every level,
  so a level's `--record` run is made by hand before the release call. The third release run
  (commit `2050a50`, the RTL before `bc935b4`) had passed both tiles and
  the A0 engine at the release bars when its build folder was lost; its
  B0 engine was never judged. The first two release runs' faults (B0
  judged before A0's final database existed, and the buffer ECO's
  reroute of the clock trunk) are fixed (commits `70236bf` and
  `c3f6e81`).
- Reset feedthroughs: the rise of a synchronized reset carries no
  transition through any of the five ANDs (each register behind it still
  holds the low that reset loaded), and the fall is the asynchronous
  clear. The `core_rst_n` feedthroughs are false paths at both levels and
  the `noc_rst_n` ones at the engine (commit `724659e`), backed by the
  tile testbench's assertions at each release; the engine's own lane
  stages have the written argument in its constraints and no assertion,
  since the engine's synchronized reset is no port and its bench also
  runs on flat netlists. The time from the fall of `rst_n` to these
  outputs falling is therefore not timed. The tile's own constraints
  still time its `noc_rst_n` to `edge_tready` path on a budget (440 ps
  before the tile, 280 ps in it, 250 ps after it), which the B0 tile's
  flow in the fourth release run meets, although the engine no longer
  relies on it; making it false in the tile too would rebuild both
  tiles.
- Flat timing (`make flat-timing`) carries the new `core_rst_n`
  exception through each tile's pins; it has not run since, and runs in
  the release run's checks.
- Calling `make signoff` again after a stop runs every sign-off step
  again, including those that passed.
- The detailed placer's mirroring step (`optimize_mirroring` after the
  clock tree) gives different results from the same database at the
  same thread count: 11,400 cells mirrored against 11,399 on the A0
  tile on the second release run, while a second run of the B0 stage
  repeated that run's database exactly, and on the third release run the
  A0 tile's GDS came out byte for byte as tile run 15's and the B0
  tile's as neither earlier one. It is a known fault of the placer (OpenROAD pull
  request 10573, "dpl: make optimize_mirroring deterministic"). The
  thread count is also not part of any stage's input stamp.
- The port-skew swaps act at 90% of the limit; B0 engine run 2 ends at
  43.6 ps (87%), the A0 engine at 44.1 ps (88%), with no swap on A0.
- The buffer ECO routes every signal net again when it changes anything,
  because its detailed route of the touched nets left 950 to 990 markers
  on every reloaded tile (runs 4, 5 and 14, B0 run 6) and stopped on
  DRT-1231 on engine run 7. On engine run 8 it converged in seven passes
  (about 55 minutes at six threads), on B0 engine run 2 in eight. The
  router's cause is not known.
- The engine's global-route repair rounds made setup worse on run 7
  (-4.4, -30.6, then -38.4 ps, at the crossbar's clock-gate enables);
  the ECOs recover it, and the cause was not looked into.
- `flow/flavor.tcl` repeats the swap loops of `flow/eco.tcl` (which lacks
  the new hold guard, and the clock swaps for port skew); `flow/eco.tcl` should call it, but that change
  would run both signed-off tiles' ECO stages again with a different
  setup pass. Likewise `flow/cts.tcl` repeats a clock-buffer pin lookup,
  `flow/slew_split.tcl` repeats `flow/cts.tcl`'s list of macro outlines,
  and `flow/flavor.tcl`'s walk down a clock net repeats the one in
  `flow/corners.tcl`: sharing them changes scripts that every stage after
  placement hashes, and so reruns all four levels.
- The tile's global route may leave 10 gcell edges over capacity (run 15:
  0), which detailed routing resolves; run 13 stopped at 12 with a 3 um
  pin-face strip.
- Engine mutants: 27 of 30 and 17 of 20 on run 8's last run, but 26 of
  30 (at the bar) on its first, where one mutant was not proved
  equivalent; a busier machine can leave a mutant undecided.
- The tile's workload run holds the tile at the engine minimum most of
  the time, so it starts about 5 sweeps per 1,000 cycles against 12 in
  the engine bench, and its rate check sits exactly at one relaxation
  per cycle. The tile's ports run now sweeps under a steady update
  stream and behind waiting write-backs, which catches a bit of the
  seven-slot wait counter inverted and a sweep-operation compare
  inverted; the write-back step's bound of 2,048 to 2,064 free slots
  rests on today's pipeline timing, and it covers banks 0 and 3 only.
- Surviving mutants, each argued equivalent at the level's ports and
  not caught by any test: at the tile, the pushed distance bit 1 of
  queue 1 (only a simulation assertion reads a queue word's distance)
  and the clearing term of the starvation count stuck (the ready rule
  lets at most two updates reach a clearing bank, so the count never
  reaches three); at the engine, `status_done`'s hold term in the dump
  state (the RTL holds `status_done` low there), a queue's pushed
  distance bit 9 in tile 0, the quiet count's clock-gate enable stuck on
  (the count wraps, but `quiet` is read only from the first quiet cycle
  after a restart of the count), and a bank's end-of-clear compare
  stuck (`upd_in_ready` rises a cycle later after a clear, when the
  engine sends no update). The last one is visible at the tile's port
  but breaks no stated rule, since the specification does not say when
  ready must rise after a clear. The twins run's contest rounds catch a
  round-robin pointer that survives reset, at target ports 2 and 10
  only.
- A bank's `upd_in_ready` can still be high in the cycle of a
  `window_clear` pulse and the one after it, before the clearing begins,
  and an update taken then would be lost in the clear (found by reading
  the RTL, not simulated). The engine pulses `window_clear` only on a
  START accepted while nothing is in flight, so no update reaches a tile
  then; a tile used elsewhere would need the rule stated.
- The top is 2.5 times its planned size (40,218 cells against 16,000),
  almost all in the crossbar.
- The engine bench's twelve runs take 24 s on RTL (`make bench`) but
  about 43 s of CPU on the RTL as Yosys reads it, which the mutant runs
  use, over the 40 s aim (commit `b7aaa8d`). The reset and errors runs
  (with the latency test) take about 9 s each there.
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
