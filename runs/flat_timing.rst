Flat timing of the engine
=========================

The engine is signed off with each tile as a Liberty view, so its own
timing leaves out the paths inside the tiles and the way the tile's clock
tree meets the engine's. ``make flat-timing`` (``mk/flat_timing.mk``) times
the whole engine flat in OpenSTA 3.1 (``sta``). The engine's final netlist
and the tile's final netlist are linked into one design, in which the tile
is a module with eight instances. The engine's SPEF is read for the top,
and the tile's SPEF once for each instance with ``read_spef -path``.
Each mode (func, shift) at each corner (SS, FF) is a session of its own
(``scripts/flat_timing.tcl``), and setup and hold are both reported in
every session. ``scripts/flat_timing_summary.py`` then writes
``build/flat_timing/summary.txt`` and compares the worst slack of each
session with the engine's own sign-off figures (``setup_slack_MODE_CORNER_ns``
and ``hold_slack_MODE_CORNER_ns`` in ``build/signoff/rlx_engine/report.json``).

Inputs and settings
-------------------

By default the inputs are signoff's exports of each level: the netlist
``layout/final.v`` and the parasitics ``parasitics/SS.spef`` and
``parasitics/FF.spef`` under ``build/signoff/rlx_engine`` and
``build/signoff/rlx_tile``. signoff names its ASAP7 corners SS, TT and FF
when a configuration lists none, as ours don't. Every path can be
overridden on the make command line:

============================ ==============================================
variable                     default
============================ ==============================================
``FLAT_ENGINE_SIGNOFF``      ``build/signoff/rlx_engine``
``FLAT_TILE_SIGNOFF``        ``build/signoff/rlx_tile``
``FLAT_ENGINE_NETLIST``      ``$(FLAT_ENGINE_SIGNOFF)/layout/final.v``
``FLAT_TILE_NETLIST``        ``$(FLAT_TILE_SIGNOFF)/layout/final.v``
``FLAT_ENGINE_PARASITICS``   ``$(FLAT_ENGINE_SIGNOFF)/parasitics``
``FLAT_TILE_PARASITICS``     ``$(FLAT_TILE_SIGNOFF)/parasitics``
``FLAT_ENGINE_REPORT``       ``$(FLAT_ENGINE_SIGNOFF)/report.json``
``FLAT_TIMING_DIR``          ``build/flat_timing``
``FLAT_TIMING_THREADS``      1 (run ``make -j2`` for two sessions at once)
============================ ==============================================

The session follows signoff's own timing session as closely as a netlist
allows. The kit's NLDM libraries of the corner are read in the three Vt
flavors, as ``read_libraries`` in the flow setup reads them, with the SRAM
copies of ``build/lib``. The clock gate's falling arc loses its ``when``
condition in a copy of each SEQ library, as signoff does, because OpenSTA
would otherwise pass no clock edge through a gate whose SE is held high in
shift mode. The engine's SDC is sourced with ``SIGNOFF_MODE``,
``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE`` set and ``clock_tree_built`` at 1.
It brings the uncertainty (30 ps setup, 8 ps hold) and the 5% derate, early
and late, on cells and nets. Clocks are propagated, the analysis is on-chip
variation, recovery, removal and clock gating checks are on, and the SPEF
files are read again after the SDC, as signoff reads them.

Two settings are specific to flat timing:

- The engine's SDC sees the tile as a cell, so the tile's own exceptions
  are added for each instance: the two Gray pointer crossings of the edge
  buffer (``set_max_delay 1000 -ignore_clock_latency`` and
  ``set_false_path -hold``) and the 10% SRAM derate. They repeat the tile's
  constraints and must be kept in step with them.
- The port budgets of the engine count from the mean clock arrival at its
  registers. In the flat netlist the tiles' registers would move that mean,
  so they are left out while the SDC is read, as they are in the engine's
  sign-off run. The summary names the reference pin that was chosen.

A session fails on a missing netlist, SPEF or SRAM library, on any warning
or error while reading libraries, netlists, SPEF files and constraints (a
dropped name in a SPEF is only a warning in OpenSTA), on a tile instance
that does not link as a module of the netlist, on a count of tile instances
other than eight, on a loaded net without parasitics, on a clock gate or
scan flop whose SE pin is not at the mode's value, and on any warning while
the paths are timed but number 1010. The summary fails on negative slack,
on a missing result, on a line it cannot read, and on a missing report or
figure. Warning 1010 says that the periods of ``core_clk`` and ``noc_clk``
have no common multiple within OpenSTA's reach, which the engine's
sign-off run meets too. A crossing without an exception is then checked
between the closest edges found (launch at 9999 ps, capture at 10000 ps in
a two-flop test), so it fails rather than passing unseen.

The annotation check leaves out drivers whose net has no other pin. These
are 122 unused SRAM output bits in each tile (976 in all), which no
extraction annotates.

Runs on unrouted inputs
-----------------------

Neither level had a sign-off run yet, so the target was developed on
inputs written by ``scripts/flat_timing_inputs.tcl`` into
``build/flat_timing/dev``. That script exports a database's netlist as
signoff does (slashes unescaped, physical cells removed) and writes its
parasitics with the divider ``|``, as signoff's SPEF has it for a flat
layout. Run A used the tile's clock tree database (``build/rlx_tile/4_cts.odb``
of 01:25) with placement estimates. Run B used the routed tile
(``build/rlx_tile/5_route.odb`` of 02:29, copied first) with parasitics
extracted by ``extract_parasitics`` and the kit's rules, in signoff's
format (name map, ns and pF). Both used the placed engine
(``build/rlx_engine/3_place.odb`` as it stood at 01:28, before the engine
was placed again at 01:43) with placement estimates. One SPEF
served both corners. The engine has no clock tree yet, so ``core_clk``
reaches its registers through one unbuffered net. The slack below reflects
that net and says nothing about the design.

The comparison was tried against a stand-in ``report.json`` made by a
scratch script that times the placed engine with the tile's Liberty views
in the same way (``build/flat_timing/dev/engine_alone.tcl``). That file is
not a sign-off report.

Worst slack of each session in ps, from ``make -j2 flat-timing`` with the
inputs above (summaries in ``build/flat_timing/devrun/summary.txt`` and
``build/flat_timing/devrun_routed/summary.txt``):

====== ====== ============ =========== ============ =========== ====================
mode   corner setup, A     hold, A     setup, B     hold, B     stand-in setup/hold
====== ====== ============ =========== ============ =========== ====================
func   SS     -9280.8      -6478.1     -9166.9      -6432.2     -42890.9 / -29106.2
func   FF     -6576.6      -5121.5     -6509.1      -5070.7     -33637.2 / -23262.8
shift  SS     -433.3       -6478.1     -419.0       -6432.2     -34001.9 / -29098.9
shift  FF     477.6        -5121.5     482.1        -5070.7     -24748.2 / -23262.8
====== ====== ============ =========== ============ =========== ====================

Every session linked 277,514 cells (279,650 in run B), read all nine SPEF
files without a warning, found every loaded net annotated and all 46,826
SE pins at the mode's value. Both runs ended in FAIL, on negative slack,
as they must on these inputs. A session took 8 to 10 minutes at one
thread, about 2 minutes of it in the SDC, whose mean clock arrival needs a
full timing update, and 4 to 5 minutes in the slack totals of some 45,000
failing endpoints. Each read of the extracted tile SPEF files took 48 s in
run B, against 15 s for the estimates. One session at two threads peaked
at 6.4 GB. ``make -j2 flat-timing`` took 15 min 38 s for run A and
18 min 1 s for run B. ``make flat-timing-inputs`` writes such inputs again
(``FLAT_DATABASE_rlx_tile``, ``FLAT_EXTRACT_rlx_tile=1`` for a routed one).

Fault runs
----------

``make flat-timing-fault`` runs func at SS on three broken inputs and passes
only when each session fails with the expected line. On run A's inputs it
passed (2 min 54 s):

====================================== ===================================================
broken input                           session result
====================================== ===================================================
tile netlist without its first cell    FAIL, parasitics gave 64 warnings or errors
(``_334_``, an OR3x1)                  (instance ``_334_`` not found, once a tile)
tile module renamed                    FAIL, link stopped: rlx_engine does not link
``tile[3].u_tile`` without parasitics  FAIL, 29,411 loaded nets without parasitics
====================================== ===================================================

With the default inputs, which do not exist yet, ``make flat-timing`` fails
at once with ``FAIL: flat timing func SS: no file`` for each of the four
netlist and SPEF paths.

Run on routed inputs
--------------------

``make -j4`` of the four sessions, then the summary, on signoff's exports
of tile run 4's whole sign-off run and of engine run 2's whole sign-off run
(*Sign-off runs*). Each session linked 290,663 cells, found all eight tile
instances as modules, read the nine SPEF files without a warning and left
no loaded net without parasitics (976 unloaded SRAM output bits, as
above), and held all 46,827 clock gates and scan flops at the mode's
``scan_en``. The four sessions took 7 to 8 minutes side by side. The
summary (``build/flat_timing/summary.txt``) ends in FAIL, on the negative
slack below. Slack in ps:

====== ====== =========== ============== ============== ============== ==============
mode   corner  check       core_clk       noc_clk        worst, flat    engine sign-off
====== ====== =========== ============== ============== ============== ==============
func   SS      setup       -48.9 (21)     +18.0          -48.9          +3.2
func   SS      hold        -21.4 (127)    -36.9 (12)     -36.9          -36.9
func   FF      setup       +258.4         +163.9         +163.9         +164.5
func   FF      hold        -19.0 (431)    -50.3 (163)    -50.3          -50.0
shift  SS      hold        -21.4 (127)    -36.9 (12)     -36.9          -36.9
shift  FF      hold        -19.0 (431)    -50.3 (163)    -50.3          -50.0
====== ====== =========== ============== ============== ============== ==============

Shift-mode setup is met by over 7 ns (10 ns period). The worst slack of
each session matches the engine's own run within 0.6 ps, but for setup in
func mode at SS, 52 ps worse flat. Read in ``func_SS/setup.rpt``, that
path is the request stream's round trip through the top:
``tile[7].u_tile/control/out_valid`` leaves the tile, passes
``u_stream_mux`` and comes back on ``req_tready`` to the enable of the
tile's own skid clock gate, with 257 ps on the last net into the tile. The
engine's own run sees it as two arcs of the tile's view. Which part of the
52 ps the view leaves out has not been analysed.

The hold misses that only the flat run can show, from a register inside
a tile to one in the engine, are the crossbar's inputs
(``tile[N].u_tile/relax/out_data`` into ``u_crossbar/source[N].entry``):
-21.4 ps at SS and -19.0 ps at FF on core_clk. The noc_clk misses are the
engine's own input ports into the lane stages, as in its sign-off run.

Tile views against flat timing
------------------------------

The engine's own sign-off times each tile as a Liberty view, which
``flow/abstract.tcl`` writes from the routed tile, one corner an OpenROAD
session. On the request round trip above, that view read +50.3 ps where flat
timing reads -48.9 ps at SS. The views were therefore compared with flat
timing on every tile pin of the engine: sta with the engine's netlist,
parasitics and SDC, once with the eight tiles as their view and once flat, at
SS and FF in func and shift mode. Both sides took the same inputs as
*Run on routed inputs* (signoff's exports of tile run 4 and engine run 2, and
the committed engine SDC), and the same port reference pins as the engine's
sign-off run. For each pin we took the worst slack of the paths through it,
at the view's own pin and, flat, at the tile cells on the port's net. These
pin slacks were read without reconvergence credit, because with it
OpenSTA's slack at a pin inside a path can differ from the slack of the path
itself (tile[2] ``upd_out_ready`` read 242.9 ps of hold at the pin and
175.2 ps on the path). Both sides share the credit over the engine's tree,
so leaving it out moves the difference by at most the 2.7 ps noted below.
The comparison scripts are not part of the repository.

Cause
~~~~~

``write_timing_model`` in OpenROAD 26Q2 builds a view that leaves out four
things the engine then meets:

- It takes the SDC's derates out while it times the tile. The top derates
  the view's delay arcs by its own 5%, but no check, so setup and hold at
  every tile input carried no derate.
- It times every port at an ideal transition. Its checks are scalars, and
  its clock-to-output tables have only the load as an axis, so neither the
  slew at a data pin nor that at the clock pin reaches them. In the engine,
  the tiles' clock pins see 20 to 136 ps at SS, and 57 data pins see more
  than 320 ps.
- It gives each output only its latest clock-to-output, which the top
  derates early for hold as well. Without derates the earliest arrival at a
  register output is 9 ps (FF) to 17 ps (SS) shorter, from the kit's minimum
  and maximum pin capacitances.
- The SDC's driving cells would be counted into every arc. The flow already
  read the SDC without them, so this one did not contribute.

On the round trip the check at ``req_tready`` of tile[7], against the fall
into ``control/skid_gate``, shows the parts. The view held 84.8 ps. With the
derates it is 100.0 ps, with the 471 ps transition that the engine's net
gives that pin 164.8 ps, with the 95 ps at the tile's clock pin 63.6 ps, and
with all three 163.8 ps, where the flat path needs 164.6 ps. The data
transition is most of the difference: the tile's first buffer on that pin
takes 103 ps at 471 ps of input transition.

Fix
~~~

``flow/abstract.tcl`` now characterizes the views itself. It writes the
model at eight port transitions (5 to 640 ps, the same at every input and
clock) and keeps the clock-to-output tables of each as a row over the clock
pin's transition. It then finds every setup and hold with the SDC's derates
on, from the slack of each input with an input delay of 0 on its clock and
no uncertainty, at every pair of data and clock transitions, and writes
these as tables over both. With the derates off the same method gives the
920 check values that ``write_timing_model`` writes within 0.001 ps. The
fast view gives each output its earliest clock-to-output, the slow and
typical ones the latest, since a Liberty arc holds one delay and OpenSTA
keeps only one of two arcs between the same pins. The SDC is read with the
tree flag off, so that its port delays take no reference pin and can be
replaced, and the clocks are propagated by the script. A session takes
2 to 3 minutes a corner on one thread, against under a minute before.

Results
~~~~~~~

Difference of view slack less flat slack at the tile pins, in ps, lowest and
highest of each class, with the views as they stood and as now written. The
last four rows are the classes that differ most at SS hold and FF setup.
Shift mode gave the same differences, since its paths through the tile pins
are those of func mode:

====== ======= ============== ====== ================ ============
corner check   class          pins   before           after
====== ======= ============== ====== ================ ============
SS     setup   input core     1198   +2.9 .. +102.9   -0.1 .. +1.9
SS     setup   input noc       536   -5.8 .. +116.4   +0.6 .. +8.1
SS     setup   output core    1108   +5.9 .. +109.2   -1.4 .. +4.3
SS     setup   output noc       16   +7.3 .. +116.4   +0.4 .. +8.1
FF     hold    input core     1198   -28.7 .. +27.9   -0.6 .. +5.6
FF     hold    input noc       536   -39.8 .. +20.9   -6.3 .. +2.4
FF     hold    output core    1108   -9.7 .. +26.8    -3.2 .. +1.2
FF     hold    output noc       16   -39.8 .. +4.0    -6.3 .. +0.9
SS     hold    input core     1198   -56.4 .. +48.7   -0.5 .. +13.9
SS     hold    output core    1108   -13.1 .. +48.7   +10.6 .. +20.3
FF     setup   input noc       536   -4.2 .. +69.2    +0.3 .. +16.2
FF     setup   output core    1108   +2.6 .. +67.7    +5.6 .. +14.5
====== ======= ============== ====== ================ ============

At SS setup and FF hold, 15 and 21 of the 2,858 compared pins differ by more
than 3 ps. The largest, 8.1 ps at SS and 6.3 ps at FF, are the noc_clk scan
links from one tile to the next, which a tile's BUFx2 drives straight over
44 fF of engine wire at 230 to 435 ps of transition; finer tables (ten
transitions) left them unchanged. The rest are ``window_bound`` bits and
``upd_in_ready`` outputs, up to 5.6 ps. At SS hold and FF setup the views
read the tile outputs up to 20 ps better than flat, because each view
carries one clock-to-output (see Open items).

With reconvergence credit, as signoff times, the round trip through
tile[7] reads:

============================================ ==========
timing                                       setup, ps
============================================ ==========
flat                                         -48.9
engine with the views as they stood          +50.3
engine with the views now written            -44.9
============================================ ==========

Of the 4.0 ps left, 2.7 ps are reconvergence credit over the engine's wire
from its clock leaf to the tile pin, which the view gives and the flat
netlist cannot (there the clock paths part at the leaf's output), 1.1 ps are
the check and 0.3 ps the clock-to-output.

The engine's sign-off was not run again with the new views. ``signoff run
signoff/rlx_engine.toml --only macros`` with them passed
``liberty/rlx_tile`` (the tables read, pins equal to the LEF); its
``lef/rlx_tile`` item failed because the tile's placed LEF had been
rewritten by the tile's new build since the engine was laid out.

Runs on engine run 8 and the B0 engine
--------------------------------------

``make flat-timing`` on engine run 8's and tile run 15's sign-off exports
(``build/signoff/rlx_engine`` and ``build/signoff/rlx_tile``), and with
``FLAT_ENGINE_SIGNOFF``, ``FLAT_TILE_SIGNOFF`` and ``FLAT_TIMING_DIR`` set
to the B0 runs' exports (the B0 part of ``make signoff``), flow of commit
``c131c22``. Worst slack in ps, setup at SS and hold at FF, against the
engine's own sign-off run with the tile views:

================ ================ ================ ================
level            flat setup       flat hold        sign-off
                 core / noc       core / noc       setup / hold
================ ================ ================ ================
A0 (run 8)       +15.3 / +16.8    +4.8 / +5.4      +16.0 / +4.6
B0               +15.3 / +18.0    +2.7 / +2.8      +15.0 / +2.5
================ ================ ================ ================

Every session annotated every loaded net (987 drivers without
parasitics at each level, none with a load), and both modes pass at both
corners in both revisions. The
worst B0 setup path runs from tile[0]'s bank 0 ``ready_q`` to a crossbar
entry flag, the worst hold path from a crossbar output register into
tile[5]'s ``port_data_1``: each crosses a tile boundary, and flat timing
reads them within 0.3 ps of the engine's sign-off through the views. In
A0 the worst setup path starts at tile[3]'s bank 0 ``ready_q`` too, and
the worst hold path ends in tile[6]'s ``port_data_0``; flat timing reads
0.7 ps under sign-off's setup and 0.2 ps over its hold.

Open items
----------

- The flat runs on engine runs 2 to 6 failed (see *Run on routed
  inputs*); those on engine run 8 and the B0 engine pass.
- The tile's exceptions are repeated in the script, not read from the
  tile's SDC, so a change there must be made here too.
- signoff's figures are one worst slack a mode and corner, so the summary
  compares only those, not each clock.
- The views carry one clock-to-output an output, so the slow view reads
  hold on tile outputs up to 20 ps better than flat timing at SS, and the
  fast view setup up to 16 ps better at FF. Flat timing covers both.
- Views written before ``flow/abstract.tcl`` gave their input pins the
  kit's 320 ps transition limit let the engine's sign-off miss the 57
  tile pins above it at SS on engine run 2 (626 ps at ``upd_in_valid[1]``
  of tile[0]); tile run 15's views carry the limit.
- The view comparison is not a make target, and its scripts are not in the
  repository.
