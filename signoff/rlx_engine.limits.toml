# rlx_engine: the specification's limits for the engine top, which places
# eight rlx_tile blocks. Both layout revisions (A0 and B0) include this file.
kind = "block"
kit = "asap7"
cells = 32000                     # twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 2                   # static drop on each rail, the engine grid's share of 3%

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

# Edge lanes, noc_clk
[[timing.port]]
name = "edge_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]           # edge_tready takes the lane's budget
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Request and result stream, core_clk
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.5]             # req_tready takes the stream's budget
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Status, core_clk
[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Reset and scan control in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"                  # signals on M1 to M7
top_supply_layer = "M9"           # grid on M8 and M9

# Sustained rate: one relaxation per tile per cycle on uniform traffic
[[goal]]
figure = "bench_relax_per_kcycle"
min = 8000
