# Clock tree, routing and final views of the tile, included by the Makefile

.PHONY: cts-tile route-tile final-tile route-images

# Detailed routing is pinned at six threads, whatever the placement stages use
ROUTE_THREADS := 6
TILE_ROUTE_ENV = SIGNOFF_MODE=func RLX_THREADS=$(ROUTE_THREADS) RLX_LEVEL=rlx_tile \
	RLX_NETLIST=$(TILE_RESULTS)/1_2_yosys.v RLX_SDC=constraints/rlx_tile.sdc
ROUTE_COMMON := $(PNR_COMMON) flow/corners.tcl flow/rlx_tile/settings.tcl constraints/rlx_tile.sdc

# Clock trees and repair
$(TILE_DIR)/cts.sha: FORCE
	$(call stamp,$(ROUTE_COMMON) flow/cts.tcl)

$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/3_place.odb $(TILE_DIR)/cts.sha
	$(TILE_ROUTE_ENV) $(OPENROAD_RUN) flow/cts.tcl > $(TILE_DIR)/logs/pnr_4_cts.log 2>&1 || { tail -20 $(TILE_DIR)/logs/pnr_4_cts.log; exit 1; }

cts-tile: $(TILE_DIR)/4_cts.odb

# Global and detailed routing
$(TILE_DIR)/route.sha: FORCE
	$(call stamp,$(ROUTE_COMMON) flow/route.tcl)

$(TILE_DIR)/5_route.odb: $(TILE_DIR)/4_cts.odb $(TILE_DIR)/route.sha
	$(TILE_ROUTE_ENV) $(OPENROAD_RUN) flow/route.tcl > $(TILE_DIR)/logs/pnr_5_route.log 2>&1 || { tail -20 $(TILE_DIR)/logs/pnr_5_route.log; exit 1; }
	$(PYTHON_EXE) scripts/layout_image.py $(TILE_DIR)/5_route.def $(TILE_DIR)/reports/5_route.png $(IMAGE_LEFS)

route-tile: $(TILE_DIR)/5_route.odb

# Fill, final database, netlist and GDS
$(TILE_DIR)/finish.sha: FORCE
	$(call stamp,$(ROUTE_COMMON) flow/finish.tcl)

$(TILE_DIR)/final.odb $(TILE_DIR)/final.gds &: $(TILE_DIR)/5_route.odb $(TILE_DIR)/finish.sha
	$(TILE_ROUTE_ENV) $(OPENROAD_RUN) flow/finish.tcl > $(TILE_DIR)/logs/pnr_6_finish.log 2>&1 || { tail -20 $(TILE_DIR)/logs/pnr_6_finish.log; exit 1; }

final-tile: $(TILE_DIR)/final.gds

# Routed picture for the run record, before fill so that cells stay apart
route-images: $(TILE_DIR)/5_route.odb
	mkdir -p runs/images
	cp $(TILE_DIR)/reports/5_route.png runs/images/rlx_tile_routed.png
