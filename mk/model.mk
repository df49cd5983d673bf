# Murphi models of the bank pipeline and the window protocol (outside CI)

MODEL_BUILD := build/model
MODEL_THREADS := 2
# rlx_bank at table depth 3 took 862 s on two threads, most of it proving liveness
MODEL_TIME_LIMIT := 2400
RUMUR := rumur
MODEL_CC := gcc -std=c11 -O2 -mcx16

MODEL_PASS := rlx_bank rlx_bank_depth1 rlx_window
MODEL_FAIL := rlx_bank_fault1 rlx_bank_fault2 rlx_bank_depth1_fault3 rlx_bank_fault4 \
              rlx_window_fault1 rlx_window_fault2 rlx_window_fault3 rlx_window_fault4

# each broken variant must fail with its own message
rlx_bank_fault1_expect := operations in flight hold their entry
rlx_bank_fault2_expect := bank holds the current value when no entry
rlx_bank_depth1_fault3_expect := update dropped on a full table
rlx_bank_fault4_expect := sweep row gives up at most the wait limit of slots
rlx_window_fault1_expect := window bound wrapped
rlx_window_fault2_expect := window bound wrapped
rlx_window_fault3_expect := liveness property "run ends" violated
rlx_window_fault4_expect := run declared done with work left

.PHONY: model model-faults
model: $(addprefix model-pass-,$(MODEL_PASS)) model-faults
model-faults: $(addprefix model-fail-,$(MODEL_FAIL))

$(MODEL_BUILD):
	mkdir -p $@

# variants, made by changing one constant in a copy
$(MODEL_BUILD)/rlx_bank.m: model/rlx_bank.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/rlx_bank_depth1.m: model/rlx_bank.m | $(MODEL_BUILD)
	sed 's/^  DEPTH: 3;/  DEPTH: 1;/' $< > $@
	! cmp -s $< $@

$(MODEL_BUILD)/rlx_bank_fault%.m: model/rlx_bank.m | $(MODEL_BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	! cmp -s $< $@

$(MODEL_BUILD)/rlx_bank_depth1_fault%.m: model/rlx_bank.m | $(MODEL_BUILD)
	sed -e 's/^  DEPTH: 3;/  DEPTH: 1;/' -e 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	! cmp -s $< $@

$(MODEL_BUILD)/rlx_window.m: model/rlx_window.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/rlx_window_fault%.m: model/rlx_window.m | $(MODEL_BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	! cmp -s $< $@

# the window model ends in a terminal state when the run is done, so only
# the liveness properties look for a hang there
MODEL_DEADLOCK := stuck
$(MODEL_BUILD)/rlx_window.c: MODEL_DEADLOCK := off
$(MODEL_BUILD)/rlx_window_%.c: MODEL_DEADLOCK := off

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# a time-out, a crash or a missing summary fails the run
model-pass-%: $(MODEL_BUILD)/%.verifier
	@status=0; timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	summary=$$(grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "PASS $*:$$summary"; \
	else \
	  echo "FAIL $* (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi

model-fail-%: $(MODEL_BUILD)/%.verifier
	@status=0; timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	summary=$$(grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1); \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qF '$($*_expect)' $(MODEL_BUILD)/$*.log; then \
	  echo "FAILS AS EXPECTED $*: $($*_expect);$$summary"; \
	else \
	  echo "FAIL $*: expected '$($*_expect)' (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi

MODEL_ALL := $(MODEL_PASS) $(MODEL_FAIL)
.SECONDARY: $(foreach name,$(MODEL_ALL),$(MODEL_BUILD)/$(name).m $(MODEL_BUILD)/$(name).c $(MODEL_BUILD)/$(name).verifier)
