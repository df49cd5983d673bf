Sign-off runs
=============

Whole runs of ``signoff`` (version 1.6d) on each level, in both modes and at
every corner. The figures are the command's own. The SRAMs are timed from
the kit's one view and their power is the specification's 1.2 mW each, so
timing near them and all power and IR figures are estimates.

Release runs
------------

**First release run, commit** ``eeba9fc``. ``make -j2 signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=7`` from an empty build folder, in
a checkout of its own outside the project's work area, was stopped with
every other job on the machine about 70 minutes in, and called again on
the databases it had left. That call ran the A0 tile's grid and placement stages again, since
the grid stage's input stamp had been rewritten (the cause is given
under the third release run). The B0 tile's run then failed::

    SIGNOFF FAIL rlx_tile_b0 (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels, faults
    error run: frozen.start: there is no file build/rlx_tile/final.odb

B0's ``[frozen]`` table starts from the A0 level's final database, and
make had let B0's run start once B0's own stages were done; in the
long-lived build folder the A0 database had always been there. The lock
check compared nothing, since no locked copy lay beside that checkout.
The run was stopped, and each B0 run now waits for the A0 level's final
stage (commit ``70236bf``). With that order the engines' runs come after
both engine builds, so an engine's run meets at most one engine build,
and ``make -j3`` fits in memory.

**Second release run, commit** ``70236bf``. ``make -j3 signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=7`` from an empty build folder, in
a checkout beside the working one, started at 23:05 UTC. Both tiles
passed at the release bars, the lock check included::

    SIGNOFF PASS rlx_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rlx_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

=============== ============================== ==============================
figure          A0 tile, release run           B0 tile, release run
=============== ============================== ==============================
setup (SS)      +16.1 ps (run 15: +15.8)       +13.0 ps (run 9: +15.3)
hold (FF)       +8.5 ps (run 15: +8.6)         +1.5 ps (run 9: +8.5)
port skew       33.6 ps at SS                  33.0 ps at SS (run 9: 43.1)
clock slew      32.3 ps at TT                  29.2 ps at TT
cells           29,484 placed                  29,096 placed
power           16.90 mW                       16.74 mW
IR drop         0.93%                          0.93%
mutants         90% and 95%                    90% and 95%
coverage        100% and 100%                  100% and 100%
=============== ============================== ==============================

B0's worst hold is the input ``window_bound[24]`` into
``bank[1].unit/window/bound[24]`` (+1.5 ps at FF), a port path whose
budget follows the tree; at the engine that path is the spine's, and
flat timing judges it. The layouts differ from those of tile run 15 and
B0 run 9 from the clock-tree stage on, though every input of that stage
is byte for byte the same: only the detailed placer's last step, which
mirrors cells, differs (A0: 11,400 cells mirrored against 11,399, HPWL
172,764.3 um against 172,764.1). Run again on the same B0 placement in
a scratch folder, the stage gave the release run's database exactly, so
the step differs between runs now and then, not on every run. It is a
known fault of the placer (OpenROAD pull request 10573, "dpl: make
optimize_mirroring deterministic"). The release's layouts are therefore
judged by the release's own runs, not by the earlier ones.

The B0 engine's build on those tiles ended its ECO stages with
``noc_clk`` hold misses at FF in the flow's own report::

    before the buffer ECO   hold noc_clk  FF  wns  -2.2 ps  tns  -10.7 ps  failing 9
    after its reroute       hold noc_clk  FF  wns  -8.1 ps  tns -204.2 ps  failing 59
    after the flavor ECO    hold noc_clk  FF  wns  -8.1 ps  tns -180.5 ps  failing 51

(B0 engine run 2: -10.8 ps, 78 failing, before the buffer ECO, +4.1 ps
after it.) The buffer ECO put in 444 hold buffers for 230 endpoints at
its 5 ps margin, then routed every net again, clock nets included. The
worst path, lane-stage register ``tile[1].u_lane_stage/main_word[33]``
into ``tile[1].u_tile/edge_tdata[33]``, read in a scratch session on the
buffer ECO's database with the extraction from before its reroute
(+6.9 ps) and with the final one (-8.1 ps), shows where the 15 ps went: the capture clock at
``tile[1].u_tile/noc_clk`` arrives 13.2 ps later (369.4 to 382.6 ps), on
the ``noc_clk`` trunk's west branch (``clkbuf_trunk_noc_clk_west``'s load
30.7 to 34.9 fF, ``clkbuf_trunk_noc_clk_column_1`` 40.4 to 50.4 ps), and
the tile's hold requirement at the pin rises 2.3 ps with the sharper
slew. The hold repair reads the clock trunk as routed before, and the
reroute changes it.

The same ECO stages run again in a scratch folder on the release's B0
engine route (``flow/eco.tcl`` gave the same figures as in the release
run), with the buffer ECO keeping the clock nets' wires through its
reroute (55,282 nets routed again instead of 59,919; the router ended at
0 markers), gave in the flow's own report::

    after the buffer ECO    hold core_clk FF  +3.9 ps;  hold noc_clk FF  +4.9 ps;  setup +13.4 / +8.3 ps
    after the flavor ECO    hold core_clk FF  +3.9 ps;  hold noc_clk FF  +4.9 ps;  setup +15.2 / +16.8 ps

``flow/buffer_eco.tcl`` keeps them from commit ``c3f6e81`` on. No
sign-off run and no release run has been made with it.

The A0 engine's build on the release's A0 tile ended its ECO stages
within its limits in the flow's own report (77 hold buffers, every net
routed again, then 38 setup and 28 hold swaps)::

    before the buffer ECO   hold core_clk FF  wns -18.9 ps  failing 12;  hold noc_clk FF  wns -4.7 ps  failing 11
    final                   setup core_clk SS  +15.8 ps;  setup noc_clk SS  +16.1 ps
                            hold core_clk FF  +5.0 ps;   hold noc_clk FF  +3.0 ps

Both engines' sign-off runs began at 03:17 UTC, the A0 engine's first
(they take turns on the lock). The A0 engine's took 79 minutes at
``-j 7`` and passed at the release bars, the first engine run at them::

    SIGNOFF PASS rlx_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +15.3 ps, hold +3.0 ps at FF, ``noc_clk`` port skew 44.2 ps,
clock slew 24.0 ps, IR drop 1.66% (VDD), mutants 90% and 85%, power
159.0 mW. The A0 checks after it passed the own checks (``own-checks
PASS``), the reset simulation and flat timing on the release's layouts
(setup +15.2 / +15.3 ps at SS, hold +5.2 / +2.5 ps at FF, within 1.8 ps
of the engine's run through the views), and scan shift through both tile
chains; the engine's scan shift was still running when the release run
was stopped, together with the B0 engine's sign-off run, which would have
read the hold misses above. No ``checks_a0`` status was written.

**Third release run, commit** ``2050a50``. ``make -j3 signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=7`` from an empty build folder, in
a checkout beside the working one, started at 04:56 UTC on 26 December
with the buffer ECO's clock-wire change (``c3f6e81``). A session stop
ended it at 05:51 with both tiles in routing and the A0 engine placed;
it was called again at 06:14. That call ran the A0 tile's and the A0
engine's grid and placement stages again, as on the first release run.
The cause is now found: those stages' stamps hash the SRAM views that
make generates in ``build/lib``, but did not wait for them, so in an
empty folder at ``-j3`` they were written before the views existed,
without those lines (the stamp ignored the missing files), and the next
call found them changed. From commit ``ed4533f`` on, every such stamp
waits for the views and a stamp with a missing input fails; from an
empty folder the new stamps come out byte for byte as the complete ones
of this run, and with only the failing stamp (the old order) the grid
stamp stops on the missing views. The release run itself stays at
``2050a50``; a rerun of a stage on the same inputs changes nothing but
time, save for the placer's mirroring step above.

Both tiles passed at the release bars, the lock check included (B0's
``frozen`` against this run's A0 database)::

    SIGNOFF PASS rlx_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rlx_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============== ============================== ==============================
figure          A0 tile, third release run     B0 tile, third release run
=============== ============================== ==============================
setup (SS)      +15.8 ps                       +15.4 ps
hold (FF)       +8.6 ps                        +7.4 ps
port skew       33.6 ps                        43.1 ps
clock slew      32.3 ps at TT                  29.7 ps at TT
cells           29,484 placed                  29,065 placed
power           16.90 mW                       16.74 mW
IR drop         0.93%                          0.93%
mutants         90% and 95%                    90% and 95%
=============== ============================== ==============================

This time the A0 tile's GDS is byte for byte that of tile run 15, the
signed-off one; the B0 tile's differs from both B0 run 9's and the
second release run's. The engines' ECO stages ended, in the flow's own
report (SS setup, FF hold)::

    A0 engine  before the ECOs        setup -37.0 / -8.5 ps   hold core_clk -15.7 ps (199)  noc_clk -4.7 ps (5)
               final                  setup +17.3 / +16.5 ps  hold core_clk +4.1 ps         noc_clk +5.8 ps
    B0 engine  before the ECOs        setup -63.7 / -17.6 ps  hold core_clk -31.4 ps (227)  noc_clk -14.5 ps (75)
               after the buffer ECO   setup +16.8 / +1.5 ps   hold core_clk +4.6 ps         noc_clk +2.2 ps
               final                  setup +16.8 / +17.0 ps  hold core_clk +4.6 ps         noc_clk +4.4 ps

The buffer ECO put in 217 buffers at A0 and 551 at B0 and routed 55,983
and 55,350 nets again, clock nets' wires kept: B0's ``noc_clk`` hold no
longer falls through the reroute (the second release run: -2.2 to
-8.1 ps). Run apart from the release, ``signoff run
signoff/rlx_engine_b0.toml --only slack,clocks,electrical -j 4`` on the
B0 engine's final database (its own output folder, a checkout of the
same commit) gave::

    SIGNOFF PARTIAL rlx_engine_b0 (not signed off): 3 passed

with setup +16.8 ps, hold +4.4 ps at FF, ``noc_clk`` port skew 42.6 ps
and clock slew 25.5 ps. It is no sign-off; the release run's own B0
engine run judges the database.

The A0 engine's release run then passed, in 79 minutes at ``-j 7``::

    SIGNOFF PASS rlx_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +16.3 ps, hold +4.1 ps at FF, ``noc_clk`` port skew 44.2 ps,
clock slew 22.8 ps, IR drop 1.66%, mutants 90% and 85%, power 159.0 mW.
The B0 engine's release run, each revision's checks and the pin record
never ran: the machine was replaced before the run could be called
again, and its build folder was lost with it.

**Fourth release run, RTL of commit** ``97a174c``. The RTL changed for
design review rows D6 and D7, so every level is built again. ``make -j3
signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=7`` from an empty build
folder, in a checkout beside the working one, was started at 21:16 UTC on
26 December on the first of the two changes and stopped about 21:40 when the
sweep rule was settled (commit ``97a174c``). Called again on that commit
at 21:41, it stopped at once on the engine's synthesis: with the tile's
abstract already present, the netlist recipe called ORFS with
``do-yosys`` and ``do-1_synth`` as two goals of one call, which ``-j3``
ran side by side, and the database step found no netlist. The two steps
are separate commands since commit ``2370ce8``. Called again at 22:06, it
built the B0 tile to its final database, whose flow ended with
one ``noc_clk`` setup miss at SS::

    setup  core_clk SS  wns    16.4 ps  tns       0.0 ps  failing 0
    setup  noc_clk  SS  wns   -19.7 ps  tns     -19.7 ps  failing 1
    hold   core_clk FF  wns     8.7 ps  tns       0.0 ps  failing 0

The path is the new feedthrough from ``noc_rst_n`` to ``edge_tready``
(input buffer, the reset's fanout node, the AND and two buffers to the
pin), 239.7 ps inside the tile against the 220 ps that the split of
300 ps before the pin and 450 ps after it left. Every cell on it was
already SLVT. The engine's placement of the same run (a timing session on
``3_place.odb`` with the tile's placed views) showed that split to be off
on both sides: the reset reached the tile pins 356 to 437 ps after the
clock, and the lane stage's ready logic after a tile's ``edge_tready``
took 175 to 212 ps with its clock gate's setup, with 55.9 ps of slack on
the whole path at tile[7]. The tile's constraints now give the engine
440 ps before ``noc_rst_n`` and 250 ps after ``edge_tready``, and the tile
280 ps (commit ``8463913``). The run was stopped with the A0 tile in
detailed routing and called again at 23:51 on that commit, which built
both tiles again from synthesis.

On the new split the B0 tile's flow ended within its limits::

    setup  core_clk SS  wns    11.5 ps  tns       0.0 ps  failing 0
    setup  noc_clk  SS  wns    47.0 ps  tns       0.0 ps  failing 0
    hold   core_clk FF  wns     8.7 ps  tns       0.0 ps  failing 0
    hold   noc_clk  FF  wns     0.2 ps  tns       0.0 ps  failing 0

Its routed picture is ``runs/images/rlx_tile_b0_release4_routed.png``.
The A0 tile's global routing takes about 20 minutes for each of its three
repair rounds, against a few for B0's, and the engines were placed on the
A0 tile's placed views; the engine's placement read ``noc_clk`` -5.0 ps
with ideal clocks on its own ``edge_tready[7]`` port, from the reset
synchronizer through the lane stage's AND. The B0 engine's tree stage
ended at setup +13.1 / -5.7 ps and hold +6.3 / +8.3 ps, and its first
global route, before the repair rounds, at::

    setup  core_clk SS  wns   -56.2 ps  tns   -4104.9 ps  failing 206
    setup  noc_clk  SS  wns  -222.3 ps  tns   -4890.6 ps  failing 61
    hold   noc_clk  FF  wns   -18.5 ps  tns    -148.7 ps  failing 33

whose paths were not read. A timing session on the tree-stage database
with placement parasitics and the constraints as the flow reads them
(propagated clocks, budgets against the mean arrival) gave ``noc_clk``
-8.9 ps at a lane stage's clock-gate enable from ``edge_tvalid[4]`` and
+6.1 ps at ``edge_tready[7]``, and ``core_clk`` +13.1 ps, with
``req_tvalid`` at +13.4 ps. Run apart from the release, ``signoff run
signoff/rlx_tile_b0.toml --only slack,clocks,electrical,sdc,constrained,exceptions -j 4``
on the B0 tile's final database (its own output folder) passed five of
the six checks, with setup +11.4 ps and hold +0.16 ps at FF; ``sdc``
failed on ``edge_tready``'s budget in the configuration, which still gave
0.45 ns. With the configurations' budgets following the new split
(commit ``26f375b``), ``--only sdc`` passed. These are previews and no
sign-off.

The run was stopped at 02:25 UTC on 27 December and called again at
02:44 on the same build folder. The route stage starts from the tree
stage's database, so the A0 tile's and the B0 engine's global routes
began again. The B0 engine's global route of the earlier call had
finished (after its repair rounds: setup -17.9 / -35.9 ps, hold +9.9 /
+4.6 ps), and a timing session on that database with placement
parasitics put the engine's own ``edge_tready`` ports among the worst
``noc_clk`` ends::

    edge_tready[3] (output)              1237.9 1264.6  -26.7 (VIOLATED)
    edge_tready[2] (output)              1237.9 1257.7  -19.9 (VIOLATED)

Each path starts at the ``noc_clk`` synchronizer's second stage at the
centre of the spine (clocked 739 ps after the root, since the spine's
``noc_clk`` registers are balanced to the tiles' latency), runs about
230 ps through the reset's fanout to a lane stage, and about 150 ps from
the lane stage's AND to the pin, already mostly in SLVT cells. That path
carries no transition in ``noc_clk``, like the ``core_rst_n`` ones, so
the engine's constraints now declare both ``noc_rst_n`` feedthroughs
false (commit ``724659e``), and the tile testbench asserts the tile's
``edge_tready`` low in the first cycle after ``noc_rst_n`` rises (it
fails at each of the 12 releases of the ports test with the edge
buffer's ready register reset to 1). With the exception the same session
gives the ports' remaining paths +195 ps or more. The tiles' constraints
are unchanged and both tiles keep their stages; the engines start again
from synthesis, whose netlist came out unchanged.

The make was called again at 03:03 on commit ``724659e`` with
``SIGNOFF_FLAGS="--release --record"``. The ``record`` check compares a
run's main figures with ``runs/signoff.csv``, which holds those of the
RTL before commit ``bc935b4`` (the tile's exceptions went from 6 to 7,
the engine's from 7 to 10). The command refuses that pair of flags, as
both tiles' runs showed at once when their turn came::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so each level's figures are written first by a run of its own with
``--record``, committed, and the release runs follow with
``--release`` alone.

The A0 tile's route stage, called again from its tree, repeated the
earlier call's global route exactly (the same slack after each of the
three repair rounds; about 2 h 55 min to the end of global routing, with
overflow 0 after each call, reached only by the router's extra
iterations and by dropping clock NDRs). Its detailed route stood at 26
markers from the 7th to the 18th pass, M6 shorts and spacing over the
second bank SRAM near (59, 34.5) um, and reached 0 at the 19th, at 07:40
UTC. Its ECO swapped flavors from setup -27.0 ps (extracted) and added no
buffer, and the flow's final report read::

    setup  core_clk SS  wns    23.0 ps  tns       0.0 ps  failing 0
    setup  noc_clk  SS  wns    22.9 ps  tns       0.0 ps  failing 0
    hold   core_clk FF  wns     7.9 ps  tns       0.0 ps  failing 0
    hold   noc_clk  FF  wns    12.5 ps  tns       0.0 ps  failing 0

Its routed picture is ``runs/images/rlx_tile_release4_routed.png``.

With the make's sign-off steps refused, each tile's figures were written
by a whole run of its own on the release run's final databases, at
commit ``724659e`` in that checkout (``signoff run signoff/rlx_tile.toml
--record -j 4`` and ``signoff/rlx_tile_b0.toml``, side by side, about 11
minutes each, their own output folders)::

    SIGNOFF PASS rlx_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rlx_tile_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

========================= ============== ==============
figure                    A0             B0
========================= ============== ==============
setup (SS)                +22.9 ps       +11.4 ps
hold (FF)                 +8.3 ps        +0.16 ps
port skew                 30.4 ps        27.0 ps
clock slew                25.7 ps        33.8 ps
power (bench window)      16.97 mW       16.82 mW
cell area                 4,462.6 um2    4,381.7 um2
synthesis cells           23,389         23,389
exceptions (endpoints)    7 (69)         7 (69)
========================= ============== ==============

``record`` was not applicable in these runs, which wrote the figures
(``runs/signoff.csv``, both tiles' rows), and the bench and mutant checks
ran the tile testbench of commit ``724659e``. Neither is a release run.

With the file committed (commit ``fceb159``) and the checkout brought to
commit ``bb33e26`` (records, README and both testbenches; no flow,
constraint or RTL file changed since ``724659e``), both tiles' release
runs, by hand beside the A0 engine's routing (``signoff run
signoff/rlx_tile.toml --release -j 4`` and ``signoff/rlx_tile_b0.toml``,
their own output folders, about 11 minutes each), passed at the release
bars with the record compared::

    SIGNOFF PASS rlx_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rlx_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures equal the record runs', with mutants 93.3% and 100% in
control on the current tile testbench (survivors: queue 1's pushed
distance bit 1 and bank 2's clearing term of the starvation count).

On that commit the B0 engine was built again from its placement to its
final database in about two hours (05:12 UTC), on the B0 tile of the
earlier call. Its global route came out at setup -6.9 / -19.1 ps after
two repair rounds, its ECO stages put in 47 buffers, routed every net
again and swapped 29 cells, and the flow's final report read::

    setup  core_clk SS  wns    17.9 ps  tns       0.0 ps  failing 0
    setup  noc_clk  SS  wns    17.5 ps  tns       0.0 ps  failing 0
    hold   core_clk FF  wns     6.9 ps  tns       0.0 ps  failing 0
    hold   noc_clk  FF  wns     3.1 ps  tns       0.0 ps  failing 0

Run apart from the release while the A0 tile was still in global
routing, ``signoff run signoff/rlx_engine_b0.toml --only
slack,clocks,electrical,sdc,constrained,exceptions -j 4`` (its own
output folder, 33 minutes) passed all six checks: setup +16.9 ps at SS,
hold +3.1 ps at FF, ``noc_clk`` port skew 44.1 ps, clock slew 23.7 ps,
ten exceptions over 638 endpoints. It is a preview and no sign-off; the
B0 engine's whole run waits for the A0 engine's final database. The B0
engine's routed picture (route stage) is
``runs/images/rlx_engine_b0_release4_routed.png``.

The session stopped at 08:16 UTC with the A0 engine's route stage begun.
The checkout was laid anew at commit ``2d7dba4`` on the kept build
folder, whose stage stamps (content hashes) all came out unchanged, and
``make -j3 final-engine final-engine-b0`` was called again at 09:13 UTC
on 27 December. It started the A0 engine's route stage from the tree
(tree stage: setup +9.9 / -12.0 ps, hold +6.6 ps, spread 33.5 / 69.3 ps
at SS) and had nothing to do for B0. The global route ended at overflow
0 after the router's extra iterations, at setup -14.9 / -33.1 ps after
the first repair round, -9.8 / -1.0 ps after the second (with ``noc_clk``
hold -7.8 ps at FF) and -6.4 / -13.1 ps on the final global routes; the
detailed route reached 0 markers in its sixth pass (26,557 after the
first), at 10:26. On the extracted routes the ECO started from setup
-35.0 / -31.9 ps and hold -6.3 ps, swapped 1,608 cells, and the buffer
ECO put in 24 buffers (5 on slow nets) and routed every signal net again
to 0 markers; the port-skew swaps changed three ``noc_clk`` trunk
buffers. The flow's final report, at 11:12::

    setup  core_clk SS  wns    16.4 ps  tns       0.0 ps  failing 0
    setup  noc_clk  SS  wns    16.4 ps  tns       0.0 ps  failing 0
    hold   core_clk FF  wns     4.6 ps  tns       0.0 ps  failing 0
    hold   noc_clk  FF  wns     5.3 ps  tns       0.0 ps  failing 0

Its routed picture is ``runs/images/rlx_engine_release4_routed.png``.

Beside that route stage, the B0 engine's figures were written by
``signoff run signoff/rlx_engine_b0.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions -j 3``
(its own output folder, about 45 minutes), the checks whose figures the
record holds. All eight passed (SIGNOFF PARTIAL, no sign-off)::

    figures: bench_cycles=22519 bench_steady_start_ns=1536.8 bench_steady_end_ns=13760 bench_relax_per_kcycle=8000 synth_cells=40218 die_area_um2=1.711e+05 core_area_um2=1.7076e+05 cell_area_um2=8047.5 wire_length_um=1.0104e+06 power_mw=157.06 period_ns=1.111 setup_slack_ns=0.016916 hold_slack_ns=0.003052 timed_endpoints=28752 exceptions=10 excepted_endpoints=638 max_delays_ns=1

The engine's exceptions rose from 7 to 10 with the reset feedthroughs
(638 endpoints against 20), and its power counts each B0 tile at 16.82 mW.
Scan shift on the B0 final databases (``make scan-sim scan-sim-engine``
with the B0 databases and folders, as the make's B0 checks call it)
passed both tile chains (4,809 and 105 flops) and all eleven engine
chains.

The A0 engine's figures and its sign-off were written by one whole run
with ``--record`` on its final database, at commit ``2d7dba4`` in the
laid-anew checkout (``signoff run signoff/rlx_engine.toml --record -j 10``,
its own output folder ``build/signoff/rlx_engine``, 11:15 to 12:30 UTC)::

    SIGNOFF PASS rlx_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``runs/signoff.csv`` holding both engines' figures (commit
``6b29f25``), the B0 engine's whole run followed alone, with the record
compared (``signoff run signoff/rlx_engine_b0.toml -j 10``, its own
output folder ``build/signoff/rlx_engine_b0``, 12:31 to 13:45 UTC)::

    SIGNOFF PASS rlx_engine_b0: 31 passed; not applicable: antenna, rebuilt, faults

=========================== ============================== ==============================
figure                      A0 engine                      B0 engine
=========================== ============================== ==============================
setup (SS)                  +16.4 ps (core_clk)            +16.9 ps (core_clk)
hold (FF)                   +4.6 ps                        +3.1 ps
port skew                   45.1 ps (noc_clk), 0 of 1,065  44.1 ps (noc_clk), 0 of 1,065
                            port registers over            port registers over
clock slew                  28.7 ps                        23.7 ps
worst slew                  292.5 ps at SS (320 allowed)   292.3 ps at SS
cells                       57,719 placed, 211,365 over    57,497 placed, 211,365 over
                            all levels                     all levels
power                       158.5 mW, tiles at 16.97 mW    157.1 mW, tiles at 16.82 mW
IR drop                     1.44% (VDD), 1.22% (VSS)       1.61% (VDD), 1.35% (VSS)
DRC                         0 markers judged (126,663 in   0 markers judged (121,516 in
                            rules that stock blocks break) rules that stock blocks break)
mutants                     90% and 95%                    90% and 95%
coverage                    99.8% and 99.7%                99.8% and 99.7%
=========================== ============================== ==============================

Both runs' levels check found the tile's release run on the same GDS and
RTL (``build/signoff/release_rlx_tile`` and ``release_rlx_tile_b0``).
Both engines' runs left the same four mutants alive (``status_done``'s
hold term, tile 0's queue pushed-distance bit 9, the quiet count's
clock-gate enable, and a bank's end-of-clear compare in control), listed
with their arguments in *Titawin-RLX*, Closed and
open, and the command proved one more equivalent.

The checks that ``make signoff`` runs after the engines' runs were called
by hand on the same databases and exports, each revision's with the
tile's release run for the tile's report and exports (``OWN_TILE_REPORT``,
``OWN_TILE_POWER`` and ``FLAT_TILE_SIGNOFF`` on the command line):

- A0: ``make own-vt-tile own-vt-engine own-floorplan-tile
  own-floorplan-engine own-m6 own-clocks-tile own-clocks-engine
  own-sram-power`` (beside the engine's run), then ``make own-ir`` and
  ``make -j2 flat-timing`` after it, and ``make scan-sim scan-sim-engine
  xcheck`` with the final databases. All pass: SLVT 2.07% (tile) and
  3.81% (engine); outlines, macros, channels (11.5 um), 88 of 88 tile M6
  rows under an M8 strap, every scan flop in a chain; M6 472 of 1,325
  tracks (35.6%) for the top; tile spread 54.3 ps and latency 278.2 ps at
  SS; engine spread 42.5 / 76.6 ps and latency below the spine's centre
  498.6 / 560.1 ps at SS (600 allowed); SRAM power 1.33 to 1.35 mW; IR
  sums 2.29% (VDD) and 2.15% (VSS); flat timing +16.4 / +18.6 ps setup (core_clk / noc_clk) at SS and +4.8 ps hold at FF in both modes, within 0.2 ps of the engine's sign-off through the views in the functional mode; scan shift
  through both tile chains and all eleven engine chains; the four-state
  reset check.
- B0: the same own checks as ``make own-checks`` in the B0 make (its
  folders and databases as the make's B0 checks give them), the first
  eight beside the engine's run and ``own-ir`` after it, then ``make -j4
  flat-timing``; scan shift on the B0 databases had passed before (above).
  All pass: SLVT 1.51% (tile) and 3.14% (engine); tile utilisation 58.0%
  at 1.71:1; channels at most 11.77 um; M6 35.6% for the top; tile
  spread 47.0 ps and latency 278.4 ps at SS; engine spread 49.6 / 81.1
  ps and latency below the centre 499.0 / 552.9 ps at SS; IR sums 2.38%
  and 2.28%; flat timing +17.9 / +16.9 ps setup at SS (core_clk /
  noc_clk), and hold +0.2 ps
  at FF on the B0 tile's edge-buffer write pointer to its register file
  (the tile's own +0.16 ps path), against +3.1 ps in the engine's
  sign-off through the views.
- ``make compare-pins`` passes on the two tiles (459 pins, north and west
  as A0's, east order as A0's).

``make signoff`` at commit ``3b3a9eb``
--------------------------------------

``make -j3 signoff SIGNOFF_CORES=5`` on the existing build folder (not
from a clean checkout) ran every stage whose inputs' content had changed:
both tiles' ECO, final and view stages (the split script and the GDS
writer had changed; databases and views came out byte for byte as before),
both engines' ECO and final stages, then the four sign-off runs and each
revision's own checks. It gave::

    SIGNOFF PASS rlx_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rlx_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rlx_engine_b0: 31 passed; not applicable: antenna, rebuilt, faults

The A0 engine's run, beside the B0 engine's, was ended by the kernel when
memory ran out (its Python process had reached 23.5 GB; exit 137), and
the A0 checks that read its report failed with it. It was run again alone
(``signoff run signoff/rlx_engine.toml -j 8``, about 78 minutes)
on the same database::

    SIGNOFF PASS rlx_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and the A0 checks after it (*Own layout and report checks*). The make
rule now lets only one engine run at a time (a lock), and a dry run
(``make -n``) writes no step status. Each step's exit status::

    signoff step rlx_tile: exit 0
    signoff step rlx_engine: exit 0 (the repeat; 137 in the make)
    signoff step rlx_tile_b0: exit 0
    signoff step rlx_engine_b0: exit 0
    signoff step checks_a0: exit 0 (after the repeat, written by hand)
    signoff step checks_b0: exit 0
    signoff step compare_pins: exit 0

The tiles' figures equal those of tile run 15 and B0 tile run 9 to the
last digit. At the release bars, ``signoff run signoff/rlx_tile.toml
--release -j 4`` and ``signoff/rlx_tile_b0.toml --release -j 4`` on the
same databases (each about 14 minutes, side by side, commit ``eeba9fc``)
gave the same figures and::

    SIGNOFF PASS rlx_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rlx_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The engines have not been run at the release bars. Engine run 8's database is byte for byte the one signed off
before (*Engine floorplan, clock tree and routing runs*), and its figures equal those of
its passing run at commit ``c48cbe3`` (all but the RTL simulation time):
its mutant runs caught 27 of 30 (90%, one more proved equivalent), where
its first whole run had caught 26 of 30 with none proved. B0 engine run 2
passes both items that the first B0 engine failed:

=============== ============================== ==============================
figure          B0 engine run 1                B0 engine run 2
=============== ============================== ==============================
setup           +15.0 ps (core_clk, SS)        +16.5 ps (core_clk, SS)
hold (FF)       +2.5 ps                        +2.3 ps
port skew       50.7 ps (noc_clk, SS), 1 of    43.6 ps (noc_clk, SS), 0 over;
                1,064 port registers over      7.2 ps (core_clk)
clock slew      33.1 ps at TT                  32.7 ps at TT
slew            389.4 ps at SS, 1 pin over     294.3 ps worst at SS, 0 over
cells           58,201 placed                  58,202 placed
power           157.4 mW                       157.4 mW, 133.9 mW of it in
                                               the eight tiles
IR drop         1.55% (VDD), 1.32% (VSS)       1.55% (VDD), 1.32% (VSS)
DRC             0 markers judged               0 markers judged (124,814 in
                                               rules that stock blocks break)
mutants         90% and 85%                    90% and 85%
coverage        99.8% and 99.7%                99.8% and 99.7%
=============== ============================== ==============================

LVS, equivalence, gatesim, crossings, structure, frozen (ports and pin
order as A0's), levels (B0 tile run 9's run on the same GDS), record and
every other check pass. Its run took about 90 minutes at five jobs
beside the A0 engine's.

Engine A0 run 8 and the B0 engine
---------------------------------

``signoff run signoff/rlx_engine.toml --record -j 6`` on engine run 8's
final database (flow of commit ``c131c22``, *Engine floorplan, clock tree
and routing runs*), about 95 minutes beside the B0 engine's run, failed
only on its pending rows, each of which had nothing under it::

    SIGNOFF FAIL rlx_engine (not signed off): 23 passed; failed: gatesim, drc, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every such item read ``nothing fails under the pending row ...: remove
the row``. With the rows removed (commit ``c48cbe3``), ``signoff run
signoff/rlx_engine.toml -j 6`` on the same database gave::

    SIGNOFF PASS rlx_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run signoff/rlx_engine_b0.toml --record -j 5`` on the B0
engine's final database (same flow) gave::

    SIGNOFF FAIL rlx_engine_b0 (not signed off): 28 passed; failed: clocks, electrical; not applicable: antenna, rebuilt, faults, record

=============== ============================== ==============================
figure          A0 run 8                       B0
=============== ============================== ==============================
setup           +16.0 ps (core_clk, SS)        +15.0 ps (core_clk, SS)
hold (FF)       +4.6 ps                        +2.5 ps
port skew       44.1 ps (noc_clk, SS; 50       50.7 ps (noc_clk, SS), 1 of
                allowed), 13.1 ps (core_clk)   1,064 port registers over
clock slew      22.6 ps at TT                  33.1 ps at TT
slew            298.5 ps worst at SS           389.4 ps at SS, 1 pin over
die             655.398 x 273.780 um,          624.942 x 273.780 um,
                179,435 um2, 62.4%             171,097 um2, 62.4%
cells           59,146 placed (208,772 with    58,201 placed (208,772 with
                the tiles')                    the tiles')
power           159.0 mW, 135.2 mW of it in    157.4 mW, 133.9 mW of it in
                the eight tiles                the eight tiles
IR drop         1.67% (VDD), 1.32% (VSS)       1.55% (VDD), 1.32% (VSS)
DRC             0 markers judged (128,852 in   0 markers judged (124,575 in
                rules that stock blocks break) rules that stock blocks break)
mutants         86.7% and 85%                  90% and 85%
coverage        99.8% and 99.7%                99.8% and 99.7%
rate            8,000.0 relaxations per 1,000  8,000.0
                cycles
=============== ============================== ==============================

LVS, equivalence to the synthesised netlist, the RTL check, gatesim
(from three random starts and all ones, on both netlists), crossings,
structure, constrained, exceptions, sdc, corners, parasitics, routing,
grid and macros pass at both. The levels check finds the tile's own
whole run passing on the same GDS and RTL (A0: tile run 15's run
repeated on the GDS that the ECO stages wrote again; B0: B0 tile run
9's), and B0's frozen check finds A0's RTL, netlist and constraints. The
engine's power counts each tile at its own run's figure (16.90 mW in A0,
16.74 mW in B0); the ``--only`` runs of engine runs 6 and 7 had counted
the tiles at 0. The B0 engine's two misses were put in
``signoff/pending`` after its run (rows ``rlx_engine_b0:clocks`` and
``rlx_engine_b0:electrical``, with their causes), and its run was not
repeated with them.

Tile A0 run 15 and B0 run 9
---------------------------

``signoff run signoff/rlx_tile.toml --record -j 6`` on A0 run 15's final
database and ``signoff run signoff/rlx_tile_b0.toml --record -j 6`` on B0
run 9's, side by side, about 7 minutes each, on the flow of commit
``5dfec7a`` (*Tile clock tree and routing runs*). Verdicts::

    SIGNOFF PASS rlx_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rlx_tile_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first runs on these layouts, before the ECO read the SDC again on the
extracted parasitics, gave SIGNOFF PASS for A0 and one failed check for
B0 (``upd_in_ready[0]`` at -0.6 ps); the ECO was then run again on the
same routed databases, and these are the runs on its results.

=========== ============================== ==============================
figure      A0 run 15                      B0 run 9
=========== ============================== ==============================
setup       +15.8 ps                       +15.3 ps
hold (FF)   +8.6 ps                        +8.5 ps
clock slew  32.3 ps at TT                  29.7 ps at TT
port skew   33.6 ps (core_clk, SS)         43.1 ps (core_clk, SS)
die         152.226 x 84.780 um, 12,906    144.612 x 84.780 um, 12,260
            um2                            um2, 94.998% of A0's width
cells       4,363.3 um2                    4,313.8 um2
power       16.90 mW                       16.74 mW
IR drop     0.93% (VSS), 0.86% (VDD)       0.93% (VSS), 0.78% (VDD)
mutants     90% and 95%                    90% and 95%
coverage    100% and 100%                  100% and 100%
=========== ============================== ==============================

DRC (on the deck's sampled windows, 36 of 144 and of 135), LVS,
equivalence, gatesim, crossings, electrical, the frozen ports and pin
order of B0 against A0 run 15, the goals and the bench pass at both. The
three survivors of the 30 mutants and the one of the 20 in control are
the same as on run 14.

Tile A0 run 14 and B0 run 8
---------------------------

``signoff run signoff/rlx_tile.toml --record -j 6`` on A0 run 14's final
database (its flavor ECO's, finished without the buffer ECO, *Tile clock
tree and routing runs*), about 10 minutes, and ``signoff run
signoff/rlx_tile_b0.toml -j 6`` on B0 run 8's, about 8 minutes, both on the
flow of commit ``a82d822``. Verdicts, once the pending rows below stood::

    SIGNOFF OPEN rlx_tile_b0 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL rlx_tile (not signed off): 25 passed; failed: record; open: slack, clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults

A0's ``record`` failed only on the old pending row for the record, which
this recording run made empty; the row is gone. B0's first whole run
(with ``--record``) failed the same goal before its pending row was written.

=========== ============================== ==============================
figure      A0 run 14                      B0 run 8
=========== ============================== ==============================
setup       -32.2 ps (``edge_tvalid``)     +1.9 ps
hold (FF)   -18.5 ps, 9 scan stitches      +7.7 ps
clock slew  129.6 ps at TT, 13 pins        33.2 ps
port skew   43.4 ps                        27.6 ps
die         152.280 x 84.780 um            144.666 x 84.780 um
cells       4,409.5 um2, 55.3%             4,357.7 um2, 57.8%
power       16.96 mW                       16.80 mW
IR drop     0.93%                          0.93%
mutants     90% and 95%                    90% and 95%
coverage    100% and 100%                  100% and 100%
=========== ============================== ==============================

The open goals are A0's die area (12,910 um2 against the locked 12,906
um2) and B0's width share (0.95034 against 0.95), both from the A0
outline that the flow sizes from the cell area. DRC, LVS, equivalence,
gatesim, IR, power, crossings, the frozen pins of B0 and the bench pass
at both.

Tile, run 3
-----------

``signoff run signoff/rlx_tile.toml -j 4`` on the final database of tile
run 3 (*Tile clock tree and routing runs*), 23 minutes. Verdict::

    SIGNOFF FAIL rlx_tile (not signed off): 9 passed; failed: gatesim, equiv,
    rtl, structure, crossings, placement, macros, routing, antenna, power, drc,
    corners, parasitics, slack; open: grid, ir, lvs, clocks, electrical, record

Every check in the failed list failed only because a pending row from the
placed stage no longer had anything under it (``nothing fails under the
pending row``). Those rows were removed. What fails on the design:

=========== ==================================================================
check       failure
=========== ==================================================================
grid        623 VSS pins and shapes cut off, all in the bottom row
lvs         VSS open in the GDS trace (``frontier/_5563_/VSS`` on M1 at
            73.170 0.000 um does not reach port VSS)
ir          VDD 1.114% (at most 1%), 7.8 mV at the fetch list's SRAM; VSS not
            solved, since it is not in one piece
clocks      6 of 4,914 clock pins over 60 ps of slew at TT, worst 64.2 ps at
            ``fetch/read_pointer[2]``
electrical  one pin at 331 ps of slew at SS (limit 320 ps), one output at
            24.4 fF (limit 23.04 fF)
record      no row in ``runs/signoff.csv``
=========== ==================================================================

Main figures from the run: setup slack +1.2 ps, hold slack +5.0 ps, 21,166
timed endpoints, power 15.7 mW on the workload, 211,520 um of signal wire,
cell area 4,273.7 um2 on a 12,906 um2 die. The bench passed all 14 items,
coverage reached 100% of lines and branches, and mutants 90% over all
modules (80% by the tile's own bench alone, which binds at a release) and
85% in control logic. The DRC deck ran on 36 of the die's 144 windows and
found no marker in a rule that a stock block passes; 11,039 markers lie in
13 rules that stock blocks break too.

The bottom row's fault comes from the floorplan. The core starts at the die
edge, so the row's VSS rail is centred on it, and the grid generator
removed the rail's 226 vias to M2, which would stand outside the die::

    [WARNING PDN-0195] Removing 226 via(s) between M1 and M2 at (22.3290 um, 0.0010 um) for VSS

The first whole run on the same tile, before the ECO was split into two
sessions, also failed routing (7,814 M2 minimum-area markers and 2,315 M3
corner-spacing markers) and DRC (7,346 V1 enclosure markers), and five M2
wires were missing from the GDS: the ECO had extracted parasitics, which
drops the router's patches, before writing the database.

Tile, run 4
-----------

``signoff run signoff/rlx_tile.toml -j 4 --record`` on the final database of
tile run 4 (*Tile clock tree and routing runs*), built with the flow of
commit ``f60003e``, 36 minutes beside the engine's routing. Verdict::

    SIGNOFF FAIL rlx_tile (not signed off): 21 passed; failed: grid, ir, lvs,
    slack, electrical, record; open: clocks

Grid, IR, LVS, electrical and record failed only on run 3's pending rows,
under which nothing failed any more: the grid is in one piece, both rails
solve within the tile's 1%, the GDS trace finds every pin on its net, no
slew or load is over its limit, and the run wrote ``runs/signoff.csv``.
Those rows were removed. What fails on the design:

=========== ==================================================================
check       failure
=========== ==================================================================
slack       hold at FF -1.0 ps on one of 10,365 endpoints, a scan stitch
            (``bank[2].unit/lookup_dist[13]`` QN into
            ``bank[1].unit/window/bound[17]`` SI), in both modes
clocks      port registers up to 56.2 ps from the mean arrival at SS (limit
            55.6 ps; 9 of 1,462, worst ``bank[3].unit/window/bound[27]``);
            4 of 4,914 clock pins at up to 66.9 ps of slew at TT (limit 60
            ps), worst ``bank[3].unit/lookup_dist[14]``
=========== ==================================================================

Main figures: setup slack +8.4 ps, hold slack -1.0 ps, 21,166 timed
endpoints, power 15.82 mW on the workload, 216,337 um of signal wire, cell
area 4,283.2 um2 in a 12,823.5 um2 core. DRC, gatesim, equivalence,
crossings, macros, placement, routing and parasitics passed; mutants 90% of
30 over all modules (80% by the tile's own bench alone) and 85% in control
logic. Its clock and hold misses stand in ``signoff/pending``.

Engine, run 2
-------------

``signoff run signoff/rlx_engine.toml -j 10 --record`` on the final
database of the engine's second run (*Engine floorplan, clock tree and
routing runs*), built with the flow of commit ``f0146c2`` on tile run 4's
views and GDS, started from commit ``0239d02`` with the two configuration
changes below. It took 2 h 34 min (9,242 s), beside the flat timing
sessions and trial layouts. Verdict::

    SIGNOFF FAIL rlx_engine (not signed off): 18 passed; failed: power,
    record; open: mutants, gatesim, routing, ir, drc, lvs, slack, clocks,
    electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Power and record failed only on their pending rows (there was no whole
run before): power is 140.11 mW on the workload, each tile counted with
the 15.82 mW of its own run, and the run wrote the engine's rows of
``runs/signoff.csv``. Both rows were removed. Before the run, a
``--only structure,crossings`` run showed what two configuration changes
cure: the 18 constant outputs are ``req_tdata[62:45]``, which the
interface fixes at zero (now under ``[[allow]]``), and the reset's
shift-mode ``[[crossing]]`` entry matched nothing, since the check does not
search shift mode (the entry was dropped). Both checks then passed.

=========== ==================================================================
check       result
=========== ==================================================================
eighteen    pass: lock, size, design, structure, bench, equiv, coverage,
            rtl, crossings, placement, grid, macros, parasitics, corners,
            constrained, exceptions, sdc, goals
gatesim     all 20 items fail; each run stops at 1 ns, the first noc_clk
            edge, on an edge buffer assertion (its pointer's Gray step, or
            more than 128 words stored). The reset synchronizers have no
            reset of their own, so from a random or all-ones start
            ``noc_rst_n`` reads high for up to three noc_clk edges while
            the buffer's pointers hold their start values. The start whose
            synchronizers begin low (seed 1) passes every run on the final
            netlist.
mutants     25 of 30 (83.3%, 85% needed); control 17 of 20 passes
routing     25 markers, every one against VSS: ten shorts and eleven
            spacing markers where the west pins (``req_*``, M4, 0.24 um
            from the die edge) meet the rail stacks of the first M5 strap
            pair, whose M4 pads begin 8 nm further east; three M3 spacing
            markers between crossbar wires and stacks in the spine
ir          6.96% on VDD (48.7 mV at ``tile[1].u_lane_stage``, 244.8, 91.8
            um) and 2.47% on VSS (at ``tile[1].u_tile``), 2% allowed, from
            the 65 feed points of ``signoff/rlx_engine.power.toml``
drc         on the 370 windows that the deck samples (a fifth of 1,848):
            690 M6.W.2 and 8 M4.S.2, classes that a stock block does not
            have; 130,416 markers in 19 stock classes are not judged. The
            M6.W.2 markers stand on the M5 to M8 via stacks, whose 13 cut
            rows leave M6 bars 0.97 to 0.99 um tall (0.64 allowed).
lvs         one short: VSS to ``req_tdata[41]``, ``[43]`` and ``[49]``
slack       setup met (+3.2 ps at SS); hold misses at every corner in both
            modes: 487 of 14,128 endpoints at FF (-50.0 ps, ``edge_tdata[177]``
            into ``tile[2].u_lane_stage/skid_word[49]``), 185 at SS (-36.9
            ps), 135 at TT
clocks      noc_clk port registers up to 171.8 ps from the mean at SS (50 ps
            allowed; 186 of 1,065, worst ``tile[7].u_lane_stage/main_valid``),
            158.1 ps at TT, 151.8 ps at FF; 444 of 6,162 clock pins over the
            60 ps slew limit at TT (worst 305.3 ps)
electrical  86 pins over the 320 ps slew limit at SS (27 at TT, 23 at FF),
            worst 702 ps on ``u_crossbar/source[7].entry[7].value[45]`` D
levels      the tile's run on record ends in FAIL
=========== ==================================================================

Main figures: setup slack +3.2 ps, hold slack -50.0 ps, 28,402 timed
endpoints, power 140.11 mW, 1,048,190 um of signal wire, 7,560.9 um2 of
cells at this level in a 179,081 um2 core, 40,394 cells after synthesis.
The failing items stand in ``signoff/pending``.

