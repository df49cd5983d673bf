# Revision B0: A0's netlists on tiles 5% narrower, and the engine built from them

.PHONY: floorplan-tile-b0 place-tile-b0 abstract-tile-b0 check-floorplan-tile-b0 views-tile-b0
.PHONY: cts-tile-b0 route-tile-b0 eco-tile-b0 final-tile-b0
.PHONY: floorplan-engine-b0 place-engine-b0 check-floorplan-engine-b0 power-sources-b0
.PHONY: cts-engine-b0 route-engine-b0 eco-engine-b0 final-engine-b0
.PHONY: compare-pins compare-pins-fault

# The folders that the settings give B0 when RLX_BUILD is not set
B0_TILE_DIR := build/rlx_tile_b0
B0_ENGINE_DIR := build/rlx_engine_b0

ifeq ($(RLX_REVISION),B0)

# Inside the B0 make: flow/pnr.mk and flow/route.mk read with B0's folders
ifneq ($(TILE_DIR) $(ENGINE_DIR),$(B0_TILE_DIR) $(B0_ENGINE_DIR))
$(error RLX_REVISION=B0 is for the -b0 targets of mk/b0.mk, which also set the build folders)
endif
ifneq ($(filter cts-% route-% eco-% final-%,$(filter-out %-b0,$(MAKECMDGOALS))),)
$(error the stages after placement of B0 are the -b0 targets)
endif

# A0's netlists as they stand; B0 never runs synthesis
$(TILE_DIR)/synth.out.sha: FORCE
	@test -f $(TILE_RESULTS)/1_2_yosys.v || { echo "B0 needs A0's netlist $(TILE_RESULTS)/1_2_yosys.v"; exit 1; }
	$(call stamp,$(TILE_RESULTS)/1_2_yosys.v)

$(ENGINE_DIR)/synth.out.sha: FORCE
	@test -f $(ENGINE_RESULTS)/1_2_yosys.v || { echo "B0 needs A0's netlist $(ENGINE_RESULTS)/1_2_yosys.v"; exit 1; }
	$(call stamp,$(ENGINE_RESULTS)/1_2_yosys.v)

# The floorplan stamps hash the netlist stamps, so these come first
$(TILE_DIR)/floorplan.sha: $(TILE_DIR)/synth.out.sha
$(ENGINE_DIR)/floorplan.sha: $(ENGINE_DIR)/synth.out.sha

# route_stages writes every path as build/LEVEL. Here the B0 folder takes
# that place, except in the netlist's path, and the targets get a -b0 name.
b0_route_stages = $(subst $(3)/results/,build/$(1)/results/,$(subst build/$(1)/,$(3)/,$(call route_stages,$(1),$(2))))
$(eval $(call b0_route_stages,rlx_tile,tile-b0,$(TILE_DIR)))
$(eval $(call b0_route_stages,rlx_engine,engine-b0,$(ENGINE_DIR)))

else

# Each B0 target runs A0's recipe in a second make that reads the flow with
# B0's folders. The flow scripts take RLX_REVISION from its environment.
B0_MAKE = RLX_REVISION=B0 $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	TILE_DIR=$(B0_TILE_DIR) ENGINE_DIR=$(B0_ENGINE_DIR) POWER_TOML=signoff/rlx_engine_b0.power.toml

floorplan-tile-b0 place-tile-b0 abstract-tile-b0 check-floorplan-tile-b0 views-tile-b0 \
floorplan-engine-b0 place-engine-b0 check-floorplan-engine-b0 power-sources-b0:
	+$(B0_MAKE) $(@:-b0=)

cts-tile-b0 route-tile-b0 eco-tile-b0 final-tile-b0 cts-engine-b0 route-engine-b0 eco-engine-b0 final-engine-b0:
	+$(B0_MAKE) $@

# Order for make -j: B0 starts from A0's netlists, and each B0 target runs
# a make of its own, so two of them never build the same B0 files at once.
# The B0 engine starts once the B0 tile and its views are done.
floorplan-tile-b0 place-tile-b0 abstract-tile-b0 check-floorplan-tile-b0 cts-tile-b0 route-tile-b0 eco-tile-b0 \
final-tile-b0: $(TILE_RESULTS)/1_2_yosys.v
views-tile-b0: final-tile-b0
floorplan-engine-b0 place-engine-b0 check-floorplan-engine-b0 cts-engine-b0 route-engine-b0 eco-engine-b0 \
final-engine-b0: $(ENGINE_RESULTS)/1_2_yosys.v final-tile-b0 views-tile-b0
power-sources-b0: final-engine-b0

endif

# Pin record: the B0 tile's north and west pins where A0 has them, and its
# east pins in A0's order. The fault moves one clock pin a track east.
PINS_A0_DEF ?= build/rlx_tile/final.def
PINS_B0_DEF ?= $(B0_TILE_DIR)/final.def
PINS_FAULT_DEF := $(OWN_FAULT_DIR)/rlx_tile_b0_moved_pin.def

compare-pins:
	$(call own_run,$(PYTHON) scripts/compare_pins.py $(PINS_A0_DEF) $(PINS_B0_DEF),$(OWN_DIR)/rlx_tile_b0/pins.log)

compare-pins-fault:
	@mkdir -p $(OWN_FAULT_DIR)
	awk '/^UNITS DISTANCE MICRONS/ { track = 0.048 * $$4 } /^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } \
		pins && $$1 == "-" { pin = $$2 } pins && pin == "core_clk" && ($$2 == "PLACED" || $$2 == "FIXED") { sub(/\( [0-9]+ /, "( " $$4 + track " ") } { print }' \
		$(PINS_B0_DEF) > $(PINS_FAULT_DEF)
	test $$(diff $(PINS_B0_DEF) $(PINS_FAULT_DEF) | grep -c '^<') -eq 1
	$(call own_fault,$(PYTHON) scripts/compare_pins.py $(PINS_A0_DEF) $(PINS_FAULT_DEF),$(OWN_FAULT_DIR)/pins.log,north/core_clk:)
