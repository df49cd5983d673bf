Sustained rate of the workload run
==================================

The engine testbench's workload run (``make bench``, ``+test=workload``:
DELTA 256, adjacency lists of 4 to 20 edges, destinations uniform over all
8,192 vertices, every fetch answered at once) first measured 5,188.2
relaxations per 1,000 core cycles over its 8,192-cycle steady window, against
the specification's 8,000. The lanes moved in 58% of the cycles and were held
by ``edge_tready`` in 41%, so the tiles were pushing back from the update
side.

We counted, in a copy of the bench with probes on every core cycle, where the
cycles went::

    relax output blocked (upd_out_ready low)     35.1 %
    crossbar sends a cycle / lost to bank ready  5.19 / 3.96
    bank upd_in_ready low                        31.5 %  (all from the table reserve)
    sweep-row lookups per bank-cycle             0.49
    read while a write-back waits                55 %

The window bound moves about every 270 cycles, so each bank sweeps 58% of
the time. Sweep rows took every free slot of the single-port bank, and each
one reads the SRAM. A write-back retires only in a cycle with no read, so
dirty entries piled up, the table's reserve dropped ``upd_in_ready``, the
crossbar sent into banks that were not ready, and its buffers filled. The
crossbar, the fetch list and the frontier were not the limit.

The fix is in ``rlx_bank``: a sweep row gives up its slot while a write-back
waits, except for a single dirty entry that can retire in the same cycle,
and after seven slots given up it goes anyway, so a sweep always progresses.
PENDING_DEPTH stays 8.

========================================= ============ ============
figure (workload, seed 1)                 before       after
========================================= ============ ============
relax_per_kcycle                          5,188.2      8,019.7
lanes moving / held by edge_tready        58.4 / 40.9% 90.2 / 9.8%
crossbar sends a cycle                    5.19         8.00
bank ready low                            31.5%        0.3%
table holding 4 to 7 entries              52%          1.1%
========================================= ============ ============

Every bench run passed before and after. Other graph seeds of the workload
give 8,016.5, 7,949.0 and 8,045.3. Seed 3 falls short because tiles briefly
run out of work at window steps, not because of back-pressure, so the figure
depends on the graph. This stays listed as a weakness. Narrow windows with
large weights are slow (DELTA 1, weights up to 1,000: about one fetch per
200 cycles), because every step of the bound costs a 256-row sweep.
