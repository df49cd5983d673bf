Run table
=========

One row per run that decided something. Slack is setup at SS (0.63 V,
100 C) with 5% OCV and the specification's uncertainty, with placement
parasitics and ideal clocks, through the one-view SRAM Liberty copies, so
every figure here is an estimate. Overflow is the global-route estimate
at placement, and the real overflow after global routing. The tile's clock
tree rows come from ``make cts-tile route-tile`` with the scripts of commit
``abe8e4a``, with propagated clocks after the tree and global-route
parasitics after routing; hold is at FF. The detailed-route row is
reported on global-route parasitics, not extracted ones, and its DRC count is
the router's own (0 after the 3rd optimization iteration, with 0 antenna
violations). No run has reached the kit's DRC deck, GDS or sign-off. The records beside this table give
the causes and fixes.

======================= ========== ============= ============= ========= ========== ===== ============================
run                     stage      WNS core/noc  TNS core      hold (FF) overflow   DRC   area
======================= ========== ============= ============= ========= ========== ===== ============================
tile, flow-mode SDC     placement  -931 / -559   -3,029,646    not run   72         --    152.3 x 84.8 um, 49.6%
tile, func-mode SDC     placement  +1.1 / +1.2   0             not run   92         --    152.3 x 84.8 um, 49.7%
tile, bank fix netlist  placement  -0.8 / +1.1   -0.9          not run   301        --    152.2 x 84.8 um, 49.7%
engine, 27.4 um spine   placement  +2.2 / +237   0             not run   493,529    --    645.4 x 209.0 um, 81.9%
engine, 43.6 um spine   placement  +8.1 / +211   0             not run   83,739     --    655.8 x 225.2 um, 74.4%
engine, lanes in spine  placement  +2.1 / +188   0             not run   71,264     --    655.4 x 225.2 um, 74.6%
tile, clock tree        CTS        +5.7 / +9.2   0             +6.9      --         --    2,001 hold buffers
tile, global route      GRT        -18.7 / -10.8 -33.2         +6.9      0          --    152.2 x 84.8 um
tile, detailed route    route      -25.1 / +7.3  -66.5         +9.3      0          0     152.2 x 84.8 um
engine, 92.2 um spine   placement  +45.6 / +124  0             not run   19,558     --    655.4 x 273.8 um, 61.3%
engine, tiles as sinks  CTS        -28.6 / -46.1 -55.6         -22.4     --         --    7,062 hold buffers
tile run 3, extracted   route      -30.7 / +18.5 -355.4        +5.0      0          0     152.2 x 84.8 um
tile run 3, ECO         sign-off   +1.2 / +18.5  0             +5.0      0          0*    152.2 x 84.8 um, 53.9%
tile run 4, tree        CTS        +2.5 / +14.1  0             +7.8      --         --    3,237 hold buffers
tile run 4, 3 rounds    GRT        -28.0 / +38.9 -387.1        -0.0      0          --    152.2 x 84.8 um
tile run 4, ECO         sign-off   +8.4 / +50.5  0             -1.0      0          0*    core 12,823.5 um2
engine run 2, tree      CTS        -1.9 / -15.2  -1.9          -87.5     --         --    8,140 hold buffers
engine run 2, 2 rounds  GRT        -13.6 / -41.6 -19.4         -31.5     0          --    M2 reserve 0.30
engine run 2, ECO       route      +3.2 / +28.7  0             -45.6     0          25    5 passes, extracted
engine run 2, sign-off  sign-off   +3.2          0             -50.0     0          698†  core 179,081 um2
engine + tiles, flat    flat STA   -48.9 / +18.0 -197.2        -50.3     --         --    290,663 cells
engine run 2, grid ECO  --only     not judged    --            --        0          8‡    0 router markers
tile run 5, tree        CTS        +5.2 / +7.7   0             +7.9      --         --    3,293 hold buffers
tile run 5, 3 rounds    GRT        -45.0 / -27.4 -972.6        -9.9      0          --    3.2 um M6 bands
tile run 5, flavor ECO  sign-off   +0.5 / -13.5  0             -6.4      0          0*    no buffer ECO
engine run 3, placed    place      +10.5/+130.6  0             --        --         --    new RTL and grid
engine grid, trial      --only ir  --            --            --        --         --    IR 1.43% / 1.32%
tile run 6, tree        CTS        +5.2 / +8.7   0             +8.7      --         --    82 leaf buffers moved
tile run 6, final GRT   GRT        -29.1 / +18.4 -691.1        +4.0      0          --    clock slew 58.8 ps SS
tile run 6, route       route      not reached   --            --        0          3§    40 passes, unfinished
tile run 7, final GRT   GRT        -56.6 / +11.7 -1,851.3      +6.1      0          --    pin faces reserved
tile run 7, flavor ECO  --only     +3.4 / +22.1  0             +8.5      0          0     7 slew pins over
tile B0 run 6, GRT      GRT        -14.4 / +9.7  -14.4         +9.3      0          --    144.612 x 84.780 um
tile B0 run 6, ECO      --only     -2.0 / +8.4   -2.0          +1.6      0          0     27 flavor swaps
engine run 3, trunk     CTS        +11.4 / +11.2 0             +8.4      --         --    spread 54.9 / 39.6 ps
engine run 3, final GRT GRT        -6.5 / -15.9  -56.1         +9.7      0          --    clock slew 38.4 ps SS
tile run 8, final GRT   GRT        -28.8 / -2.2  -494.8        +9.6      0          --    70 um repeater limit
tile run 8, flavor ECO  --only     +10.5         0             +8.3      0          0     no slew pin over
engine run 4, tree      CTS        +6.1 / -6.3   0             +7.9      --         --    spread 54.7 / 39.1 ps
engine run 4, final GRT GRT        -4.2 / -29.2  -6.6          +11.6     0          --    blind outputs buffered
engine run 4, route     route      not judged    --            --        0          1§    5 passes, 18 min
tile run 9, final GRT   GRT        -25.3 / +1.4  -145.1        +6.1      0          --    gate skew limit 25 ps
tile run 9, flavor ECO  --only     -12.0         -15.2         +8.1      0          0     port skew 45.4 ps
tile run 10, final GRT  GRT        -29.8 / -5.2  -249.6        +8.8      0          --    clock slew 126.3 ps SS
tile run 10, flavor ECO --only     -2.3          -3.8          +8.1      0          0     clock slew 113.6 ps TT
tile run 12, tree       CTS        +1.4 / +8.1   0             +7.7      --         --    34 sinks moved
tile run 12, final GRT  GRT        -45.6 / -21.8 -143.6        +6.6      0          --    clock slew 55.0 ps SS
tile run 12, flavor ECO route      -16.5 / -7.3  -23.6         +8.2      0          0     flow's extraction
engine run 5, ECO in    route      -75.4 / -14.6 -7,354.9      -38.9     0          0     on the tree views
engine run 6, tree      CTS        +8.4 / +2.0   0             +6.1      --         --    spread 43.4 / 47.7 ps
engine run 6, final GRT GRT        -14.6 / -21.7 -62.6         -6.4      0          --    routed tile views
engine run 6, ECO       route      +8.2 / +13.6  0             -21.3     0          0     955 flavor swaps
tile run 13, tree       CTS        +13.9 / +10.6 0             +6.8      --         --    delay-cone netlist
tile run 13, GRT        GRT        -89.6 / +21.4 -2,442.0      +6.4      5, 12      --    stopped, round 2
tile run 14, final GRT  GRT        -44.5 / -52.5 -1,116.4      -32.7     2          --    clock slew 148.3 ps SS
tile run 14, flavor ECO --only     -32.2 noc     -33.0         -18.5     2          0     clock slew 129.6 ps TT
tile B0 run 8, GRT      GRT        -15.5 / +7.7  -36.6         +0.5      0          --    clock slew 43.0 ps SS
tile B0 run 8, ECO      sign-off   +1.9          0             +7.7      0          0     whole run, 15 ps ECO
tile run 15, tree       CTS        +10.1 / +10.7 0             +8.2      --         --    15 leaves split at macros
tile run 15, final GRT  GRT        -21.0 / +25.4 -135.2        +9.3      0          --    clock slew 42.4 ps SS
tile run 15, ECO        sign-off   +15.8 / +30.3 0             +8.6      0          0     SIGNOFF PASS, whole run
tile B0 run 9, GRT      GRT        -25.2 / +15.9 -27.8         +10.3     0          --    clock slew 41.1 ps SS
tile B0 run 9, ECO      sign-off   +15.3 / +29.8 0             +8.5      0          0     SIGNOFF PASS, whole run
engine run 7, tree      CTS        +12.7 / +6.6  0             +6.6      --         --    spread 39.7 / 47.6 ps
engine run 7, final GRT GRT        -38.4 / +0.8  -3,509.5      -2.0      0          --    clock slew 31.7 ps SS
engine B0, tree         CTS        +12.0 / +5.3  0             +7.1      --         --    spread 39.5 / 41.1 ps
engine run 7, flavor    route      +12.4 / +20.1 0             -9.1      0          0     2,043 swaps, extracted
engine run 7, final     route      -6.3 / +11.1  -7.1          +1.4      0          0     188 hold buffers, rerouted
engine B0, final GRT    GRT        -19.7 / -28.5 -112.4        +9.0      0          --    clock slew 37.4 ps SS
engine B0, flavor       route      +8.5 / +7.3   0             -16.6     0          0     2,350 swaps, extracted
engine run 7, sign-off  --only     -6.4          -7.1          met       0          --    3 SE pins at 465 ps
engine run 8, rerouted  route      -2.9 / +19.3  -2.9          +4.6      0          0     215 hold, 1 slew buffer
engine run 8, final     sign-off   +16.0 / +19.3 0             +4.6      0          0     SIGNOFF PASS, whole run
engine B0, rerouted     route      -1.3 / +0.6   -1.3          +2.5      0          0     420 hold, 2 slew buffers
engine B0, final        sign-off   +15.0 / +22.0 0             +2.5      0          0     1 slew pin at 389 ps
engine B0 run 2, route  route      +2.4 / +6.4   0             +2.3      0          0     1 split repeater
engine B0 run 2, final  sign-off   +16.5 / +20.1 0             +2.3      0          0     SIGNOFF PASS, whole run
tile release, final     sign-off   +16.1 / met   0             +8.5      0          0     SIGNOFF PASS, --release
tile B0 release, final  sign-off   +13.0 / met   0             +1.5      0          0     SIGNOFF PASS, --release
engine release, final   sign-off   +15.3 / met   0             +3.0      0          0     SIGNOFF PASS, --release
tile release 3          sign-off   +15.8 / met   0             +8.6      0          0     SIGNOFF PASS, --release
tile B0 release 3       sign-off   +15.4 / met   0             +7.4      0          0     SIGNOFF PASS, --release
engine release 3        route      +17.3 / +16.5 0             +4.1      0          0     217 hold buffers, flow
engine release 3, final sign-off   +16.3 / met   0             +4.1      0          0     SIGNOFF PASS, --release
engine B0 release 3     route      +16.8 / +17.0 0             +4.4      0          0     551 hold buffers, flow
tile B0 release 4, 1st  route      +16.4 / -19.7 0             +8.7      0          0     noc_rst_n feedthrough, flow
engine release 4        placement  +0.3 / -5.0   0             --        --         --    edge_tready[7] port
tile B0 release 4       route      +11.5 / +47.0 0             +8.7      0          0     noc hold +0.2 ps, flow
engine B0 release 4     CTS        +13.1 / -5.7  0             +6.3      --         --    spread 39.5 / 43.9 ps
engine B0 release 4     GRT        -56.2 / -222  -4,104.9      -18.5     0          --    before repair rounds
engine B0 release 4     GRT        -8.5 / -54.9  -119.1        +2.5      0          --    after repair round 1
engine B0 release 4     GRT        -19.7 / -24.2 -49.3         +0.2      0          --    after repair round 2
engine B0 release 4     GRT        -17.9 / -35.9 -46.3         +4.6      0          --    final GRT, reset paths timed
engine B0 release 4b    CTS        +7.7 / +13.0  0             +6.3      --         --    spread 40.4 / 32.1 ps
engine B0 release 4b    GRT        -47.5 / -144  -3,622.8      +4.6      0          --    before repair rounds
engine B0 release 4b    GRT        -14.2 / -34.3 -79.9         -3.4      0          --    after repair round 1
engine B0 release 4b    GRT        +1.0 / -28.8  0             +3.9      0          --    after repair round 2
engine B0 release 4b    GRT        -6.9 / -19.1  -33.6         +8.5      0          --    final GRT
engine B0 release 4b    route      +15.3 / +15.1 0             -1.9      0          0     flavor ECO, extracted
engine B0 release 4b    route      +17.9 / +17.5 0             +3.1      0          0     47 buffers, 29 swaps, flow
engine B0 release 4b    --only     +16.9 / met   0             +3.1      0          --    six timing checks pass
tile release 4          GRT        -50.2 / -33.2 -502.9        +4.1      0          --    after repair round 1
tile release 4          GRT        -112.3 / +4.1 -322.9        +7.4      0          --    after repair round 2
tile release 4          GRT        -4.3 / +9.3   -17.6         +9.5      0          --    after repair round 3
tile release 4          GRT        -39.2 / +7.7  -975.0        +9.7      0          --    final GRT, rounds repeated
tile release 4          route      -27.0 / +22.9 -407.0        +2.2      0          0     extracted, before the ECO
tile release 4          route      +23.0 / +22.9 0             +7.9      0          0     flavor ECO, no buffer, flow
tile release 4          sign-off   +22.9 / met   0             +8.3      0          0     SIGNOFF PASS, --record
tile B0 release 4       sign-off   +11.4 / met   0             +0.2      0          0     SIGNOFF PASS, --record
tile release 4          sign-off   +22.9 / met   0             +8.3      0          0     SIGNOFF PASS, --release
tile B0 release 4       sign-off   +11.4 / met   0             +0.2      0          0     SIGNOFF PASS, --release
engine release 4        CTS        +9.9 / -12.0  0             +6.6      --         --    spread 33.5 / 69.3 ps
engine release 4        GRT        -14.9 / -33.1 -500.1        +8.5      0          --    after repair round 1
engine release 4        GRT        -9.8 / -1.0   -223.4        -7.8      0          --    after repair round 2
engine release 4        GRT        -6.4 / -13.1  -82.7         +4.3      0          --    final GRT
engine release 4        route      -35.0 / -31.9 -983.5        -6.3      0          0     extracted, before the ECO
engine release 4        route      +16.4 / +16.4 0             +4.6      0          0     24 buffers, 1,608 swaps, flow
engine B0 release 4b    --only     +16.9 / met   0             +3.1      0          --    figures, --record
engine release 4        sign-off   +16.4 / met   0             +4.6      0          0     SIGNOFF PASS, --record
engine B0 release 4b    sign-off   +16.9 / met   0             +3.1      0          0     SIGNOFF PASS, whole run
engine release 4b       CTS        +9.9 / -12.0  0             +6.6      --         --    A0 engine's tree
======================= ========== ============= ============= ========= ========== ===== ============================

Tile run 6's rows and its B0 twin's come from the flow of commits
``6b3ea88`` (tree and global route) and ``d63f507`` (ECO); the B0 ECO row's
setup is sign-off's (``--only`` the layout, timing and logic checks), its
hold the flow's own at FF after the flavor ECO. Engine run 3's tree row
comes from commit ``10b7e0b``, tile run 7's from commit ``e4e6461``
(its ECO row's setup and hold are sign-off's). Tile run 8 and engine
run 4 come from the flow of the commit that adds the repeater limit and
the blind-output buffers; tile run 8's ECO row is sign-off's setup and
hold (``--only`` the layout, timing and logic checks), which failed
only clocks (port skew 72.0 ps) and a pending row left over for its
fixed slew. Engine run 4's route row: the router's marker count when
its pass limit (then 4) stopped it, one M2 short. Tile runs 9 and 10
come from the flow of commits ``89b04cd`` and ``dfdaded``; their ECO rows
are sign-off's setup, TNS and hold (``--only slack,clocks,electrical``).
Engine run 5's ECO row is the flow's own extraction when the routed
tile's views were read, engine run 6's rows the flow's own figures
(commit ``5020ee7``, tree and routing on tile run 9's routed views, ECO
on tile run 10's). Tile runs 13 and 14 and B0 run 8 come from the flow
of commits ``4fc367e`` to ``a82d822``; tile run 14's ECO row is sign-off's
(``--only slack,clocks,electrical``) on its flavor ECO's database, whose
buffer ECO was stopped, and B0 run 8's is its whole sign-off run. Tile
run 15 and B0 run 9 come from the flow of commit ``5dfec7a`` (tree and
routing from commit ``df568e4``); their ECO rows give sign-off's setup and
hold (``core_clk``) from the whole run and the flow's ``noc_clk`` setup. Engine run 7
and the B0 engine's tree come from the flow of commit ``5dfec7a`` on tile
run 15's and B0 run 9's routed views. Engine run 7's sign-off row is
``--only timing,layout,lvs`` (stopped before clocks and IR), setup
``core_clk``'s. Engine run 8 and the B0 engine's final ECO come from the
flow of commit ``c131c22`` (buffer ECO with the slow-net split, then the
flavor ECO on the new routes); their final rows give the flow's setup and
hold at FF, with engine run 8's verdict from its whole sign-off run and
the B0 engine's slew miss from its own. B0 engine run 2 comes from the
flow of commit ``3b3a9eb`` (the split's repeaters along its way round the
tiles, and clock flavor swaps for port skew in the reroute ECO), its
final row with the flow's setup and hold and the verdict of its whole
sign-off run in ``make signoff``. The release rows come from the
release run of ``make -j3 signoff SIGNOFF_FLAGS=--release`` from an empty
build folder at commit ``70236bf``, the *release 3* rows from the one at
commit ``2050a50``, the *release 4* rows from the one on the RTL of
commit ``97a174c`` (its first B0 tile on the tile constraints before
commit ``8463913``, the others after it, and its engines before commit
``724659e`` with the ``noc_rst_n`` feedthroughs timed, and *4b* rows for
engines built again on that commit; *Sign-off runs*), with sign-off's setup
(``core_clk``) and hold at FF, or the flow's own final setup and hold
at FF where they say *flow*. §
Router markers when the run was stopped
or recorded, all at the edge buffer's pin face.

Rows of tile run 4 and engine run 2 come from the flow of commits
``f60003e`` (tile) and ``f0146c2`` (engine). Tile run 5's rows come from the flow of
commit ``dd765f0`` (its sign-off row on a copy without the buffer ECO,
*Tile clock tree and routing runs*), engine run 3's from commit
``123aee7``'s synthesis and placement, and the grid trial from commit
``23fedb2`` on run 2's placement. Their hold figures are the
worse clock's: tile run 4 misses on core_clk, the engine on noc_clk
(core_clk -15.3 ps after its ECO). The engine's DRC column is the router's
marker count.

† Engine sign-off: 690 M6.W.2 and 8 M4.S.2 markers on the 370 sampled
windows; its setup figure is the worse clock's. The flat row is
``make flat-timing`` on both levels' sign-off exports (*Flat timing of
the engine*), setup at SS and hold at FF, worse clock each.

‡ ``signoff --only grid,routing,drc,lvs`` on the grid ECO's layout
(*Grid ECO* in the engine's routing record): the 8 M4.S.2 markers lie
inside the tiles.

\* DRC of the tile's GDS in sign-off: no marker in a rule that a stock
block passes (36 of 144 windows). The engine's CTS row is on placement
parasitics; its hold figure is noc_clk's, core_clk holds at +8.9 ps.

The last tile row was repeated from a clean clone at commit ``3fef347``
(``make early-tile early-engine check-floorplan-tile``) with the same
figures. Records: *Synthesis of both levels*, *Floorplan and placement
runs*, *Sustained rate of the workload run*, *Tile clock tree and routing
runs*, *Engine floorplan, clock tree and routing runs*, *Sign-off runs*.
