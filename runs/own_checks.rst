Reset and scan simulation checks
================================

Two simulation checks run on Icarus Verilog 13 and are kept in
``mk/checks.mk``. ``make xcheck`` looks for unknown values on the engine's
control outputs after reset, and ``make scan-sim`` shifts a pattern through
both scan chains of the placed tile netlist. Each has a companion target
that runs the same check on a broken copy and passes only when the check
fails (``make xcheck-fault``, ``make scan-sim-fault``).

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
``make scan-sim-fault``   0         4,809 on ``core_clk``    FAIL, 4,873 of 4,873 bits
``make scan-sim-fault``   1         105 on ``noc_clk``       PASS, 9,577 bits
========================= ========= ======================== ========================

The database was the tile placement written at 23:58. The broken copy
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
is checked, with no capture cycle, and only the tile's own chains. The
engine chains 8 and 10 and the chains 0 to 7 and 9 through the placed tiles
were not simulated.

An earlier version of ``make scan-sim`` listed the database as a
prerequisite, and because its stamps were out of date, make reran the tile
floorplan, power grid and placement (23:56 to 23:58). The target now reads
the database as it stands and fails when it is missing. ``make scan-sim``
and ``make scan-sim-fault`` share ``build/scansim`` and must not run at the
same time.
