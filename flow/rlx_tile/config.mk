# rlx_tile, ORFS settings by stage

export DESIGN_NAME = rlx_tile
export PLATFORM    = asap7

# Sources
export VERILOG_FILES = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/rlx_tile.json"))["files"]))')
export SDC_FILE      = constraints/rlx_tile.sdc

# Macros, with the Liberty copies that carry no internal power
RLX_SRAMS = fakeram7_256x34 fakeram7_128x64 fakeregfile_32x46 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(RLX_SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(RLX_SRAMS),build/lib/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_SCRIPT           = flow/synth.tcl
export SYNTH_BLACKBOXES       = $(RLX_SRAMS)
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

# ABC takes SLVT wherever it is faster, whatever the slack: the first engine
# synthesis came out 25.2% SLVT with 412 ps of slack left. SLVT is left to
# the resizer, which swaps it in by slack.
export RLX_ABC_DONT_USE       = *_ASAP7_75t_SL
export ABC_CLOCK_PERIOD_IN_PS = 1111
export RLX_ABC_DELAY_CONES    = rlx_window c:bound_gate rlx_edge_buffer c:ready_q*
