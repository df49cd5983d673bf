# Titawin-RLX

Titawin-RLX is a single-source shortest-path relaxation engine in ASAP7. Eight
copies of one hardened relaxation tile (`rlx_tile`, 1,024 vertices, four
distance banks with pending-update tables, ping-pong frontier queues, a fetch
list and a two-clock edge buffer) sit in two rows about a spine that holds the
top (`rlx_engine`): the 8x8 update crossbar, the minimum reduction and window,
termination, the configuration decoder and the output stream. The core runs at
900 MHz on `core_clk`, the eight 64-bit edge lanes at 1.0 GHz on `noc_clk`,
and the engine relaxes one edge per tile per cycle.

![Routed A0 engine, fourth release run](runs/images/rlx_engine_release4_routed.png)

**Status: all four levels of the current RTL are signed off (SIGNOFF PASS
on whole runs, nothing pending): both tiles and both engines of the
fourth release run. Release 1.0 is not made: the engines have not run
at the release bars, and the four levels were not built by one call of
`make signoff` from a clean checkout.** The RTL changed at commits
`bc935b4` and `97a174c` to fix two faults found at the engine's ports
(design review rows D6 and D7). Five handshake outputs (`edge_tready` of
the engine's lane stages and the tile's edge buffer, `req_tvalid` of
both levels and the tile's `upd_in_ready`) are now their registers ANDed
with their domain's reset and low from the fall of `rst_n`, so no lane
word or request beat is taken into logic in reset. The tile's
`upd_out_valid` and `cfg_tvalid` are plain registers and clear at the
first `core_clk` edge, at which the engine's crossbar and decoder are in
reset as well. A bank's sweep row now waits while two or more of its
pushes are outstanding, which brings the sustained rate with every lane
supplied to 8,000.0 on the four graphs of the sustained run (7,817.8 to
7,944.4 before). Both levels' testbenches check both, and `make ci`
passes on a clean clone of commit `2285a06`.

The fourth release run built all four levels from an empty build folder
on the current RTL, with the flow and constraints of commit `724659e`
(*Sign-off runs*, release runs); no flow, constraint or RTL file has
changed since. Its sign-off runs, each on that run's final databases:

| level | run | verdict | setup (SS) | hold (FF) | port skew | power |
|---|---|---|---|---|---|---|
| A0 tile | whole, `--record`, commit `724659e` | SIGNOFF PASS, 28 checks | +22.9 ps | +8.3 ps | 30.4 ps | 16.97 mW |
| B0 tile | whole, `--record`, commit `724659e` | SIGNOFF PASS, 29 checks | +11.4 ps | +0.16 ps | 27.0 ps | 16.82 mW |
| A0 tile | whole, `--release`, commit `bb33e26` | SIGNOFF PASS, 29 checks | +22.9 ps | +8.3 ps | 30.4 ps | 16.97 mW |
| B0 tile | whole, `--release`, commit `bb33e26` | SIGNOFF PASS, 30 checks | +11.4 ps | +0.16 ps | 27.0 ps | 16.82 mW |
| A0 engine | whole, `--record`, commit `2d7dba4` | SIGNOFF PASS, 29 checks | +16.4 ps | +4.6 ps | 45.1 ps | 158.5 mW |
| B0 engine | whole, commit `6b29f25`, record compared | SIGNOFF PASS, 31 checks | +16.9 ps | +3.1 ps | 44.1 ps | 157.1 mW |

Each level's figures were first written to `runs/signoff.csv` by a run
with `--record` (the B0 engine's by a `--record` run of the eight checks
whose figures the record holds), since `signoff` refuses `--release`
together with `--record`. The engines' power counts each tile at its own
run's figure. Port skew is the worst register at a port against its
clock's mean arrival, 5% of the period allowed.

**RTL freeze** is declared at commit `3c55afd`. Later RTL changes each name
their report in the design review (rows D3, D4, D6 and D7).

## Targets and results

Every layout figure below is of the fourth release run: from the
sign-off runs in the table above, and from the project's own checks on
the same final databases and sign-off exports (`make own-checks`,
`make flat-timing`, `make scan-sim scan-sim-engine`, `make xcheck`, with
the B0 databases and folders as the make's B0 checks give them, at
commit `6b29f25`). The sustained-rate, size, coverage and mutant rows
name their commits.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate | 8,000 relaxations per 1,000 cycles | 8,000.0 on each of the sustained run's four graphs with every lane supplied, and on the workload run's seed 1, counted between held lane cycles so that it cannot pass the ceiling (`make bench` at commit `b7aaa8d`); the workload run's seeds 3 and 4, whose tiles run dry when the window steps, read 7,923.2 and 7,991.3 | bench `+test=sustained`, `+test=workload`, `signoff` bench |
| core_clk | 900 MHz (1.111 ns) at SS 0.63 V 100 C, 5% OCV | tile A0 +22.9 ps, B0 +11.4 ps; engine A0 +16.4 ps, B0 +16.9 ps (sign-off, worst of both clocks); flat +16.4 ps (A0) and +16.9 ps (B0) | `signoff run`, `make flat-timing` |
| noc_clk | 1.0 GHz, asynchronous | met in sign-off at every level; in the flow, tile A0 +22.9 ps and B0 +47.0 ps on the constraints' lane and reset budgets, engine A0 +16.4 ps and B0 +17.5 ps | `signoff run`, flow final report |
| hold | met at FF | tile A0 +8.3 ps, B0 +0.16 ps; engine A0 +4.6 ps, B0 +3.1 ps (sign-off, scan shift included); flat +4.8 ps (A0) and +0.2 ps (B0, on the B0 tile's own edge-buffer path, +0.16 ps in its sign-off) | `signoff run`, `make flat-timing` |
| tile size | about 23,000 cells | 23,389 cells at PENDING_DEPTH 8 (synthesis at commit `97a174c`; 23,051 before the RTL change) | `make synth-tile` |
| top size | about 16,000 cells | 40,218 cells (crossbar about 35,000; synthesis at commit `97a174c`); 211,365 cells over all levels | `make synth-engine`, `signoff` levels |
| SLVT share | at most 25% of cells | tile 2.07% (A0), 1.51% (B0); engine 3.81% (A0), 3.14% (B0) | `make own-vt-tile own-vt-engine` |
| tile outline | near 1.8:1 at 51% | A0 152.226 x 84.780 um (1.80:1), the locked 12,906 um2, 50.5% utilisation at placement and 55.8% routed, cells 4,462.6 um2; B0 144.612 um wide (94.998% of A0's), 53.1% and 58.0% | placement report, `signoff` placement, `make own-floorplan-tile` |
| M6 left to the top | a third of the tracks | 472 of 1,325 tracks (35.6%) in 3.2 um bands | `make own-m6` |
| engine channels | at most 12 um | 11.5 um (B0 11.8 um), spine 92.2 um, die 655.4 x 273.8 um (B0 624.9 x 273.8 um) | `make own-floorplan-engine` |
| coverage | 90% of lines and branches | tile 100% and 100% by its own testbench; engine 99.8% and 99.7% (each level's whole run) | `signoff` coverage |
| mutants | 85% of 30, 70% of 20 in control | tile 93.3% and 100% (28 of 30 and 20 of 20, both tiles' runs); engine 90% and 95% (27 of 30 and 19 of 20 in each engine's run) | `signoff` mutants |
| static IR drop | tile 1%, engine 2% per rail, 3% summed | tile A0 0.85% (VDD) and 0.93% (VSS), B0 0.77% and 0.93%; engine A0 1.44% and 1.22% with the eight tiles' 135.8 mW, B0 1.61% and 1.35% with 134.6 mW in the tiles; sums 2.29% and 2.15% (A0), 2.38% and 2.28% (B0) | `signoff` ir, `make own-ir` |
| SRAM power | 1.2 mW per macro | 1.33 to 1.35 mW each, leakage included (A0 tile) | `make own-sram-power` |
| power | no limit; the workload run | tile 16.97 mW (A0) and 16.82 mW (B0) over the tile bench's steady workload window; engine 158.5 mW (A0) and 157.1 mW (B0) with the eight tiles | `signoff` power |
| DRC, LVS | kit deck, no class beyond a stock block's | all four levels: DRC passes on the deck's sampled windows, LVS passes | `signoff` drc, lvs |
| clock trees | own limits: spread 10% of the period, latency 350 ps in a tile and 600 ps below the spine's centre at the engine (the specification's budgets); sign-off: port skew 5%, clock slew 60 ps | tile A0 port skew 30.4 ps and clock slew 25.7 ps, spread 54.3 ps and latency 278.2 ps at SS (own check); tile B0 27.0 ps and 33.8 ps, spread 47.0 ps and latency 278.4 ps at SS; engine A0 port skew 45.1 ps (`noc_clk`) and clock slew 28.7 ps, spread 42.5 / 76.6 ps and latency below the centre 498.6 / 560.1 ps at SS (own check); engine B0 port skew 44.1 ps and clock slew 23.7 ps, spread 49.6 / 81.1 ps and latency below the centre 499.0 / 552.9 ps at SS | `signoff` clocks, `make own-clocks-tile own-clocks-engine` |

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
  `f84afb7`, and the A0 engine's whole run).
- Handshakes in reset (D6): the engine's `edge_tready` and `req_tvalid`
  and the tile's `edge_tready`, `req_tvalid` and `upd_in_ready` are their
  registers ANDed with the domain's synchronized reset. The engine's reset
  run drops `rst_n` at eight offsets while all eight lanes and the request
  stream move, and the tile's ports test drops both resets at ten offsets
  under lane, request and update traffic; both fail on the RTL before
  commit `bc935b4` and pass after it. The tile's testbench asserts the
  conditions behind the false paths from `core_rst_n` to `req_tvalid` and
  `upd_in_ready` and from `noc_rst_n` to `edge_tready`.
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
- All four levels of the current RTL laid out and signed off (fourth
  release run, table above): DRC and LVS clean, routing to no marker,
  equivalence to the synthesised netlists, gatesim, crossings, IR, power
  and every timing check, nothing pending. B0's runs pass their frozen
  checks (ports and pin order as A0's, A0's netlists and constraints).
- Tile: the specification's outline (152.226 x 84.780 um, the locked
  12,906 um2; B0 94.998% of its width), rows a row inside the die edges,
  SRAM straps of their own, no rail stack beside the west pins, 3.2 um M6
  bands (35.6% of the tracks for the top), a clock buffer for each SRAM
  clock pin, leaf buffers at their registers and clock leaves split where
  a macro parts their registers, room at the macros' pin faces in global
  routing, repeaters on nets over 70 um, an ECO by threshold-voltage
  swaps for setup, hold and slew that moves no wire and reads the port
  budgets on the extracted parasitics as sign-off does, fill and GDS.
  The bound-gate compares are mapped for delay in synthesis
  (`RLX_ABC_DELAY_CONES`).
- Engine: its own clock trunk and taps balanced to the tile's routed
  views, a 92.2 um spine, a grid with M8 and M9 meshes that holds the
  drop with the eight tiles' power within 2%, and an ECO that swaps
  flavors on the extracted routes, puts in hold buffers and a buffer for
  the far loads of each net over the slew limit (reached round the tiles,
  with repeaters where that way is longer than 150 um), routes every
  signal net again, then swaps flavors once more, the clock buffers above
  a port register more than 90% of its skew limit from the mean among
  them.
- Own checks on the fourth release run's final databases pass (`make
  own-checks`, A0 and B0): SLVT share, outlines, macros, channels, the
  tiles' M6 rows under the engine's M8 straps, every scan flop in a
  chain, M6 tracks for the top, clock spread and latency at SS and FF,
  SRAM power, and the IR sum of tile and engine.
- Flat timing of the engine with its eight tiles on both levels'
  sign-off exports passes in both modes at SS and FF, in A0 and B0
  (figures above), carrying the reset exceptions through each tile's
  pins.
- Scan shift through both tile chains (4,809 and 105 flops) and all
  eleven engine chains on the final databases of both revisions (`make
  scan-sim scan-sim-engine`, the engine's run cut to its longest chain
  and 64 bits); four-state reset check (`make xcheck`).
- Tile timing views written with derates and transition tables, one
  corner a session, from an SDC without the driving cell.
- The tile is signed off with its own testbench: the ports test and a
  sustained workload (edge lane at full rate, the other tiles' updates,
  the window and chain as the engine drives them) that holds one
  relaxation per cycle and gives the tile's power over its steady window.
- B0: the tile's outline as a setting with A0's north and west pins, make
  targets and sign-off configurations for both levels, and a pin
  comparison that a moved pin fails (`make compare-pins`; it passes on the
  fourth release run's tiles).
- Stage stamps hash each stage's inputs by content, wait for make to
  generate the SRAM views, and fail on a missing input, so a checkout
  laid anew on a kept build folder goes on from the last finished stage.
- The GDS writer's dates are zeroed (`scripts/gds_dates.py`), so a stage
  run again on an unchanged database gives the same GDS, and the sign-off
  runs on it stand.

Open (`signoff/pending` is empty):
- Release 1.0 is not made. The engines have not run at the release bars,
  the four levels were not built by one call of `make signoff` from a
  clean checkout (the fourth release run was stopped and called again,
  and its sign-off runs were made by hand, since the make passes
  `SIGNOFF_FLAGS` to every level and `signoff` refuses `--release`
  together with `--record`), and the hand-off views (`make views`) have
  not been written from the fourth release run's databases. A whole
  release run takes about ten hours here (the A0 tile's route stage alone
  took 4 h 35 min, and an engine's sign-off run about 75 minutes, the two
  in turn for memory).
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
  before the tile, 280 ps in it, 250 ps after it), which both tiles
  meet, although the engine no longer relies on it; making it false in
  the tile too would rebuild both tiles.
- The B0 tile's hold at FF is +0.16 ps in its sign-off and +0.2 ps in
  the B0 flat timing (the edge buffer's write pointer to its register
  file), and the A0 engine's `noc_clk` port skew is 45.1 ps (90% of the
  limit, where the flow's skew swaps stop).
- Calling `make signoff` again after a stop runs every sign-off step
  again, including those that passed.
- The A0 tile's global routing is slow on this netlist (a first pass of
  about 30 minutes and three repair rounds of 25 to 40 minutes, clock
  NDRs dropped for congestion, overflow 0 in the end), and its detailed
  route stood at 26 M6 markers over the second bank SRAM for 12 passes
  before reaching 0; B0's takes minutes. A route stage stopped in
  detailed routing starts again from the tree stage: a trial restart
  from the saved global routes gave a different first detailed-route pass
  from the uninterrupted run (10,553 against 10,438 violations), so it is
  not in the make.
- The detailed placer's mirroring step (`optimize_mirroring` after the
  clock tree) gives different results from the same database at the
  same thread count (11,400 cells mirrored against 11,399 on the A0 tile
  of the second release run). It is a known fault of the placer
  (OpenROAD pull request 10573, "dpl: make optimize_mirroring
  deterministic"). The thread count is also not part of any stage's
  input stamp.
- The buffer ECO routes every signal net again when it changes anything,
  because its detailed route of the touched nets left 950 to 990 markers
  on every reloaded tile in earlier runs and stopped on DRT-1231 on an
  engine. The router's cause is not known.
- The engine's global-route repair rounds can make setup worse (A0 in
  the fourth release run: -9.8 ps after the second round, -6.4 ps on the
  final global routes, -35.0 ps on the extracted routes before the ECO,
  which recovers it); the cause was not looked into.
- `flow/flavor.tcl` repeats the swap loops of `flow/eco.tcl` (which lacks
  the new hold guard, and the clock swaps for port skew); `flow/eco.tcl`
  should call it, but that change would run both tiles' ECO stages again
  with a different setup pass. Likewise `flow/cts.tcl` repeats a
  clock-buffer pin lookup, `flow/slew_split.tcl` repeats `flow/cts.tcl`'s
  list of macro outlines, and `flow/flavor.tcl`'s walk down a clock net
  repeats the one in `flow/corners.tcl`: sharing them changes scripts
  that every stage after placement hashes, and so reruns all four levels.
- The tile's global route may leave 10 gcell edges over capacity, which
  detailed routing resolves.
- Engine mutants: a busier machine can leave a mutant undecided (26 of 30,
  at the bar, in one earlier run where one mutant was not proved
  equivalent).
- The tile's workload run holds the tile at the engine minimum most of
  the time, so it starts about 5 sweeps per 1,000 cycles against 12 in
  the engine bench, and its rate check sits exactly at one relaxation
  per cycle. The tile's ports run sweeps under a steady update stream and
  behind waiting write-backs, which catches a bit of the seven-slot wait
  counter inverted and a sweep-operation compare inverted; the
  write-back step's bound of 2,048 to 2,064 free slots rests on today's
  pipeline timing, and it covers banks 0 and 3 only.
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
  about 38 to 43 s of CPU on the RTL as Yosys reads it, which the mutant
  runs use, around the 40 s aim. The reset and errors runs (with the
  latency test) take about 9 s each there.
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
