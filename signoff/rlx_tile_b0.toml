# rlx_tile revision B0 sign-off configuration: A0's netlist on a die 5% narrower
include = "signoff/rlx_tile.limits.toml"
design = "designs/rlx_tile.json"
# The mutant proofs of a design this size need more than the default time,
# or a mutant that changes nothing is left a survivor when the machine is busy
patience = 3

# B0 is laid out from A0's netlist, and its layout is compared with A0's
[vars]
b0_build = "build/rlx_tile_b0"
a0_build = "build/rlx_tile"

[files]
synth = "$a0_build/results/asap7/rlx_tile/base/1_2_yosys.v"
odb = "$b0_build/final.odb"
gds = "$b0_build/final.gds"

# RTL, netlist and constraints are A0's. The lock holds the RTL, and the
# modes below read A0's SDC. equiv proves the final netlist equal to A0's
# synthesized one, which is files.synth. [frozen] holds the ports and their
# order along each edge against A0's layout. It cannot hold the logic: scan
# chains are stitched by location, so most registers' scan inputs differ
# from A0's (4,630 on the placed databases). Pin shapes and the outline move
# with the die's east edge.
[frozen]
start = "$a0_build/final.odb"
keep = ["ports", "pin_order"]
reason = "B0 is A0's netlist and pin plan on a die whose east 5% is removed"

# Outline: 95% of A0's 152.226 um width at A0's height. A0's final cell
# area on B0's core gives about 57% utilization.
[[goal]]
figure = "b0_width_share"
value = "die_width_um / 152.226"
min = 0.94
max = 0.95

[[goal]]
figure = "die_height_um"
min = 84.78
max = 84.78

[[goal]]
figure = "utilisation_pct"
min = 50
max = 60

# Port budgets, derived in the specification from the engine's paths (ns at
# core_clk 1.111 and noc_clk 1.0). The first entry that names a port binds.
[[timing.port]]
name = "upd_out_ready"
modes = ["func"]
input_ns = [0.0, 0.556]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.556]
output_ns = [0.0, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_tile_id"
modes = ["func"]
input_ns = [0.0, 0.556]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func"]
output_ns = [0.0, 0.778]
load_ff = 5

[[timing.port]]
name = "window_*"
modes = ["func"]
input_ns = [0.0, 0.667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "min_in_*"
modes = ["func"]
input_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "min_out_*"
modes = ["func"]
output_ns = [0.0, 0.833]
load_ff = 5

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "noc_rst_n"
modes = ["func"]
input_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "edge_tready"
modes = ["func"]
output_ns = [0.0, 0.25]
load_ff = 5

[[timing.port]]
name = "edge_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clocks and any other port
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

# Modes, one SDC; signoff sets SIGNOFF_MODE to the mode's name
[[mode]]
name = "func"
sdc = ["constraints/rlx_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlx_tile.sdc"]

# SRAMs: the kit's views, with Liberty copies that carry no internal power
# (scripts/sram_liberty.py). The kit has one view a macro, so every corner
# reads it.
[[macro]]
name = "fakeram7_256x34"
lib = { slow = "build/lib/fakeram7_256x34.lib", typical = "build/lib/fakeram7_256x34.lib", fast = "build/lib/fakeram7_256x34.lib" }
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_128x64"
lib = { slow = "build/lib/fakeram7_128x64.lib", typical = "build/lib/fakeram7_128x64.lib", fast = "build/lib/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/lib/fakeregfile_32x46.lib", typical = "build/lib/fakeregfile_32x46.lib", fast = "build/lib/fakeregfile_32x46.lib" }
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/lib/fakeregfile_128x64.lib", typical = "build/lib/fakeregfile_128x64.lib", fast = "build/lib/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL declares the ports and ties scan_out low"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["edge_buffer.write_gray", "edge_buffer.read_gray"]
reason = "Gray-coded edge buffer pointers, each into a two-flop synchronizer on the other clock"

# Ports that the interface fixes but the tile does not use
[[allow]]
what = "unread_input"
names = ["edge_tlast"]
reason = "tlast repeats the list-end bit 62 of tdata, which the edge buffer stores"

[[allow]]
what = "unread_input"
names = ["upd_in_data[42]", "upd_in_data[43]", "upd_in_data[44]", "upd_in_data[88]", "upd_in_data[89]", "upd_in_data[90]"]
reason = "the tile bits of an incoming vertex, which the crossbar has already routed by"

[[allow]]
what = "constant_output"
names = ["upd_out_data[45]"]
reason = "the seed flag of a tile's own updates is always low; only the engine seeds a run"

# Power from the bench's sustained run, over its steady window only, so that
# clearing, the drain and the dump do not dilute it
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
