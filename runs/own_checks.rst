Reset and scan simulation checks
================================

Three simulation checks run on Icarus Verilog 13 and are kept in
``mk/checks.mk``. ``make xcheck`` looks for unknown values on the engine's
control outputs after reset, ``make scan-sim`` shifts a pattern through
both scan chains of the placed tile netlist, and ``make scan-sim-engine``
through all eleven chains of the placed engine with the tile netlist linked
in. Each has a companion target that runs the same check on a broken copy
and passes only when the check fails (``make xcheck-fault``,
``make scan-sim-fault``, ``make scan-sim-engine-fault``).

Engine reset check
------------------

The testbench ``tests/xcheck/rlx_engine_xcheck.v`` simulates the engine RTL
with the macro and clock gate models of ``tb/models`` in four-state logic.
No register is initialized, so every flop starts at X. The clocks run at
1.111 ns and 1.0 ns, every input is driven to a known value and ``rst_n``
is held low for the 10 ns minimum of the interface (section Reset), then
released on the next falling edge of ``core_clk`` (11.11 ns). From there on
``status_busy``, ``status_done``, ``status_error``, ``req_tvalid`` and
``req_tlast`` are sampled at every falling edge of ``core_clk`` and
``edge_tready`` at every falling edge of ``noc_clk``, for 400 ``core_clk``
cycles. At cycle 200 a DELTA of 0 and a START are sent on lane 0, and the
refused START must leave ``status_error`` high with ``status_busy`` and
``status_done`` low at the end.

The target fails on an ``XCHECK FAIL`` line, on a missing verdict line, on
a compile error, on a non-zero exit or time-out of the simulator, and on
any RTL assertion message after reset release.

============================== ============================================================
run                            result
============================== ============================================================
``make xcheck``                PASS, 400 ``core_clk`` and 443 ``noc_clk`` cycles without X
                               or Z, refused START flagged
``make xcheck-fault``          FAIL as expected, X on ``status_done`` in all 400 cycles
============================== ============================================================

The broken copy is ``build/xcheck/fault/rlx_config.v``, made by ``sed``
from ``rtl/rlx_config.v`` with the reset of the ``done`` flop removed. It is
compiled in place of the original::

    unknown at 11.110 ns, core cycle 1: busy 0 done x error 0 req_tvalid 0 req_tlast 0
    XCHECK FAIL: 400 sampled cycles with X or Z on a control output in 400 core_clk and 443 noc_clk cycles

Both runs also print 128 assertion messages before reset release, two for
each of the 32 banks at 0.556 ns and at 1.668 ns::

    ERROR: rtl/rlx_bank.v:890: rlx_bank: update not committed within 7 cycles of the tile port
    ERROR: rtl/rlx_bank.v:891: rlx_bank: update merged that never entered

These come from the commit-bound assertions of ``rlx_bank``, which are
evaluated while the synchronized reset is still X, so the reset branch is
not taken and the assertions see X. The two-state Verilator bench cannot
show this. The messages stop once the reset reaches the banks, and none
appear after release.

Note that the RTL is X-optimistic in Icarus: an ``if`` on an X condition
takes the ``else`` branch. A clean result therefore shows that every
control output is reset, but not that no X could reach it in a gate-level
simulation. The check also covers only an idle engine and one refused
START, not a run. Icarus 13 returns 1 from ``$isunknown`` of a
concatenation even when every bit is known, so the testbench gathers the
outputs into vectors and tests them with a reduction XOR.

The clock gate model ``tb/models/ICGx1_ASAP7_75t_R.v`` compiles in Icarus
13 with ``-g2012`` as it is (``always_latch``), so no separate model was
needed.

Tile scan shift
---------------

``scripts/scan_netlist.tcl`` reads ``build/rlx_tile/3_place.odb`` in
OpenROAD, writes its netlist with ``write_verilog`` and counts the scan
flops (SDFH) by the clock port that reaches their clock pin, through clock
gates and buffers. This count, not a trace of the SI connections, gives the
expected chain lengths, so a chain that skips flops fails. The standard
cells are modelled by ``tests/scansim/cell_models.py``, which builds a
behavioural module for each cell type in the netlist from the pin functions
and flop groups of the kit's TT Liberty files (120 types; the tap cell
becomes an empty module). The generated file stays in ``build/scansim``.
Clock gates and macros come from ``tb/models``. The netlist is simulated as
written, with no cell removed.

The testbench ``tests/scansim/rlx_tile_scan_tb.v`` holds ``scan_en`` at 1,
runs both clocks at 10 ns and ties every functional input to a known value.
For a chain of N flops it applies ``2 x 4809 + 64`` pseudo-random bits
(seed 7), starting with an X bit. The chain's ``scan_out`` must stay X for
the first N cycles, because the flops start unknown, and must then repeat
the applied bits exactly N cycles later. A shorter chain shows known bits
too early and a longer one shows X or wrong bits. The target fails unless
both chains print ``SCAN PASS``, and on a simulator exit or time-out.

========================= ========= ======================== ========================
run                       chain     flops (database)         result
========================= ========= ======================== ========================
``make scan-sim``         0         4,809 on ``core_clk``    PASS, 4,873 bits
``make scan-sim``         1         105 on ``noc_clk``       PASS, 9,577 bits
run 15 ``final.odb``      0         4,809 on ``core_clk``    PASS, 4,873 bits
run 15 ``final.odb``      1         105 on ``noc_clk``       PASS, 9,577 bits
``make scan-sim-fault``   0         4,809 on ``core_clk``    FAIL, 4,873 of 4,873 bits
``make scan-sim-fault``   1         105 on ``noc_clk``       PASS, 9,577 bits
========================= ========= ======================== ========================

The database was the tile placement written at 23:58; the run 15 rows
come from ``make scan-sim SCANSIM_DATABASE=build/rlx_tile/final.odb
SCANSIM_DIR=build/scansim_final`` on tile run 15's final database (flow of
commit ``5dfec7a``), with every hold buffer of its routed layout. The broken copy
leaves the SI pin of the 2,000th scan flop in netlist order open
(``bank[2].unit``, net ``bank[2].unit/_0278_``), which is on chain 0::

    chain 0: bit 0 reads x, 0 applied
    SCAN FAIL chain 0: 4809 flops, 4873 of 4873 bits wrong, 0 known before 4809 cycles
    SCAN PASS chain 1: 105 flops, 9577 bits back in order after 105 cycles

The full netlist (26,586 instances, of which 23,772 standard cells, 2,806
tap cells and 8 macros) runs 9,682 cycles in about 2 min 50 s of one core
in Icarus, so no reduced netlist was needed. Verilator was not tried.

The simulation has no delays. The flop models update through non-blocking
assignments and all combinational cells and the clock gate settle before
them, so the gated clocks cannot race the shift. Hold timing of the chains
is therefore not covered here and is left to static timing. Only the shift
is checked, with no capture cycle. The engine's chains are covered in the
next section.

An earlier version of ``make scan-sim`` listed the database as a
prerequisite, and because its stamps were out of date, make reran the tile
floorplan, power grid and placement (23:56 to 23:58). The target now reads
the database as it stands and fails when it is missing. ``make scan-sim``
and ``make scan-sim-fault`` share ``build/scansim`` and must not run at the
same time.

The netlist script now writes the counts by clock to ``clocks.txt`` and
names the netlist after the block (``rlx_tile_placed.v``). ``make scan-sim``
was rerun after this change and passes both chains as before, in 3 min 0 s.

Engine scan shift
-----------------

``make scan-sim-engine`` runs the same script on the tile and on the
engine placement and writes both netlists to ``build/scansim_engine``. In
the engine netlist each tile is an instance of the abstract, so the tile
netlist is compiled with it and serves as the module of all eight
instances. The cell models cover the cell types of both netlists (124 logic
types and the tap cell). The engine's own chains are counted in the engine
database and the tiles' chains in the tile database, and the expected length
of each engine chain follows from where it runs (section Scan of
*Titawin-RLX integration notes*).

========= ============ ========================================== =============
chain     clock        runs through                               flops
========= ============ ========================================== =============
0 to 7    ``core_clk`` ``core_clk`` chain of tile 0 to 7          4,809 each
8         ``core_clk`` engine flops on ``core_clk``               5,093
9         ``noc_clk``  ``noc_clk`` chains of tiles 0 to 7 in turn 8 x 105 = 840
10        ``noc_clk``  engine flops on ``noc_clk``                1,069
========= ============ ========================================== =============

The testbench ``tests/scansim/rlx_engine_scan_tb.v`` follows the tile's
with ``scan_en`` at 1, both clocks at 10 ns, ``rst_n`` low and every lane
input tied to 0. All eleven chains shift at once, each on its own clock.
Each chain draws its pattern twice from the same seed, once to apply and
once to compare N cycles later, so no pattern store is needed. The run
lasts ``2 x 5,093 + 64 = 10,250`` cycles, which loads and unloads the
longest chain and passes more bits through the shorter ones. A chain passes
when ``scan_out`` stays X for its first N cycles, every later bit matches
and at least 64 bits were compared. The target fails unless all eleven
chains print ``SCAN PASS``, and on a simulator exit or time-out (2 h).

The databases are make variables, ``SCANSIM_DATABASE`` for the tile and
``SCANSIM_ENGINE_DATABASE`` for the engine, for example::

    make scan-sim-engine SCANSIM_DATABASE=build/rlx_tile/final.odb \
        SCANSIM_ENGINE_DATABASE=build/rlx_engine/final.odb

Note that the tile database must be the one whose abstract the engine was
built with. Nothing checks this, and a different tile netlist with the same
ports would simply be simulated in its place.

The broken copies for ``make scan-sim-engine-fault`` leave two SI pins
open in one run. One is the 2,000th scan flop of the engine netlist
(``u_crossbar/output_port[3].data[38]``, net ``u_crossbar/_02259_``),
which is on chain 8. The other is the same flop as in the tile check
(``bank[2].unit``, net ``bank[2].unit/_0278_``) in a copy of the tile
netlist that is renamed ``rlx_tile_faulty`` and used by ``tile[3].u_tile``
alone, so it is on chain 3. Chains are independent in shift, so one run
shows both faults. The target passes only when chains 3 and 8 fail and the
other nine pass.

=============================== ======= ========== ==============================
run                             chain   flops      result
=============================== ======= ========== ==============================
``make scan-sim-engine``        0 to 7  4,809      PASS, 5,441 bits each
``make scan-sim-engine``        8       5,093      PASS, 5,157 bits
``make scan-sim-engine``        9       840        PASS, 9,410 bits
``make scan-sim-engine``        10      1,069      PASS, 9,181 bits
``make scan-sim-engine-fault``  3       4,809      FAIL, 5,441 of 5,441 bits
``make scan-sim-engine-fault``  8       5,093      FAIL, 5,157 of 5,157 bits
``make scan-sim-engine-fault``  others             PASS, as without the fault
=============================== ======= ========== ==============================

The databases were the tile placement written at 23:58 and the engine
placement written at 01:43. The fault run printed::

    chain 3: bit 0 reads x, 0 applied
    chain 8: bit 0 reads x, 1 applied
    SCAN FAIL chain 3: 4809 flops, 5441 of 5441 bits wrong, 0 known before 4809 cycles
    SCAN FAIL chain 8: 5093 flops, 5157 of 5157 bits wrong, 0 known before 5093 cycles
    SCAN FAIL: exit 0, 9 of 11 chains pass

The simulation holds 234,700 standard cells (44,524 in the engine and
23,772 in each tile) and 64 macro models, and takes about 1.1 GB of memory.
Each full run of 10,250 cycles took between 36 and 42 minutes of one core
(``make scan-sim-engine`` 42 min 9 s, ``make scan-sim-engine-fault``
36 min 12 s, on a shared machine), more than twice the 15 minutes we aimed
for. The time grows with the number of cycles, so the run can be cut with
``SCANSIM_ENGINE_CYCLES``. At 5,157 cycles (the longest chain and 64) every
chain still passes at least 64 bits through every flop and the length test
is unchanged, but the longest chain is no longer loaded completely before
it is unloaded. This cut was run once by hand on the same netlists with
``vvp ... +cycles=5157`` and passed all eleven chains (64 bits on chain 8,
348 on chains 0 to 7) in 17 min 48 s. Verilator was not tried, because it
has no X, and the length test would first have to flush every chain with
known values.

The same limits as for the tile hold here: no delays, no capture cycle and
no hold timing. The tile's clock pins take ``core_clk`` and ``noc_clk``
straight from the engine netlist, since the placed engine has no clock tree
yet. Both engine targets write the netlists to ``build/scansim_engine``, so
one should be started only after the other has compiled.

On the final databases
~~~~~~~~~~~~~~~~~~~~~~

``make scan-sim-engine SCANSIM_DATABASE=build/rlx_tile/final.odb
SCANSIM_ENGINE_DATABASE=build/rlx_engine/final.odb SCANSIM_ENGINE_CYCLES=5157``
(the arguments of ``make signoff``) ran on the final databases of tile run
4 and engine run 2, which hold both clock trees and every hold buffer. All
eleven chains passed: chains 0 to 7 with 4,809 flops and 348 bits each,
chain 8 with 5,093 flops and 64 bits, chain 9 (840 flops, the eight tiles'
noc_clk chains joined in the tiles) with 4,317 bits and chain 10 with
1,069 flops and 4,088 bits. It took 29 minutes, from netlist export to
verdict, beside the engine's sign-off run.
