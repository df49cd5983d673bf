# Four-state reset check of the engine RTL and scan shift through the placed tile and engine

# RTL reset check on Icarus, from an all-X start
XCHECK_DIR := build/xcheck
XCHECK_RTL := $(sort $(wildcard rtl/*.v))
XCHECK_MODELS := $(sort $(wildcard tb/models/*.v))
XCHECK_TEST := tests/xcheck/rlx_engine_xcheck.v

# compile and run; $(1) is the directory, $(2) the RTL list
define xcheck_run
	mkdir -p $(1)
	iverilog -g2012 -s rlx_engine_xcheck -o $(1)/xcheck.vvp $(2) $(XCHECK_MODELS) $(XCHECK_TEST)
	status=0; timeout 600 vvp -n $(1)/xcheck.vvp > $(1)/xcheck.log 2>&1 || status=$$?; \
	before=$$(sed '/^XCHECK reset released/q' $(1)/xcheck.log | grep -c '^ERROR:' || true); \
	after=$$(sed -n '/^XCHECK reset released/,$$p' $(1)/xcheck.log | grep -c '^ERROR:' || true); \
	echo "$$before assertion messages before reset release, $$after after it" > $(1)/verdict.txt; \
	if [ $$status -eq 0 ] && [ $$after -eq 0 ] && grep -q '^XCHECK PASS' $(1)/xcheck.log && ! grep -q '^XCHECK FAIL' $(1)/xcheck.log; then \
	  grep '^XCHECK PASS' $(1)/xcheck.log >> $(1)/verdict.txt; \
	else \
	  { grep '^XCHECK FAIL' $(1)/xcheck.log || echo "XCHECK FAIL: exit $$status, no verdict line"; } >> $(1)/verdict.txt; \
	fi
	cat $(1)/verdict.txt
endef

.PHONY: xcheck xcheck-fault
xcheck:
	$(call xcheck_run,$(XCHECK_DIR),$(XCHECK_RTL))
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/verdict.txt

# Broken copy: the status_done flop of the configuration block loses its
# reset, so the check must fail on it
XCHECK_FAULT_DIR := $(XCHECK_DIR)/fault
$(XCHECK_FAULT_DIR)/rlx_config.v: rtl/rlx_config.v
	mkdir -p $(@D)
	sed "/^      done <= 1'b0;$$/d" $< > $@
	test $$(diff $< $@ | grep -c '^<') -eq 1

xcheck-fault: $(XCHECK_FAULT_DIR)/rlx_config.v
	$(call xcheck_run,$(XCHECK_FAULT_DIR),$(filter-out rtl/rlx_config.v,$(XCHECK_RTL)) $<)
	grep -q '^XCHECK FAIL' $(XCHECK_FAULT_DIR)/verdict.txt
	@echo "FAILS AS EXPECTED xcheck on $<"

# Scan shift through the placed netlists on Icarus, kit cells modelled
# from Liberty, clock gates and macros from the testbench models
SCANSIM_DIR := build/scansim
SCANSIM_DATABASE ?= build/rlx_tile/3_place.odb
SCANSIM_LIBERTY = $(sort $(wildcard $(foreach group,AO OA INVBUF SIMPLE SEQ,$(foreach vt,L R SL,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib*))))
SCANSIM_SEED ?= 7

# The databases are read as they stand and never rebuilt from here: their
# own rules would rerun the placement. A missing database fails the check.
# $(1) is the database, $(2) the directory.
define scansim_netlist
	@test -f $(1) || { echo "SCAN FAIL: no $(1)"; exit 1; }
	mkdir -p $(2)
	SCAN_DATABASE=$(1) SCAN_OUT_DIR=$(2) \
		openroad -no_init -no_splash -exit -threads 2 scripts/scan_netlist.tcl > $(2)/netlist.log 2>&1 || { tail $(2)/netlist.log; exit 1; }
	grep -E '^(scan flops|reset synchronizer flops)' $(2)/netlist.log
endef

.PHONY: scansim-netlist
scansim-netlist:
	$(call scansim_netlist,$(SCANSIM_DATABASE),$(SCANSIM_DIR))
	$(PYTHON) tests/scansim/cell_models.py --cells $(SCANSIM_DIR)/masters.txt --skip ICG fakeram fakeregfile --out $(SCANSIM_DIR)/cells.v $(SCANSIM_LIBERTY)

# $(1) is the netlist, $(2) the directory
define scansim_run
	iverilog -g2012 -s rlx_tile_scan_tb -o $(2)/scan.vvp tests/scansim/rlx_tile_scan_tb.v $(1) $(SCANSIM_DIR)/cells.v $(wildcard tb/models/*.v)
	status=0; timeout 1200 vvp -n $(2)/scan.vvp +seed=$(SCANSIM_SEED) \
		+chain0=$$(awk '$$1 == "core_clk" {print $$2}' $(SCANSIM_DIR)/clocks.txt) \
		+chain1=$$(awk '$$1 == "noc_clk" {print $$2}' $(SCANSIM_DIR)/clocks.txt) > $(2)/scan.log 2>&1 || status=$$?; \
	grep '^SCAN ' $(2)/scan.log > $(2)/verdict.txt || true; \
	if [ $$status -ne 0 ] || [ $$(grep -c '^SCAN PASS chain [01]:' $(2)/verdict.txt) -ne 2 ] || grep -q '^SCAN FAIL' $(2)/verdict.txt; then \
	  echo "SCAN FAIL: exit $$status, $$(grep -c '^SCAN PASS' $(2)/verdict.txt) of 2 chains pass" >> $(2)/verdict.txt; \
	fi
	cat $(2)/verdict.txt
endef

.PHONY: scan-sim scan-sim-fault
scan-sim: scansim-netlist
	$(call scansim_run,$(SCANSIM_DIR)/rlx_tile_placed.v,$(SCANSIM_DIR))
	! grep -q '^SCAN FAIL' $(SCANSIM_DIR)/verdict.txt

# Broken copy: the SI pin of the 2,000th scan flop in netlist order is left open
SCANSIM_FAULT_DIR := $(SCANSIM_DIR)/fault
scan-sim-fault: scansim-netlist
	mkdir -p $(SCANSIM_FAULT_DIR)
	awk '/\.SI\(/ && ++count == 2000 { sub(/\.SI\([^)]*\)/, ".SI()") } { print }' \
		$(SCANSIM_DIR)/rlx_tile_placed.v > $(SCANSIM_FAULT_DIR)/rlx_tile_placed.v
	test $$(diff $(SCANSIM_DIR)/rlx_tile_placed.v $(SCANSIM_FAULT_DIR)/rlx_tile_placed.v | grep -c '^<') -eq 1
	$(call scansim_run,$(SCANSIM_FAULT_DIR)/rlx_tile_placed.v,$(SCANSIM_FAULT_DIR))
	grep -q '^SCAN FAIL' $(SCANSIM_FAULT_DIR)/verdict.txt
	@echo "FAILS AS EXPECTED scan-sim on $(SCANSIM_FAULT_DIR)/rlx_tile_placed.v"

# Scan shift through every chain of the placed engine, with the placed tile
# netlist linked into its eight tile instances
SCANSIM_ENGINE_DIR := build/scansim_engine
SCANSIM_ENGINE_DATABASE ?= build/rlx_engine/3_place.odb
SCANSIM_TILE_DIR := $(SCANSIM_ENGINE_DIR)/tile
# Cycles to shift, empty for twice the longest chain and 64, short for the
# longest chain and 64
SCANSIM_ENGINE_CYCLES ?=
scansim_engine_cycles = $(if $(filter short,$(SCANSIM_ENGINE_CYCLES)),$$(awk '$$2 > longest {longest = $$2} END {print longest + 64}' $(SCANSIM_ENGINE_DIR)/chains.txt),$(SCANSIM_ENGINE_CYCLES))

# Expected lengths from the flop counts: chains 0 to 7 run through the core_clk
# chain of one tile each, chain 9 through the noc_clk chains of all tiles, and
# chains 8 and 10 through the engine's own flops on each clock
.PHONY: scansim-engine-netlist
scansim-engine-netlist:
	$(call scansim_netlist,$(SCANSIM_DATABASE),$(SCANSIM_TILE_DIR))
	$(call scansim_netlist,$(SCANSIM_ENGINE_DATABASE),$(SCANSIM_ENGINE_DIR))
	awk '{print $$1}' $(SCANSIM_ENGINE_DIR)/masters.txt $(SCANSIM_TILE_DIR)/masters.txt | sort -u > $(SCANSIM_ENGINE_DIR)/cell_types.txt
	$(PYTHON) tests/scansim/cell_models.py --cells $(SCANSIM_ENGINE_DIR)/cell_types.txt --skip ICG fakeram fakeregfile rlx_tile --out $(SCANSIM_ENGINE_DIR)/cells.v $(SCANSIM_LIBERTY)
	tiles=$$(awk '$$1 == "rlx_tile" {print $$2}' $(SCANSIM_ENGINE_DIR)/masters.txt); \
	test "$$tiles" = 8 || { echo "SCAN FAIL: '$$tiles' tile instances in the engine, 8 expected"; exit 1; }; \
	tile_core=$$(awk '$$1 == "core_clk" {print $$2}' $(SCANSIM_TILE_DIR)/clocks.txt); \
	tile_noc=$$(awk '$$1 == "noc_clk" {print $$2}' $(SCANSIM_TILE_DIR)/clocks.txt); \
	engine_core=$$(awk '$$1 == "core_clk" {print $$2}' $(SCANSIM_ENGINE_DIR)/clocks.txt); \
	engine_noc=$$(awk '$$1 == "noc_clk" {print $$2}' $(SCANSIM_ENGINE_DIR)/clocks.txt); \
	{ for chain in 0 1 2 3 4 5 6 7; do echo "$$chain $$tile_core"; done; \
	  echo "8 $$engine_core"; echo "9 $$((tiles * tile_noc))"; echo "10 $$engine_noc"; } > $(SCANSIM_ENGINE_DIR)/chains.txt
	test $$(awk '$$2 > 0' $(SCANSIM_ENGINE_DIR)/chains.txt | wc -l) -eq 11

# Broken copy of the engine database with three added flops: the export must
# stop on the two that fall outside the reset synchronizer exception
SCANSIM_NETLIST_FAULT_DIR := $(SCANSIM_ENGINE_DIR)/netlist_fault
.PHONY: scansim-netlist-fault
scansim-netlist-fault:
	@test -f $(SCANSIM_ENGINE_DATABASE) || { echo "SCAN FAIL: no $(SCANSIM_ENGINE_DATABASE)"; exit 1; }
	mkdir -p $(SCANSIM_NETLIST_FAULT_DIR)
	RLX_CHECK_DB=$(SCANSIM_ENGINE_DATABASE) RLX_CHECK_COPY=$(SCANSIM_NETLIST_FAULT_DIR)/rlx_engine_unscanned.odb RLX_CHECK_FAULT=unscanned \
		openroad -no_init -no_splash -exit -threads 2 scripts/own_check_copy.tcl > $(SCANSIM_NETLIST_FAULT_DIR)/copy.log 2>&1 || { tail $(SCANSIM_NETLIST_FAULT_DIR)/copy.log; exit 1; }
	grep '^fault ' $(SCANSIM_NETLIST_FAULT_DIR)/copy.log
	status=0; SCAN_DATABASE=$(SCANSIM_NETLIST_FAULT_DIR)/rlx_engine_unscanned.odb SCAN_OUT_DIR=$(SCANSIM_NETLIST_FAULT_DIR) \
		openroad -no_init -no_splash -exit -threads 2 scripts/scan_netlist.tcl > $(SCANSIM_NETLIST_FAULT_DIR)/netlist.log 2>&1 || status=$$?; \
	grep 'flops without a scan input' $(SCANSIM_NETLIST_FAULT_DIR)/netlist.log; \
	test $$status -ne 0 && grep -q ' 2 flops without a scan input' $(SCANSIM_NETLIST_FAULT_DIR)/netlist.log && \
	grep -q 'fault_cleared_flop' $(SCANSIM_NETLIST_FAULT_DIR)/netlist.log && grep -q 'fault_plain_stage' $(SCANSIM_NETLIST_FAULT_DIR)/netlist.log
	@echo "FAILS AS EXPECTED scansim-netlist on $(SCANSIM_NETLIST_FAULT_DIR)/rlx_engine_unscanned.odb"

# $(1) is the engine netlist, $(2) the tile netlists, $(3) the directory
define scansim_engine_run
	iverilog -g2012 -s rlx_engine_scan_tb -o $(3)/scan.vvp tests/scansim/rlx_engine_scan_tb.v $(1) $(2) $(SCANSIM_ENGINE_DIR)/cells.v $(wildcard tb/models/*.v)
	status=0; timeout 7200 vvp -n $(3)/scan.vvp +seed=$(SCANSIM_SEED) $(if $(SCANSIM_ENGINE_CYCLES),+cycles=$(scansim_engine_cycles)) \
		$$(awk '{printf " +chain%d=%d", $$1, $$2}' $(SCANSIM_ENGINE_DIR)/chains.txt) > $(3)/scan.log 2>&1 || status=$$?; \
	grep '^SCAN ' $(3)/scan.log | sort -k4n > $(3)/verdict.txt || true; \
	if [ $$status -ne 0 ] || [ $$(grep -c '^SCAN PASS chain [0-9]*:' $(3)/verdict.txt) -ne 11 ] || grep -q '^SCAN FAIL' $(3)/verdict.txt; then \
	  echo "SCAN FAIL: exit $$status, $$(grep -c '^SCAN PASS' $(3)/verdict.txt) of 11 chains pass" >> $(3)/verdict.txt; \
	fi
	cat $(3)/verdict.txt
endef

.PHONY: scan-sim-engine scan-sim-engine-fault
scan-sim-engine: scansim-engine-netlist
	$(call scansim_engine_run,$(SCANSIM_ENGINE_DIR)/rlx_engine_placed.v,$(SCANSIM_TILE_DIR)/rlx_tile_placed.v,$(SCANSIM_ENGINE_DIR))
	! grep -q '^SCAN FAIL' $(SCANSIM_ENGINE_DIR)/verdict.txt

# Broken copies with two open SI pins: the 2,000th scan flop in the engine's
# own netlist, and the 2,000th in a tile copy that only tile 3 uses. Chain 3
# and the engine chain holding that flop must fail, every other chain pass.
SCANSIM_ENGINE_FAULT_DIR := $(SCANSIM_ENGINE_DIR)/fault
scan-sim-engine-fault: scansim-engine-netlist
	mkdir -p $(SCANSIM_ENGINE_FAULT_DIR)
	awk '/\.SI\(/ && ++count == 2000 { sub(/\.SI\([^)]*\)/, ".SI()") } \
		/^ *rlx_tile \\tile\[3\]\.u_tile / { sub(/rlx_tile /, "rlx_tile_faulty ") } { print }' \
		$(SCANSIM_ENGINE_DIR)/rlx_engine_placed.v > $(SCANSIM_ENGINE_FAULT_DIR)/rlx_engine_placed.v
	test $$(diff $(SCANSIM_ENGINE_DIR)/rlx_engine_placed.v $(SCANSIM_ENGINE_FAULT_DIR)/rlx_engine_placed.v | grep -c '^<') -eq 2
	awk '/\.SI\(/ && ++count == 2000 { sub(/\.SI\([^)]*\)/, ".SI()") } \
		/^module rlx_tile \(/ { sub(/rlx_tile/, "rlx_tile_faulty") } { print }' \
		$(SCANSIM_TILE_DIR)/rlx_tile_placed.v > $(SCANSIM_ENGINE_FAULT_DIR)/rlx_tile_faulty.v
	test $$(diff $(SCANSIM_TILE_DIR)/rlx_tile_placed.v $(SCANSIM_ENGINE_FAULT_DIR)/rlx_tile_faulty.v | grep -c '^<') -eq 2
	$(call scansim_engine_run,$(SCANSIM_ENGINE_FAULT_DIR)/rlx_engine_placed.v,$(SCANSIM_TILE_DIR)/rlx_tile_placed.v $(SCANSIM_ENGINE_FAULT_DIR)/rlx_tile_faulty.v,$(SCANSIM_ENGINE_FAULT_DIR))
	grep -q '^SCAN FAIL chain 3:' $(SCANSIM_ENGINE_FAULT_DIR)/verdict.txt
	grep -Eq '^SCAN FAIL chain (8|10):' $(SCANSIM_ENGINE_FAULT_DIR)/verdict.txt
	test $$(grep -c '^SCAN PASS chain' $(SCANSIM_ENGINE_FAULT_DIR)/verdict.txt) -eq 9
	@echo "FAILS AS EXPECTED scan-sim-engine on $(SCANSIM_ENGINE_FAULT_DIR)"
