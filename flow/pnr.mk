# Floorplan, power grid, scan and placement of both levels, included by the Makefile

.PHONY: floorplan-tile place-tile abstract-tile floorplan-engine place-engine check-floorplan-tile check-floorplan-engine place-images

PNR_THREADS ?= 4
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -exit
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS := --lef $(KIT_LEF)/asap7_tech_1x_201209.lef --lef '$(KIT_LEF)/asap7sc7p5t_28_*_1x_220121a.lef' \
	$(foreach sram,$(SRAMS),--lef $(KIT_LEF)/$(sram).lef)

# Placement is timed in the functional mode. The flow mode times scan_en
# into every SE pin at the functional period, which scan never needs: its
# 5,000-pin tree alone fails it by 900 ps, and repair then works on nothing else.
PNR_ENV = SIGNOFF_MODE=func RLX_THREADS=$(PNR_THREADS)
TILE_ENV = $(PNR_ENV) RLX_LEVEL=rlx_tile RLX_NETLIST=$(TILE_RESULTS)/1_2_yosys.v RLX_SDC=constraints/rlx_tile.sdc
ENGINE_ENV = $(PNR_ENV) RLX_LEVEL=rlx_engine RLX_NETLIST=$(ENGINE_RESULTS)/1_2_yosys.v RLX_SDC=constraints/rlx_engine.sdc

PNR_COMMON := flow/setup.tcl $(SRAM_LIBS)
TILE_DIR := build/rlx_tile
ENGINE_DIR := build/rlx_engine

# Tile floorplan and grid
# The synthesis stamp is a prerequisite, so that a first build hashes it
# after synthesis has written it, not before (a missing file drops its line)
$(TILE_DIR)/floorplan.sha: $(SRAM_LIBS) $(TILE_DIR)/synth.out.sha FORCE
	$(call stamp,$(PNR_COMMON) flow/floorplan.tcl flow/scan.tcl flow/rlx_tile/settings.tcl flow/rlx_tile/floorplan.tcl $(TILE_DIR)/synth.out.sha)

$(TILE_DIR)/1_floorplan.odb: $(TILE_DIR)/floorplan.sha $(TILE_DIR)/synth.out.sha
	@mkdir -p $(TILE_DIR)/logs
	$(TILE_ENV) $(OPENROAD_RUN) flow/floorplan.tcl > $(TILE_DIR)/logs/pnr_1_floorplan.log 2>&1 || { tail -20 $(TILE_DIR)/logs/pnr_1_floorplan.log; exit 1; }

$(TILE_DIR)/pdn.sha: $(SRAM_LIBS) FORCE
	$(call stamp,$(PNR_COMMON) flow/pdn.tcl flow/rlx_tile/settings.tcl flow/rlx_tile/pdn.tcl)

$(TILE_DIR)/2_pdn.odb: $(TILE_DIR)/1_floorplan.odb $(TILE_DIR)/pdn.sha
	$(TILE_ENV) $(OPENROAD_RUN) flow/pdn.tcl > $(TILE_DIR)/logs/pnr_2_pdn.log 2>&1 || { tail -20 $(TILE_DIR)/logs/pnr_2_pdn.log; exit 1; }

floorplan-tile: $(TILE_DIR)/2_pdn.odb

# Tile placement, scan chains and the placed report
$(TILE_DIR)/place.sha: $(SRAM_LIBS) FORCE
	$(call stamp,$(PNR_COMMON) flow/place.tcl flow/scan.tcl flow/report_placed.tcl flow/rlx_tile/settings.tcl constraints/rlx_tile.sdc)

$(TILE_DIR)/3_place.odb: $(TILE_DIR)/2_pdn.odb $(TILE_DIR)/place.sha
	$(TILE_ENV) $(OPENROAD_RUN) flow/place.tcl > $(TILE_DIR)/logs/pnr_3_place.log 2>&1 || { tail -20 $(TILE_DIR)/logs/pnr_3_place.log; exit 1; }
	$(PYTHON_EXE) scripts/layout_image.py $(TILE_DIR)/3_place.def $(TILE_DIR)/reports/3_place.png $(IMAGE_LEFS)

place-tile: $(TILE_DIR)/3_place.odb

# Tile abstract: the LEF, and one timing view a corner, each in its own session
TILE_ABSTRACT := $(TILE_DIR)/abstract

$(TILE_DIR)/abstract.sha: $(SRAM_LIBS) FORCE
	$(call stamp,$(PNR_COMMON) flow/abstract.tcl flow/rlx_tile/settings.tcl constraints/rlx_tile.sdc)

$(TILE_ABSTRACT)/rlx_tile.lef $(TILE_ABSTRACT)/rlx_tile_slow.lib &: $(TILE_DIR)/3_place.odb $(TILE_DIR)/abstract.sha
	$(TILE_ENV) RLX_CORNER=SS $(OPENROAD_RUN) flow/abstract.tcl > $(TILE_DIR)/logs/pnr_4_abstract_slow.log 2>&1 || { tail -20 $(TILE_DIR)/logs/pnr_4_abstract_slow.log; exit 1; }

$(TILE_ABSTRACT)/rlx_tile_fast.lib: $(TILE_DIR)/3_place.odb $(TILE_DIR)/abstract.sha
	$(TILE_ENV) RLX_CORNER=FF $(OPENROAD_RUN) flow/abstract.tcl > $(TILE_DIR)/logs/pnr_4_abstract_fast.log 2>&1 || { tail -20 $(TILE_DIR)/logs/pnr_4_abstract_fast.log; exit 1; }

$(TILE_ABSTRACT)/rlx_tile_typ.lib: $(TILE_DIR)/3_place.odb $(TILE_DIR)/abstract.sha
	$(TILE_ENV) RLX_CORNER=TT $(OPENROAD_RUN) flow/abstract.tcl > $(TILE_DIR)/logs/pnr_4_abstract_typ.log 2>&1 || { tail -20 $(TILE_DIR)/logs/pnr_4_abstract_typ.log; exit 1; }

abstract-tile: $(TILE_ABSTRACT)/rlx_tile.lef $(TILE_ABSTRACT)/rlx_tile_slow.lib $(TILE_ABSTRACT)/rlx_tile_typ.lib $(TILE_ABSTRACT)/rlx_tile_fast.lib

# Engine floorplan, grid and placement on the tile's abstract
ENGINE_TILE_INPUTS := $(TILE_ABSTRACT)/rlx_tile.lef $(TILE_ABSTRACT)/rlx_tile_slow.lib $(TILE_ABSTRACT)/rlx_tile_typ.lib $(TILE_ABSTRACT)/rlx_tile_fast.lib

# The tile's views join the stamp by content, so that rewriting them unchanged
# starts nothing again
$(ENGINE_DIR)/floorplan.sha: $(SRAM_LIBS) $(ENGINE_DIR)/synth.out.sha $(ENGINE_TILE_INPUTS) FORCE
	$(call stamp,$(PNR_COMMON) flow/floorplan.tcl flow/scan.tcl flow/rlx_engine/settings.tcl flow/rlx_engine/floorplan.tcl $(ENGINE_DIR)/synth.out.sha $(ENGINE_TILE_INPUTS))

$(ENGINE_DIR)/1_floorplan.odb: $(ENGINE_DIR)/floorplan.sha $(ENGINE_DIR)/synth.out.sha
	@mkdir -p $(ENGINE_DIR)/logs
	$(ENGINE_ENV) $(OPENROAD_RUN) flow/floorplan.tcl > $(ENGINE_DIR)/logs/pnr_1_floorplan.log 2>&1 || { tail -20 $(ENGINE_DIR)/logs/pnr_1_floorplan.log; exit 1; }

$(ENGINE_DIR)/pdn.sha: $(SRAM_LIBS) FORCE
	$(call stamp,$(PNR_COMMON) flow/pdn.tcl flow/rlx_engine/settings.tcl flow/rlx_engine/pdn.tcl)

$(ENGINE_DIR)/2_pdn.odb: $(ENGINE_DIR)/1_floorplan.odb $(ENGINE_DIR)/pdn.sha
	$(ENGINE_ENV) $(OPENROAD_RUN) flow/pdn.tcl > $(ENGINE_DIR)/logs/pnr_2_pdn.log 2>&1 || { tail -20 $(ENGINE_DIR)/logs/pnr_2_pdn.log; exit 1; }

floorplan-engine: $(ENGINE_DIR)/2_pdn.odb

$(ENGINE_DIR)/place.sha: $(SRAM_LIBS) FORCE
	$(call stamp,$(PNR_COMMON) flow/place.tcl flow/scan.tcl flow/report_placed.tcl flow/rlx_engine/settings.tcl constraints/rlx_engine.sdc)

$(ENGINE_DIR)/3_place.odb: $(ENGINE_DIR)/2_pdn.odb $(ENGINE_DIR)/place.sha
	$(ENGINE_ENV) $(OPENROAD_RUN) flow/place.tcl > $(ENGINE_DIR)/logs/pnr_3_place.log 2>&1 || { tail -20 $(ENGINE_DIR)/logs/pnr_3_place.log; exit 1; }
	$(PYTHON_EXE) scripts/layout_image.py $(ENGINE_DIR)/3_place.def $(ENGINE_DIR)/reports/3_place.png $(IMAGE_LEFS) --lef $(TILE_ABSTRACT)/rlx_tile.lef

place-engine: $(ENGINE_DIR)/3_place.odb

# Own check of the placed levels against the floorplan and scan plan
check-floorplan-tile: $(TILE_DIR)/3_place.odb
	$(TILE_ENV) $(OPENROAD_RUN) scripts/check_floorplan.tcl

check-floorplan-engine: $(ENGINE_DIR)/3_place.odb
	$(ENGINE_ENV) $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Placed pictures for the run record, drawn by scripts/layout_image.py
place-images: $(TILE_DIR)/3_place.odb $(ENGINE_DIR)/3_place.odb
	mkdir -p runs/images
	cp $(TILE_DIR)/reports/3_place.png runs/images/rlx_tile_placed.png
	cp $(ENGINE_DIR)/reports/3_place.png runs/images/rlx_engine_placed.png
