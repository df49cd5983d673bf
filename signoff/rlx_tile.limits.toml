# rlx_tile: the specification's limits for one relaxation tile.
# Both layout revisions (A0 and B0) include this file. Port budgets of the
# tile are derived in the specification and kept in the tile's own
# configuration.
kind = "block"
kit = "asap7"
cells = 46000                     # twice the planned 23,000 cells

[limits]
ir_drop_pct = 1                   # static drop on each rail, the tile's share of 3%

[timing]
max_delay_ns = 1.0                # crossings and asynchronous inputs: one noc_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111                 # 900 MHz
uncertainty_ns = [0.008, 0.030]   # hold, setup

[[timing.clock]]
name = "noc_clk"
modes = ["func"]
period_ns = 1.0                   # 1.0 GHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"                  # routed on M1 to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x34 = 1.2    # 1.2 mW per SRAM macro
macro_mw.fakeram7_128x64 = 1.2
macro_mw.fakeregfile_32x46 = 1.2
macro_mw.fakeregfile_128x64 = 1.2

# Outline of A0 at the specification's 51% utilization and 1.8:1
# (152.226 x 84.780 um); B0, 5% narrower, lies below it
[[goal]]
figure = "die_area_um2"
max = 12906
