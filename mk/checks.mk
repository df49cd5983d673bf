# Four-state reset check of the engine RTL and scan shift through the placed tile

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

# Scan shift through the placed tile netlist on Icarus, kit cells modelled
# from Liberty, clock gates and macros from the testbench models
SCANSIM_DIR := build/scansim
SCANSIM_DATABASE := build/rlx_tile/3_place.odb
SCANSIM_LIBERTY = $(sort $(wildcard $(foreach group,AO OA INVBUF SIMPLE SEQ,$(foreach vt,L R SL,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib*))))
SCANSIM_SEED ?= 7

# The database is read as it stands and never rebuilt from here: its own
# rule would rerun the tile placement. A missing database fails the check.
.PHONY: scansim-netlist
scansim-netlist:
	@test -f $(SCANSIM_DATABASE) || { echo "SCAN FAIL: no $(SCANSIM_DATABASE)"; exit 1; }
	mkdir -p $(SCANSIM_DIR)
	SCAN_DATABASE=$(SCANSIM_DATABASE) SCAN_OUT_DIR=$(SCANSIM_DIR) \
		openroad -no_init -no_splash -exit -threads 3 scripts/scan_netlist.tcl > $(SCANSIM_DIR)/netlist.log 2>&1 || { tail $(SCANSIM_DIR)/netlist.log; exit 1; }
	grep '^scan flops' $(SCANSIM_DIR)/netlist.log
	$(PYTHON) tests/scansim/cell_models.py --cells $(SCANSIM_DIR)/masters.txt --skip ICG fakeram fakeregfile --out $(SCANSIM_DIR)/cells.v $(SCANSIM_LIBERTY)

# $(1) is the netlist, $(2) the directory
define scansim_run
	iverilog -g2012 -s rlx_tile_scan_tb -o $(2)/scan.vvp tests/scansim/rlx_tile_scan_tb.v $(1) $(SCANSIM_DIR)/cells.v $(wildcard tb/models/*.v)
	status=0; timeout 1200 vvp -n $(2)/scan.vvp +seed=$(SCANSIM_SEED) \
		+chain0=$$(awk '$$1 == 0 {print $$2}' $(SCANSIM_DIR)/chains.txt) \
		+chain1=$$(awk '$$1 == 1 {print $$2}' $(SCANSIM_DIR)/chains.txt) > $(2)/scan.log 2>&1 || status=$$?; \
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
