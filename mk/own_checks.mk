# Own checks of the final layouts and of sign-off's reports, each with a fault run

PYTHON ?= python3
OWN_THREADS ?= 2
OWN_DIR := build/owncheck
OWN_FAULT_DIR := $(OWN_DIR)/fault
OWN_OPENROAD = openroad -no_init -exit -threads $(OWN_THREADS)

OWN_TILE_DB ?= build/rlx_tile/final.odb
OWN_TILE_SPEF ?= build/rlx_tile/final.spef
OWN_TILE_LEF ?= build/rlx_tile/abstract/rlx_tile.lef
OWN_ENGINE_DB ?= build/rlx_engine/final.odb
OWN_ENGINE_SPEF ?= build/rlx_engine/final.spef
OWN_TILE_REPORT ?= build/signoff/rlx_tile/report.json
OWN_ENGINE_REPORT ?= build/signoff/rlx_engine/report.json
OWN_TILE_POWER ?= build/signoff/rlx_tile/power/instances.tsv

# The inputs are read as they stand and never rebuilt from here, so none
# of them is a prerequisite. A missing input fails its check.

# $(1) is the command, $(2) the log; the check must exit 0 and print CHECK PASS
define own_run
	@mkdir -p $(dir $(2))
	@status=0; $(1) > $(2) 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|CHECK) ' $(2) || true; \
	if [ $$status -ne 0 ] || ! grep -q '^CHECK PASS' $(2); then echo "OWN FAIL: exit $$status, see $(2)"; exit 1; fi
endef

# $(1) is the command, $(2) the log, $(3) the FAIL lines that the fault must cause
define own_fault
	@mkdir -p $(dir $(2))
	@status=0; $(1) > $(2) 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|CHECK) ' $(2) || true; \
	for pattern in $(3); do \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL $$pattern" $(2); then echo "OWN FAULT NOT SEEN: FAIL $$pattern, exit $$status, see $(2)"; exit 1; fi; \
	done; \
	echo "FAILS AS EXPECTED $(2)"
endef

# $(1) is the database, $(2) the copy, $(3) the fault (none for fill removal only)
define own_copy
	@mkdir -p $(dir $(2))
	RLX_CHECK_DB=$(1) RLX_CHECK_COPY=$(2) RLX_CHECK_FAULT=$(3) $(OWN_OPENROAD) scripts/own_check_copy.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
	@grep -E '^(removed|fault|wrote) ' $(2).log
endef

.PHONY: own-checks own-checks-fault
.PHONY: own-vt-tile own-vt-engine own-floorplan-tile own-floorplan-engine own-m6
.PHONY: own-clocks-tile own-clocks-engine own-ir own-sram-power
.PHONY: own-vt-fault own-floorplan-tile-fault own-floorplan-engine-fault own-floorplan-scan-fault own-m6-fault
.PHONY: own-clocks-fault own-ir-fault own-sram-power-fault

# Every check runs, and the target fails if any of them failed
OWN_CHECKS := own-vt-tile own-vt-engine own-floorplan-tile own-floorplan-engine own-m6 own-clocks-tile own-clocks-engine own-ir own-sram-power
OWN_FAULTS := own-vt-fault own-floorplan-tile-fault own-floorplan-engine-fault own-floorplan-scan-fault own-m6-fault own-clocks-fault own-ir-fault own-sram-power-fault

own-checks own-checks-fault:
	@status=0; failed=""; \
	for target in $(if $(filter own-checks,$@),$(OWN_CHECKS),$(OWN_FAULTS)); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "$@ FAIL:$$failed"; else echo "$@ PASS"; fi; \
	exit $$status

# SLVT share
own-vt-tile:
	$(call own_run,RLX_CHECK_DB=$(OWN_TILE_DB) $(OWN_OPENROAD) scripts/check_vt_share.tcl,$(OWN_DIR)/rlx_tile/vt.log)

own-vt-engine:
	$(call own_run,RLX_CHECK_DB=$(OWN_ENGINE_DB) $(OWN_OPENROAD) scripts/check_vt_share.tcl,$(OWN_DIR)/rlx_engine/vt.log)

own-vt-fault:
	$(call own_copy,$(OWN_TILE_DB),$(OWN_FAULT_DIR)/rlx_tile_vt.odb,vt)
	$(call own_fault,RLX_CHECK_DB=$(OWN_FAULT_DIR)/rlx_tile_vt.odb $(OWN_OPENROAD) scripts/check_vt_share.tcl,$(OWN_FAULT_DIR)/vt.log,slvt:)

# Outline, macros, pins, channels and scan of a final database, by the
# placement check on a copy without fill
own-floorplan-tile:
	$(call own_copy,$(OWN_TILE_DB),$(OWN_DIR)/rlx_tile/final_nofill.odb,none)
	$(call own_run,RLX_LEVEL=rlx_tile RLX_BUILD=$(OWN_DIR)/rlx_tile RLX_THREADS=$(OWN_THREADS) RLX_CHECK_DB=$(OWN_DIR)/rlx_tile/final_nofill.odb \
		$(OWN_OPENROAD) scripts/check_floorplan.tcl,$(OWN_DIR)/rlx_tile/floorplan.log)

own-floorplan-engine:
	$(call own_copy,$(OWN_ENGINE_DB),$(OWN_DIR)/rlx_engine/final_nofill.odb,none)
	$(call own_run,RLX_LEVEL=rlx_engine RLX_BUILD=$(OWN_DIR)/rlx_engine RLX_THREADS=$(OWN_THREADS) RLX_CHECK_DB=$(OWN_DIR)/rlx_engine/final_nofill.odb \
		$(OWN_OPENROAD) scripts/check_floorplan.tcl,$(OWN_DIR)/rlx_engine/floorplan.log)

own-floorplan-tile-fault:
	$(call own_copy,$(OWN_TILE_DB),$(OWN_FAULT_DIR)/rlx_tile_outline.odb,outline)
	$(call own_fault,RLX_LEVEL=rlx_tile RLX_BUILD=$(OWN_FAULT_DIR)/rlx_tile RLX_THREADS=$(OWN_THREADS) RLX_CHECK_DB=$(OWN_FAULT_DIR)/rlx_tile_outline.odb \
		$(OWN_OPENROAD) scripts/check_floorplan.tcl,$(OWN_FAULT_DIR)/floorplan_tile.log,utilization: aspect:)

own-floorplan-engine-fault:
	$(call own_copy,$(OWN_ENGINE_DB),$(OWN_FAULT_DIR)/rlx_engine_channel.odb,channel)
	$(call own_fault,RLX_LEVEL=rlx_engine RLX_BUILD=$(OWN_FAULT_DIR)/rlx_engine RLX_THREADS=$(OWN_THREADS) RLX_CHECK_DB=$(OWN_FAULT_DIR)/rlx_engine_channel.odb \
		$(OWN_OPENROAD) scripts/check_floorplan.tcl,$(OWN_FAULT_DIR)/floorplan_engine.log,channels:)

# Of the three flops that the fault adds, only the one with clear inside the
# reset synchronizers may stay out of scan
own-floorplan-scan-fault:
	$(call own_copy,$(OWN_ENGINE_DB),$(OWN_FAULT_DIR)/rlx_engine_unscanned.odb,unscanned)
	$(call own_fault,RLX_LEVEL=rlx_engine RLX_BUILD=$(OWN_FAULT_DIR)/rlx_engine RLX_THREADS=$(OWN_THREADS) RLX_CHECK_DB=$(OWN_FAULT_DIR)/rlx_engine_unscanned.odb \
		$(OWN_OPENROAD) scripts/check_floorplan.tcl,$(OWN_FAULT_DIR)/floorplan_scan.log,'scan/plain: 2 flops')

# M6 tracks over the tile
own-m6:
	$(call own_run,RLX_CHECK_DB=$(OWN_TILE_DB) RLX_TILE_LEF=$(OWN_TILE_LEF) $(OWN_OPENROAD) scripts/check_m6_tracks.tcl,$(OWN_DIR)/rlx_tile/m6.log)

own-m6-fault:
	$(call own_copy,$(OWN_TILE_DB),$(OWN_FAULT_DIR)/rlx_tile_m6band.odb,m6band)
	$(call own_fault,RLX_CHECK_DB=$(OWN_FAULT_DIR)/rlx_tile_m6band.odb RLX_TILE_LEF=$(OWN_TILE_LEF) $(OWN_OPENROAD) scripts/check_m6_tracks.tcl,$(OWN_FAULT_DIR)/m6.log,m6/database:)

# Clock arrival at the registers, one corner a session
own_clocks = RLX_LEVEL=$(1) RLX_BUILD=$(OWN_DIR)/$(1) RLX_THREADS=$(OWN_THREADS) RLX_CORNER=$(2) RLX_CHECK_DB=$(3) RLX_CHECK_SPEF=$(4) \
	$(OWN_OPENROAD) scripts/check_clock_tree.tcl

own-clocks-tile:
	$(call own_run,$(call own_clocks,rlx_tile,SS,$(OWN_TILE_DB),$(OWN_TILE_SPEF)),$(OWN_DIR)/rlx_tile/clocks_SS.log)
	$(call own_run,$(call own_clocks,rlx_tile,FF,$(OWN_TILE_DB),$(OWN_TILE_SPEF)),$(OWN_DIR)/rlx_tile/clocks_FF.log)

own-clocks-engine:
	$(call own_run,$(call own_clocks,rlx_engine,SS,$(OWN_ENGINE_DB),$(OWN_ENGINE_SPEF)),$(OWN_DIR)/rlx_engine/clocks_SS.log)
	$(call own_run,$(call own_clocks,rlx_engine,FF,$(OWN_ENGINE_DB),$(OWN_ENGINE_SPEF)),$(OWN_DIR)/rlx_engine/clocks_FF.log)

own-clocks-fault:
	$(call own_copy,$(OWN_TILE_DB),$(OWN_FAULT_DIR)/rlx_tile_clock.odb,clock)
	$(call own_fault,$(call own_clocks,rlx_tile,SS,$(OWN_FAULT_DIR)/rlx_tile_clock.odb,$(OWN_TILE_SPEF)),$(OWN_FAULT_DIR)/clocks_SS.log,core_clk/SS/spread:)

# IR drop of both levels added, from sign-off's reports
own-ir:
	$(call own_run,$(PYTHON) scripts/check_ir_sum.py --tile $(OWN_TILE_REPORT) --engine $(OWN_ENGINE_REPORT),$(OWN_DIR)/ir.log)

own-ir-fault:
	@mkdir -p $(OWN_FAULT_DIR)
	$(PYTHON) scripts/own_check_report_fault.py ir $(OWN_TILE_REPORT) $(OWN_FAULT_DIR)/rlx_tile_report.json
	$(call own_fault,$(PYTHON) scripts/check_ir_sum.py --tile $(OWN_FAULT_DIR)/rlx_tile_report.json --engine $(OWN_ENGINE_REPORT),$(OWN_FAULT_DIR)/ir.log,VDD:)

# SRAM power counted by the tile's sign-off
own-sram-power:
	$(call own_run,$(PYTHON) scripts/check_sram_power.py --instances $(OWN_TILE_POWER),$(OWN_DIR)/rlx_tile/sram_power.log)

own-sram-power-fault:
	@mkdir -p $(OWN_FAULT_DIR)
	$(PYTHON) scripts/own_check_report_fault.py sram $(OWN_TILE_POWER) $(OWN_FAULT_DIR)/instances.tsv
	$(call own_fault,$(PYTHON) scripts/check_sram_power.py --instances $(OWN_FAULT_DIR)/instances.tsv,$(OWN_FAULT_DIR)/sram_power.log,count: '.* mW ')
