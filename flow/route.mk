# Clock tree, routing, ECO and final views of both levels, included by the Makefile

.PHONY: cts-tile route-tile eco-tile final-tile views-tile cts-engine route-engine eco-engine final-engine route-images

# Stages after placement are pinned at six threads, whatever placement
# uses; the routing of both levels at more, since it is the longest step.
# The two tile revisions route side by side on 15 cores, seven threads each.
ROUTE_THREADS := 6
ROUTE_THREADS_rlx_tile := 7
ROUTE_THREADS_rlx_engine := 12

# The engine's clock tree balances its registers to the insertion that the
# routed tile's views state. The views of the tile's tree stage put its
# clock 40 to 69 ps earlier than the routed tile's at SS, and engine run 5,
# built on them, read setup -75.4 ps and hold -38.9 ps at FF once the
# routed views came in. Its final stage also merges the tile's GDS.
TILE_VIEWS := $(TILE_DIR)/views
TILE_VIEW_FILES := $(foreach view,slow typ fast,$(TILE_VIEWS)/rlx_tile_$(view).lib)
EARLY_INPUTS_rlx_engine := $(TILE_VIEW_FILES) $(TILE_ABSTRACT)/rlx_tile.lef
LATE_INPUTS_rlx_engine := $(TILE_VIEW_FILES) $(TILE_ABSTRACT)/rlx_tile.lef
FINISH_INPUTS_rlx_engine := $(TILE_DIR)/final.gds
EARLY_ENV_rlx_engine := RLX_TILE_TIMING=$(TILE_VIEWS)
# Rail stacks under the router's supply markers are removed after the
# engine's timing ECO; the tile has no such step
GRID_ECO_rlx_engine := flow/rlx_engine/grid_eco.tcl
# A flavor ECO on the buffer ECO's new routes: engine run 7's reroute cost
# 18.7 ps of setup against the first flavor ECO's estimate. The signed-off
# tile runs were finished without it, and stay so until their ECO stage is
# run again.
REROUTE_ECO_rlx_engine := flow/reroute_eco.tcl
REROUTE_ECO_INPUTS_rlx_engine := flow/reroute_eco.tcl flow/flavor.tcl
LATE_ENV_rlx_engine := RLX_TILE_TIMING=$(TILE_VIEWS)

# Stages after placement for one level: $(1) is the level, $(2) its short name
define route_stages
$(1)_ROUTE_ENV = SIGNOFF_MODE=func RLX_THREADS=$(ROUTE_THREADS) RLX_LEVEL=$(1) \
	RLX_NETLIST=build/$(1)/results/asap7/$(1)/base/1_2_yosys.v RLX_SDC=constraints/$(1).sdc
$(1)_ROUTE_COMMON = $$(PNR_COMMON) flow/corners.tcl flow/$(1)/settings.tcl constraints/$(1).sdc

# Clock trees and repair
build/$(1)/cts.sha: $$(SRAM_LIBS) $$(EARLY_INPUTS_$(1)) FORCE
	$$(call stamp,$$($(1)_ROUTE_COMMON) $$(EARLY_INPUTS_$(1)) flow/cts.tcl)

build/$(1)/4_cts.odb: build/$(1)/3_place.odb build/$(1)/cts.sha
	$$($(1)_ROUTE_ENV) $$(EARLY_ENV_$(1)) $$(OPENROAD_RUN) flow/cts.tcl > build/$(1)/logs/pnr_4_cts.log 2>&1 || { tail -20 build/$(1)/logs/pnr_4_cts.log; exit 1; }

cts-$(2): build/$(1)/4_cts.odb

# Global and detailed routing
build/$(1)/route.sha: $$(SRAM_LIBS) $$(EARLY_INPUTS_$(1)) FORCE
	$$(call stamp,$$($(1)_ROUTE_COMMON) $$(EARLY_INPUTS_$(1)) flow/route.tcl)

build/$(1)/5_route.odb: build/$(1)/4_cts.odb build/$(1)/route.sha
	$$($(1)_ROUTE_ENV) $$(EARLY_ENV_$(1)) RLX_THREADS=$$(ROUTE_THREADS_$(1)) $$(OPENROAD_RUN) flow/route.tcl > build/$(1)/logs/pnr_5_route.log 2>&1 || { tail -20 build/$(1)/logs/pnr_5_route.log; exit 1; }
	$$(PYTHON_EXE) scripts/layout_image.py build/$(1)/5_route.def build/$(1)/reports/5_route.png $$(IMAGE_LEFS) $$(IMAGE_LEFS_$(1))

route-$(2): build/$(1)/5_route.odb

# Timing and buffer ECOs on the routed database
build/$(1)/eco.sha: $$(SRAM_LIBS) $$(LATE_INPUTS_$(1)) FORCE
	$$(call stamp,$$($(1)_ROUTE_COMMON) $$(LATE_INPUTS_$(1)) flow/eco.tcl flow/buffer_eco.tcl flow/slew_split.tcl $$(REROUTE_ECO_INPUTS_$(1)) $$(GRID_ECO_$(1)))

build/$(1)/6_eco.odb: build/$(1)/5_route.odb build/$(1)/eco.sha
	$$($(1)_ROUTE_ENV) $$(LATE_ENV_$(1)) RLX_ECO_STEP=extract $$(OPENROAD_RUN) flow/eco.tcl > build/$(1)/logs/pnr_6_eco_extract.log 2>&1 || { tail -20 build/$(1)/logs/pnr_6_eco_extract.log; exit 1; }
	$$($(1)_ROUTE_ENV) $$(LATE_ENV_$(1)) $$(OPENROAD_RUN) flow/eco.tcl > build/$(1)/logs/pnr_6_eco.log 2>&1 || { tail -20 build/$(1)/logs/pnr_6_eco.log; exit 1; }
	$$($(1)_ROUTE_ENV) $$(LATE_ENV_$(1)) $$(OPENROAD_RUN) flow/buffer_eco.tcl > build/$(1)/logs/pnr_6_eco_buffer.log 2>&1 || { tail -20 build/$(1)/logs/pnr_6_eco_buffer.log; exit 1; }
	grep '^buffer_eco' build/$(1)/logs/pnr_6_eco_buffer.log
	$$(if $$(REROUTE_ECO_$(1)),$$($(1)_ROUTE_ENV) $$(LATE_ENV_$(1)) $$(OPENROAD_RUN) $$(REROUTE_ECO_$(1)) > build/$(1)/logs/pnr_6_eco_reroute.log 2>&1 || { tail -20 build/$(1)/logs/pnr_6_eco_reroute.log; exit 1; })
	$$(if $$(REROUTE_ECO_$(1)),grep '^reroute_eco' build/$(1)/logs/pnr_6_eco_reroute.log)
	$$(if $$(GRID_ECO_$(1)),$$($(1)_ROUTE_ENV) $$(OPENROAD_RUN) $$(GRID_ECO_$(1)) > build/$(1)/logs/pnr_6_eco_grid.log 2>&1 || { tail -20 build/$(1)/logs/pnr_6_eco_grid.log; exit 1; })
	$$(if $$(GRID_ECO_$(1)),grep '^grid_eco' build/$(1)/logs/pnr_6_eco_grid.log)

eco-$(2): build/$(1)/6_eco.odb

# Fill, final database, netlist, GDS and parasitics
build/$(1)/finish.sha: $$(SRAM_LIBS) $$(LATE_INPUTS_$(1)) $$(FINISH_INPUTS_$(1)) FORCE
	$$(call stamp,$$($(1)_ROUTE_COMMON) $$(LATE_INPUTS_$(1)) flow/finish.tcl scripts/gds_dates.py $$(FINISH_INPUTS_$(1)))

build/$(1)/final.odb build/$(1)/final.gds build/$(1)/final.spef &: build/$(1)/6_eco.odb build/$(1)/finish.sha
	$$($(1)_ROUTE_ENV) $$(LATE_ENV_$(1)) $$(OPENROAD_RUN) flow/finish.tcl > build/$(1)/logs/pnr_7_finish.log 2>&1 || { tail -20 build/$(1)/logs/pnr_7_finish.log; exit 1; }

final-$(2): build/$(1)/final.gds
endef

IMAGE_LEFS_rlx_engine = --lef $(TILE_ABSTRACT)/rlx_tile.lef
$(eval $(call route_stages,rlx_tile,tile))
$(eval $(call route_stages,rlx_engine,engine))

# Timing views of the routed tile, one corner a session
$(TILE_DIR)/views.sha: $(SRAM_LIBS) FORCE
	$(call stamp,$(PNR_COMMON) flow/abstract.tcl flow/rlx_tile/settings.tcl constraints/rlx_tile.sdc)

$(TILE_VIEWS)/rlx_tile_%.lib: $(TILE_DIR)/final.odb $(TILE_DIR)/final.spef $(TILE_DIR)/views.sha
	$(TILE_ENV) RLX_ABSTRACT_FROM=final RLX_CORNER=$(CORNER_$*) $(OPENROAD_RUN) flow/abstract.tcl > $(TILE_DIR)/logs/pnr_8_views_$*.log 2>&1 || { tail -20 $(TILE_DIR)/logs/pnr_8_views_$*.log; exit 1; }

CORNER_slow := SS
CORNER_typ := TT
CORNER_fast := FF
views-tile: $(TILE_VIEW_FILES)

# Routed pictures for the run record, before fill so that cells stay apart
route-images: $(TILE_DIR)/5_route.odb $(ENGINE_DIR)/5_route.odb
	mkdir -p runs/images
	cp $(TILE_DIR)/reports/5_route.png runs/images/rlx_tile_routed.png
	cp $(ENGINE_DIR)/reports/5_route.png runs/images/rlx_engine_routed.png
