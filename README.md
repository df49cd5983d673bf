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

**Status: not signed off.** Both levels are synthesized and placed at the
target clocks (revision A0). The engine does not route yet (global-route
overflow estimate 71,264 at placement, from a crossbar 2.5 times its planned
size). The tile has its clock tree and routes with no overflow and no router
violations, but misses setup by 25.1 ps at SS on five endpoints (global-route
parasitics, `make route-tile`). Its ECO, GDS and the whole sign-off run of each
level are open, and B0 has not been started.

## Targets and results

Figures come from commit `b99f23c` (bench, coverage, mutants) and `3fef347` (synthesis, and the tile's placement repeated on a clean clone). The engine's placement figures come from the last engine run in *Floorplan and placement runs*, on the RTL of commit `3c55afd`, which is unchanged since; that run has not been repeated on a clean clone.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate | 8,000 relaxations per 1,000 cycles | 8,019.7 | bench `+test=workload`, `signoff --only bench` |
| core_clk | 900 MHz (1.111 ns) at SS 0.63 V 100 C, 5% OCV | placed WNS -0.8 ps (tile), +2.1 ps (top), ideal clocks | `make place-tile`, `make place-engine` |
| noc_clk | 1.0 GHz, asynchronous | placed WNS +1.1 ps (tile), +188 ps (top) | same |
| hold at FF | met | tile after its clock tree: +6.9 ps (core_clk), +12.1 ps (noc_clk); top not run | `make cts-tile` |
| tile size | about 23,000 cells | 23,039 cells at PENDING_DEPTH 8 | `make synth-tile` |
| top size | about 16,000 cells | 40,394 cells (crossbar about 35,000) | `make synth-engine` |
| SLVT share | at most 25% of cells | 0% after synthesis | `scripts/cell_count.py` |
| tile outline | near 1.8:1 at 51% | 152.3 x 84.8 um, 49.7% placed | `make place-tile` |
| engine channels | at most 12 um | 11.8 um, spine 43.6 um, core 655.4 x 225.2 um | `make place-engine` |
| coverage | 90% of lines and branches | 99.8% and 99.7% | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | 80% and 85% at each level | `signoff --only mutants` |
| static IR drop | tile 1%, engine 2% per rail | not run yet | |
| DRC, LVS | kit deck, no class beyond a stock block's | not run yet | |

## Using it

Tools: OpenROAD, ORFS (`$FLOW_HOME`), Yosys, Verilator, Icarus, KLayout, rumur
(Debian) and the `signoff` command, which is the project's sign-off and is
required. The build folder `build/` may be a link to a cache folder.

The test command is `make ci`, which `.ci/run` calls after checking the
tools and installing what is missing.

| command | does |
|---|---|
| `make ci` | `signoff --only lock,design,bench,coverage,mutants` at both levels, the tile flow through placement with its floorplan check, and `signoff --early` at both levels |
| `make bench` | the engine testbench, ten runs |
| `make model` | the Murphi models of the bank pipeline and the window protocol (outside CI) |
| `make synth-tile synth-engine` | synthesis of each level |
| `make place-tile place-engine` | floorplan, power grid, scan and placement |

## Closed and open

Closed:
- Specification, interface, design review table, Python reference model,
  cycle-level rate model, and two Murphi models (`make model`).
- Full RTL of both levels and the self-checking engine testbench, which passes
  all ten runs. `signoff --only lock,design,bench,coverage` passes at both
  levels.
- Synthesis, constraints for the `func` and `shift` modes, floorplans, power
  grids, scan chains and placement of the tile and the engine.

Open (each sign-off item stands in `signoff/pending`):
- Mutants: 24 of 30 caught at each level against 26 needed. The survivors
  change no port behaviour or only performance, as the pending rows say.
- Clock trees, routing, GDS, DRC, LVS, power and IR drop, and the whole
  sign-off run of both levels; flat timing across the hierarchy; the scan
  shift and four-state simulations.
- Coverage and RTL freeze.
- The B0 revision.
- The top is 2.5 times its planned size (40,394 cells against 16,000), almost
  all in the crossbar, and its placement overflows global routing.
- The workload rate depends on the graph: other seeds of the same traffic give
  8,016.5, 7,949.0 and 8,045.3. Narrow windows with large weights are slow,
  because each step of the bound costs a 256-row sweep.
- The bench takes 28 s on RTL but 47 s on the flattened netlist that the
  mutant runs use, over the 40 s aim.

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
