# rlx_engine, ORFS settings by stage

export DESIGN_NAME = rlx_engine
export PLATFORM    = asap7

# Sources
export VERILOG_FILES = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/rlx_engine.json"))["files"]))')
export SDC_FILE      = constraints/rlx_engine.sdc

# Hardened tile: its abstract comes from the tile's own run. Until that
# exists the tile is a black box with the ports of its RTL.
RLX_TILE_ABSTRACT ?= build/rlx_tile/abstract
RLX_TILE_VIEWS     = $(wildcard $(RLX_TILE_ABSTRACT)/rlx_tile.lef)
export ADDITIONAL_LEFS = $(RLX_TILE_VIEWS)
export ADDITIONAL_LIBS = $(if $(RLX_TILE_VIEWS),$(RLX_TILE_ABSTRACT)/rlx_tile_slow.lib)

# The tile's SRAMs, whose views the RTL reader needs to elaborate the tile's
# units even with the tile itself a black box
RLX_SRAMS = fakeram7_256x34 fakeram7_128x64 fakeregfile_32x46 fakeregfile_128x64
export ADDITIONAL_LIBS += $(foreach macro,$(RLX_SRAMS),build/lib/$(macro).lib)

# Synthesis
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_SCRIPT           = flow/synth.tcl
export SYNTH_BLACKBOXES       = rlx_tile
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

# ABC takes SLVT wherever it is faster, whatever the slack: the first engine
# synthesis came out 25.2% SLVT with 412 ps of slack left. SLVT is left to
# the resizer, which swaps it in by slack.
export RLX_ABC_DONT_USE       = *_ASAP7_75t_SL
export ABC_CLOCK_PERIOD_IN_PS = 1111
