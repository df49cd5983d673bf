# rlx_engine sign-off configuration
# The IR feed areas are generated from the grid (make power-sources)
include = ["signoff/rlx_engine.limits.toml", "signoff/rlx_engine.power.toml"]
design = "designs/rlx_engine.json"
# The mutant proofs of a design this size need more than the default time,
# or a mutant that changes nothing is left a survivor when the machine is
# busy: at patience 3, with both levels routing beside it, 25 of 30 were
# caught, against 26 in a run beside less load
patience = 5

# The tile's LEF comes from its placed database, its timing views from the
# routed one with extracted parasitics
[vars]
tile_abstract = "build/rlx_tile/abstract"
tile_views = "build/rlx_tile/views"
tile_typical = "build/rlx_tile/views/rlx_tile_typ.lib"
# The engine's build folder, which a trial layout may replace
engine_build = "build/rlx_engine"

[files]
synth = "build/rlx_engine/results/asap7/rlx_engine/base/1_2_yosys.v"
odb = "$engine_build/final.odb"
gds = "$engine_build/final.gds"

# Modes, one SDC; signoff sets SIGNOFF_MODE to the mode's name
[[mode]]
name = "func"
sdc = ["constraints/rlx_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlx_engine.sdc"]

# Scan ports in functional mode: 20% of their chain's clock, as in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Hardened tile, placed eight times. Its power at this level is that of its
# own sign-off run (the default for a hardened block), SRAMs included.
[[macro]]
name = "rlx_tile"
lef = "$tile_abstract/rlx_tile.lef"
gds = "build/rlx_tile/final.gds"
lib = { slow = "$tile_views/rlx_tile_slow.lib", typical = "$tile_typical", fast = "$tile_views/rlx_tile_fast.lib" }

# SRAMs inside the tile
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
reason = "scan flops are swapped in and the engine's own chains stitched after placement; the RTL ties their scan_out bits low"

# Reset and its release. The synchronizers' flops are not scan flops, so
# rst_n reaches their clear pins in shift mode too, and one entry serves
# both modes.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "outside reset pin; it clears the flops of both reset synchronizers asynchronously, and each releases through two flops on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.core_stage2"]
reason = "core_clk reset release into the two-flop reset synchronizer on noc_clk, so noc_clk leaves reset last"

# Bits that the interface fixes at zero
[[allow]]
what = "constant_output"
names = ["req_tdata[45]", "req_tdata[46]", "req_tdata[47]", "req_tdata[48]", "req_tdata[49]", "req_tdata[50]", "req_tdata[51]", "req_tdata[52]", "req_tdata[53]", "req_tdata[54]", "req_tdata[55]", "req_tdata[56]", "req_tdata[57]", "req_tdata[58]", "req_tdata[59]", "req_tdata[60]", "req_tdata[61]", "req_tdata[62]"]
reason = "bits 62:45 of a request or dump beat are zero by the interface (Titawin-RLX interface, Request/result stream)"
