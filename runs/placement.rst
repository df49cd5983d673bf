Floorplan and placement runs
============================

These runs took the tile and the engine through floorplan, power grid, scan
insertion and placement (``make place-tile``, ``make place-engine``, which
run ``flow/floorplan.tcl``, ``flow/pdn.tcl`` and ``flow/place.tcl``). Timing
is at SS (0.63 V, 100 C) with placement parasitics and ideal clocks, read
through the one-view SRAM Liberty copies, so every slack below is an
estimate. Hold at FF was not run at this stage.

Tile
----

The outline comes from the scan netlist's cell area, 10% for repair and the
clock tree, and the macro area, at 51% and 1.8:1. The synthesized tile of
21:26 gave 3,606 um2 of cells and 2,606 um2 of SRAM, so a core of
152.334 x 84.780 um, and that of 22:07 one of 152.226 x 84.780 um.

=============================== ================== ==================
figure                          first run          final run
=============================== ================== ==================
netlist                         tile, 21:02        tile, 22:07
SDC mode                        ``flow``           ``func``
core (um)                       152.280 x 84.780   152.226 x 84.780
utilization                     49.6%              49.7%
core_clk WNS / TNS (ps)         -931.4 / -3.03e6   -0.8 / -0.9
noc_clk WNS / TNS (ps)          -559.3 / -48,744   +1.1 / 0
slew violations                 5,056 (scan_en)    0
global-route overflow           72                 301
SE queue halo in the B0 strip   1.48 um            none
=============================== ================== ==================

The overflow figures come from a global route with a 0.3 capacity
reduction on M2 to M6 that is not kept, with 10 extra iterations in the
first run and 2 in the final one.

The first run read the SDC in its ``flow`` mode, which gives ``scan_en`` an
input delay on both clocks. OpenSTA then timed ``noc_clk`` to ``core_clk``
paths into every SE pin at the worst alignment of the two periods (100 ps),
and ``repair_timing`` spent its effort on them::

    Startpoint: scan_en (input port clocked by noc_clk)
    Endpoint: bank[3].unit/table_entry[2].value[12]$_DFF_P_
    -931.4   slack (VIOLATED)

Scan enable only switches at the shift period, which the ``shift`` mode
times. The placement stages now read the ``func`` mode. That mode holds
``scan_en`` at 0, which also hid its 5,000-pin net from ``repair_design``
(``scan_en`` slew 46.9 ns), so ``flow/place.tcl`` lifts the case analysis
while ``repair_design`` runs and sets it again afterwards.

The floorplan check failed on the first database, on a real fault: the
south-east frontier queue was placed flush with the B0 strip, so its halo
reached 1.48 um into it::

    FAIL macro/frontier/queue_1/macro/b0_strip: east edge with halo 146.146, strip from 144.666
    CHECK FAIL: 1 items on build/rlx_tile/3_place.odb

The queue now stands one halo west of the strip, and macro x positions are
rounded down to whole sites.

In the final run the worst core_clk path runs from ``window_bound[18]``
through its port buffer, which drives eight loads in four banks (104 ps of
slew), to the enable of a bank's window clock gate (-0.8 ps, two
endpoints). The worst noc_clk path runs from ``edge_tvalid`` to the edge
buffer's ready register. Both start at tile ports, whose budgets the tile
SDC sets. The chains are 4,809 flops on
``core_clk`` and 105 on ``noc_clk``. The picture is
``runs/images/rlx_tile_placed.png`` (``make place-images``, drawn by
``scripts/layout_image.py``).

Floorplan check on a damaged database
-------------------------------------

``scripts/check_floorplan.tcl`` was run on a copy of the final tile
database with four faults put in: bank 1 turned to MY, ``upd_out_valid``
moved into the B0 strip, the SI pin of one edge-buffer flop disconnected,
and the fetch list's halo blockage removed. It failed on each::

    FAIL macro/bank[1].unit/memory/macro/orientation: MY, planned R0
    FAIL macro/bank[1].unit/memory/macro/halo: 1.50 um keep-out blockage
    FAIL macro/bank[1].unit/memory/macro/keepout: 1077 cells in the halo
    FAIL macro/fetch/list/macro/halo: 1.50 um keep-out blockage
    FAIL pins/b0_strip: 1 north pins east of 144.615 um upd_out_valid
    FAIL scan/chain1: 53 flops from scan_in[1] to scan_out[1]
    FAIL scan/coverage: 4862 of 4914 scan flops in chains
    CHECK FAIL: 7 items on build/rlx_tile/damaged_3_place.odb

Turning the bank in place also moved it, which is why its halo items fail
too. On the undamaged database the same check gives ``CHECK PASS``.

Engine
------

The engine places the tile's abstract (``make abstract-tile``) eight times
in two rows of four, the lower row R0 and the upper row MX, with the spine
between their north edges. The spine height is chosen so that the mirrored
row's M6 supply rows fall on the same M8 pattern as the lower row's, which
allows one M8 strap set over both rows (``flow/rlx_engine/settings.tcl``).
Every tile M6 supply row lies under an M8 strap of its net in every run
below (88 of 88, ``scripts/check_floorplan.tcl``).

======================== ============== ============== ============== ==============
figure                   run 1          run 2          run 3          run 4
======================== ============== ============== ============== ==============
engine netlist           21:33          22:09          22:09          22:09
engine flops             7,262          6,162          6,162          6,162
core (um)                645.4 x 209.0  655.8 x 225.2  655.4 x 225.2  655.4 x 225.2
spine / channel (um)     27.4 / 7.9     43.6 / 11.5    43.6 / 11.8    43.6 / 11.8
place density            0.55           0.55           0.55           0.40
utilization              81.9%          74.4%          74.5%          74.6%
core_clk WNS (ps)        +2.2           +8.1           +2.4           +2.1
noc_clk WNS (ps)         +236.6         +210.8         +159.9         +188.0
global-route overflow    493,529        83,739         72,426         71,264
slew violations          not read       48             8              18
======================== ============== ============== ============== ==============

Run 1 overflowed global routing on every layer (M6 182,584, M4 117,516,
M7 100,004, M2 79,852). Its synthesized top holds 41,885 cells, not the
16,000 the floorplan was drawn for, and the horizontal traffic of the
crossbar and the stream multiplexer does not fit a 27.4 um spine, whose
tracks are the only horizontal ones between the tile rows. Replacing the
direct M6 to M8 via rows with short M7 straps over the tiles left the
overflow unchanged (493,827), so the spine was the cause. The M7 straps were
kept, because each direct via row lands a 152 um M7 bar along a tile supply
row, which no vertical M7 wire could cross in detailed routing.

Run 2 raised the spine to the next height on the M8 pattern (43.6 um) and
widened the channels to 11.5 um, within the 12 um limit. Note that the
engine netlist also changed between the runs (1,100 fewer flops), so the
figures do not isolate the floorplan change. The remaining overflow was
mostly vertical (M7 54,821) over the lower row, on ``lane_tdata``: the
placer had pulled 298 of the 519 lane-stage data flops to their south-edge
pins, so their outputs climbed over the lower tiles to the tiles' north
pins. Run 3 keeps cells out of the margin below the lower row, so the lanes
cross the lower row to stages in the spine, as planned.

The intermediate run with the margin alone gave an overflow of 73,462. Run 3
also gave each tie-cell load its own tie cell (``repair_tie_fanout``).
Synthesis leaves one TIEHI a module, and the crossbar's drove 32 loads over
the whole spine, with 2.5 ns of slew at its far loads in run 2. Its
overflow fell on M7 (54,821 to 12,969) but rose on M2, M4 and M6, because
the crossbar then packed the middle 300 um of the spine while the spine's
west and east ends stayed nearly empty. The remaining 8 slew violations are
the D pins of one crossbar source's flag bit (592 ps against 320 ps). Run 4
lowers the engine's placement density from 0.55 to 0.40 to spread the
crossbar along the spine.

Run 4 changed little: the overflow fell by 1.6% (M2 17,775, M4 14,559,
M6 17,190, M7 20,513), the slew violations rose to 18 (16 crossbar flop D
pins and two lane-stage outputs), and the wire length grew. The engine's
overflow is still well beyond what detailed routing can absorb, and this
is the open item of the engine floorplan. The databases and pictures are
those of run 4 (``runs/images/rlx_engine_placed.png``).

The engine check (``make check-floorplan-engine``) passes on each of these
databases. Chains 8 (5,093 flops on ``core_clk``) and 10 (1,069 flops on
``noc_clk``) are the engine's own; the tiles' chains are wired in the RTL.
An earlier version of the check reported chain 8 cut after 2,203 flops on
an intermediate run (the run 3 floorplan without the tie repair): its tracer followed the first buffer on a net, while repair had
hung an SI pin behind a second one. The tracer now searches every buffer
and inverter on the way, and the same database passes.
