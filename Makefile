# Titawin-RLX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: synth synth-tile synth-engine lint early-tile early-engine ci FORCE

NUM_CORES ?= 4
PYTHON ?= python3

# Stamps hold a hash of a stage's inputs and are rewritten only when it
# changes, so a stage reruns on new content and never on a new date alone.
# Every input must exist: a missing one once dropped its line from a stamp
# written before make had generated it (the SRAM views in an empty build
# folder), and the stage ran again on the next call for no new content.
# A generated input is therefore a prerequisite of its stamp.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new || { rm -f $@.new; echo "stamp $@: an input is missing; a generated input must be a prerequisite of its stamp"; exit 1; }
	@echo $(2) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ORFS, run from the repository root. DONT_USE_CELLS goes on the command line
# because the platform's config overwrites it; DFFHQx4 has no scan twin.
# Synthesis calls do-yosys directly: our script reads the RTL itself, and the
# stock canonicalize step trips on the tile's parameters once the tile is a
# Liberty black box.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ORFS_DONT_USE)"
ORFS_TILE = $(ORFS) DESIGN_CONFIG=flow/rlx_tile/config.mk WORK_HOME=build/rlx_tile
ORFS_ENGINE = $(ORFS) DESIGN_CONFIG=flow/rlx_engine/config.mk WORK_HOME=build/rlx_engine
TILE_RESULTS := build/rlx_tile/results/asap7/rlx_tile/base
ENGINE_RESULTS := build/rlx_engine/results/asap7/rlx_engine/base

design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
TILE_RTL := $(call design_files,rlx_tile)
ENGINE_RTL := $(call design_files,rlx_engine)

# SRAM Liberty copies without internal power
SRAMS := fakeram7_256x34 fakeram7_128x64 fakeregfile_32x46 fakeregfile_128x64
SRAM_KIT_LIBS := $(SRAMS:%=$(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib)
SRAM_LIBS := $(SRAMS:%=build/lib/%.lib)

build/lib/inputs.sha: FORCE
	$(call stamp,scripts/sram_liberty.py $(SRAM_KIT_LIBS))

$(SRAM_LIBS) &: build/lib/inputs.sha
	$(PYTHON) scripts/sram_liberty.py --out-dir build/lib $(SRAM_KIT_LIBS)

# Tile synthesis
TILE_SYNTH_INPUTS := $(TILE_RTL) flow/rlx_tile/config.mk flow/synth.tcl constraints/rlx_tile.sdc $(SRAM_LIBS)

build/rlx_tile/synth.sha: $(SRAM_LIBS) FORCE
	$(call stamp,$(TILE_SYNTH_INPUTS),"$(ORFS_DONT_USE)" "$$(yosys -V)")

$(TILE_RESULTS)/1_2_yosys.v: build/rlx_tile/synth.sha
	rm -f $(TILE_RESULTS)/1_2_yosys.* $(TILE_RESULTS)/1_synth.* $(TILE_RESULTS)/clock_period.txt
	$(ORFS_TILE) do-yosys
	$(ORFS_TILE) do-1_synth

# Downstream stages depend on this stamp, which changes only with the netlist
build/rlx_tile/synth.out.sha: $(TILE_RESULTS)/1_2_yosys.v FORCE
	$(call stamp,$(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_synth.odb)

# Cell count, Vt mix and slack at the slow corner, ideal clocks and no wires
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

build/%/synth_cells.txt: build/%/synth.out.sha
	$(PYTHON) scripts/cell_count.py --label $* build/$*/results/asap7/$*/base/1_2_yosys.v > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	cat $@

SYNTH_TIMING_LIBS_rlx_tile = $(SRAM_LIBS)
SYNTH_TIMING_LIBS_rlx_engine = $(SRAM_LIBS) $(filter %_slow.lib,$(ENGINE_TILE_VIEWS))

build/%/synth_timing.txt: build/%/synth.out.sha $(SRAM_LIBS) constraints/%.sdc
	SYNTH_LIBS="$(SLOW_LIBS) $(SYNTH_TIMING_LIBS_$*)" SYNTH_NETLIST=build/$*/results/asap7/$*/base/1_2_yosys.v SYNTH_TOP=$* SYNTH_SDC=constraints/$*.sdc \
		sta -no_init -exit scripts/synth_timing.tcl > $@.new 2>&1
	mv $@.new $@
	grep -m 3 -e '^worst slack' -e '^tns' $@

synth-tile: build/rlx_tile/synth_cells.txt build/rlx_tile/synth_timing.txt

# Engine synthesis, with the tile as a black box. The database needs the
# tile's abstract; until it exists only the netlist is built.
RLX_TILE_ABSTRACT ?= build/rlx_tile/abstract
ENGINE_TILE_VIEWS := $(wildcard $(RLX_TILE_ABSTRACT)/rlx_tile.lef $(RLX_TILE_ABSTRACT)/rlx_tile_*.lib)
ENGINE_SYNTH_DATABASE := $(if $(ENGINE_TILE_VIEWS),do-1_synth)
# The tile joins synthesis as a black box; its ports come from its RTL,
# which is among the engine's sources. Its views stay out of the stamp:
# counted there, they started synthesis again, and then every engine stage,
# once the tile's abstract first appeared on a new checkout.
ENGINE_SYNTH_INPUTS := $(ENGINE_RTL) flow/rlx_engine/config.mk flow/synth.tcl constraints/rlx_engine.sdc $(SRAM_LIBS)

build/rlx_engine/synth.sha: $(SRAM_LIBS) FORCE
	$(call stamp,$(ENGINE_SYNTH_INPUTS),"$(ORFS_DONT_USE)" "$$(yosys -V)")

# The database step reads the netlist, so it runs after Yosys and not as a
# second goal of the same call, which make -j would start beside it
$(ENGINE_RESULTS)/1_2_yosys.v: build/rlx_engine/synth.sha
	rm -f $(ENGINE_RESULTS)/1_2_yosys.* $(ENGINE_RESULTS)/1_synth.* $(ENGINE_RESULTS)/clock_period.txt
	$(ORFS_ENGINE) do-yosys
	$(if $(ENGINE_SYNTH_DATABASE),$(ORFS_ENGINE) $(ENGINE_SYNTH_DATABASE))

build/rlx_engine/synth.out.sha: $(ENGINE_RESULTS)/1_2_yosys.v FORCE
	$(call stamp,$(ENGINE_RESULTS)/1_2_yosys.v)

synth-engine: build/rlx_engine/synth_cells.txt build/rlx_engine/synth_timing.txt

synth: synth-tile synth-engine

# RTL lint, kit cells and macros from the simulation models
lint:
	@mkdir -p build/lint
	verilator --lint-only -Wall -Wno-fatal --top-module rlx_engine $(ENGINE_RTL) $(wildcard tb/models/*.v) 2>&1 | tee build/lint/verilator.log
	@! grep -q '^%Error' build/lint/verilator.log

# Constraints and taps before routing: the tile on its placed database, the
# engine on its synthesized netlist
early-tile: $(SRAM_LIBS) build/rlx_tile/3_place.odb
	signoff run signoff/rlx_tile.toml --early build/rlx_tile/3_place.odb -j $(NUM_CORES) --out build/signoff/rlx_tile.early

early-engine: $(SRAM_LIBS) build/rlx_engine/synth.out.sha $(foreach view,lef _slow.lib _typ.lib _fast.lib,$(RLX_TILE_ABSTRACT)/rlx_tile$(if $(filter lef,$(view)),.lef,$(view)))
	signoff run signoff/rlx_engine.toml --early $(ENGINE_RESULTS)/1_2_yosys.v -j $(NUM_CORES) --out build/signoff/rlx_engine.early \
		-D tile_views=$(RLX_TILE_ABSTRACT) -D tile_typical=$(RLX_TILE_ABSTRACT)/rlx_tile_typ.lib

# CI: sources, bench, coverage and mutants of both levels, the tile through placement
# with its floorplan check, and the constraints of both levels
.PHONY: ci-function
SIGNOFF_CORES ?= 8
ci-function: $(SRAM_LIBS)
	signoff run signoff/rlx_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/rlx_tile.ci
	signoff run signoff/rlx_engine.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/rlx_engine.ci

ci: ci-function early-tile early-engine check-floorplan-tile

# Testbench, protocol models, floorplan and placement
include mk/bench.mk
include mk/model.mk
include flow/pnr.mk
include flow/route.mk
include mk/checks.mk
include mk/flat_timing.mk
include mk/own_checks.mk
include mk/b0.mk
include mk/handoff.mk

# Whole sign-off: both levels of both revisions built to GDS, the command
# on each configuration, then the own checks of each revision. A tile's run
# comes before its engine's, whose levels check reads it. The revisions
# are independent after synthesis, so with make -j3 their chains run side
# by side, and a tile's run beside the builds that follow it. The engines'
# runs come after both engines' builds (B0's waits for A0's final stage),
# so an engine's run meets at most one engine build. More jobs than three
# can run out of memory (a tile's detailed route takes 12 GB, an engine's
# routing or ECO 15 GB, an engine's sign-off run over 20 GB).
# Every step runs and leaves its exit status in build/signoff/STEP.status;
# the target fails if any of them failed. SIGNOFF_FLAGS=--release runs
# each configuration at the release bars.
SIGNOFF_FLAGS ?=
# make -n runs the lines that call make, so a dry run writes its statuses
# to /dev/null, never as a step's result
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
signoff_status = $(if $(DRY_RUN),/dev/null,build/signoff/$(1).status)
SIGNOFF_CONFIGS := rlx_tile rlx_engine rlx_tile_b0 rlx_engine_b0
SIGNOFF_STEPS := $(SIGNOFF_CONFIGS) checks_a0 checks_b0 compare_pins
.PHONY: signoff power-sources $(SIGNOFF_CONFIGS:%=signoff-%) signoff-checks-a0 signoff-checks-b0

signoff-rlx_tile: final-tile views-tile
signoff-rlx_engine: signoff-rlx_tile final-engine power-sources
# A B0 configuration's [frozen] table starts from the A0 level's final
# database, so its run waits for that level's final stage too.
signoff-rlx_tile_b0: final-tile-b0 views-tile-b0 final-tile
signoff-rlx_engine_b0: signoff-rlx_tile_b0 final-engine-b0 power-sources-b0 final-engine
# The engines' runs take turns on a lock: side by side, one run's Python
# process grew to 23.5 GB and the kernel ended it (47 GB on this machine).
$(SIGNOFF_CONFIGS:%=signoff-%):
	@mkdir -p build/signoff
	@rm -f build/signoff/$(@:signoff-%=%).status
	$(if $(filter signoff-rlx_engine%,$@),flock build/signoff/engine.lock) signoff run signoff/$(@:signoff-%=%).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/$(@:signoff-%=%); \
	echo $$? > $(call signoff_status,$(@:signoff-%=%))

signoff-checks-a0: signoff-rlx_tile signoff-rlx_engine
	@rm -f build/signoff/checks_a0.status
	status=0; \
	$(MAKE) --no-print-directory own-checks flat-timing xcheck || status=1; \
	$(MAKE) --no-print-directory scan-sim scan-sim-engine $(FINAL_SCANSIM) || status=1; \
	echo $$status > $(call signoff_status,checks_a0)

signoff-checks-b0: signoff-rlx_tile_b0 signoff-rlx_engine_b0
	@rm -f build/signoff/checks_b0.status
	status=0; \
	$(B0_MAKE) own-checks flat-timing $(B0_CHECKS) || status=1; \
	$(MAKE) --no-print-directory scan-sim scan-sim-engine $(FINAL_SCANSIM_B0) || status=1; \
	echo $$status > $(call signoff_status,checks_b0)

signoff: signoff-checks-a0 signoff-checks-b0
	@rm -f build/signoff/compare_pins.status
	$(MAKE) --no-print-directory compare-pins; echo $$? > $(call signoff_status,compare_pins)
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  code=$$(cat build/signoff/$$step.status 2>/dev/null || echo missing); \
	  echo "signoff step $$step: exit $$code"; \
	  [ "$$code" = 0 ] || status=1; \
	done; \
	exit $$status

# Scan shift on the final databases. The engine's run is cut to the longest
# chain and 64 bits: every flop still passes 64 bits, and the full load and
# unload takes 40 minutes.
FINAL_SCANSIM = SCANSIM_DATABASE=build/rlx_tile/final.odb SCANSIM_ENGINE_DATABASE=build/rlx_engine/final.odb \
	SCANSIM_ENGINE_CYCLES=short
FINAL_SCANSIM_B0 = SCANSIM_DATABASE=build/rlx_tile_b0/final.odb SCANSIM_ENGINE_DATABASE=build/rlx_engine_b0/final.odb \
	SCANSIM_ENGINE_CYCLES=short SCANSIM_DIR=build/scansim_b0 SCANSIM_ENGINE_DIR=build/scansim_engine_b0

# The own checks and flat timing on B0's databases and sign-off runs, each
# in folders of their own, in the B0 make (mk/b0.mk), whose flow settings
# are B0's
B0_CHECKS = OWN_DIR=build/owncheck_b0 \
	OWN_TILE_DB=build/rlx_tile_b0/final.odb OWN_TILE_SPEF=build/rlx_tile_b0/final.spef \
	OWN_TILE_LEF=build/rlx_tile_b0/abstract/rlx_tile.lef \
	OWN_ENGINE_DB=build/rlx_engine_b0/final.odb OWN_ENGINE_SPEF=build/rlx_engine_b0/final.spef \
	OWN_TILE_REPORT=build/signoff/rlx_tile_b0/report.json OWN_ENGINE_REPORT=build/signoff/rlx_engine_b0/report.json \
	OWN_TILE_POWER=build/signoff/rlx_tile_b0/power/instances.tsv \
	FLAT_ENGINE_SIGNOFF=build/signoff/rlx_engine_b0 FLAT_TILE_SIGNOFF=build/signoff/rlx_tile_b0 \
	FLAT_TIMING_DIR=build/flat_timing_b0

# The engine's IR feed areas, committed as a sign-off include: the
# generated copy must equal the committed one
POWER_TOML := signoff/rlx_engine.power.toml
power-sources: $(ENGINE_DIR)/2_pdn.odb
	$(ENGINE_ENV) RLX_POWER_TOML=$(ENGINE_DIR)/power.toml $(OPENROAD_RUN) scripts/power_sources.tcl
	cmp $(ENGINE_DIR)/power.toml $(POWER_TOML) || { echo "FAIL $(POWER_TOML) differs from the grid: copy $(ENGINE_DIR)/power.toml over it"; exit 1; }
