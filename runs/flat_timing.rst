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

Open items
----------

- The flat run fails: setup at SS on the request stream's round trip, and
  hold at both corners (see *Run on routed inputs*).
- The tile's exceptions are repeated in the script, not read from the
  tile's SDC, so a change there must be made here too.
- signoff's figures are one worst slack a mode and corner, so the summary
  compares only those, not each clock.
