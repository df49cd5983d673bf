# Engine testbench on Verilator

BENCH_DIR := build/bench
BENCH_SOURCES := $(sort $(wildcard rtl/*.v)) $(sort $(wildcard tb/models/*.v)) tb/rlx_engine_tb.sv
BENCH_RUNS := basic random,seed=1 workload stalls,seed=3 fanout delta rerun reset,seed=4,verilator+rand+reset+2,verilator+seed+4 \
	errors stream twins sustained
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 --x-initial unique --x-assign unique \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY

$(BENCH_DIR)/obj/bench: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --top-module rlx_engine_tb --Mdir $(BENCH_DIR)/obj -o bench \
		$(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { grep -m 10 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line other than FIGURE and simulator lines is BENCH PASS
.PHONY: bench
bench: $(BENCH_DIR)/obj/bench
	@failed=0; \
	start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/run.$$run.log; \
		$(BENCH_DIR)/obj/bench +test=$$(echo $$run | sed 's/,/ +/g') +period_ns=1.111 > $$log 2>&1; \
		verdict=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
		seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
		if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
			echo "PASS $$run, $$seconds s"; \
		else \
			echo "FAIL $$run, $$seconds s, see $$log"; \
			grep -m 5 '^FAIL' $$log; \
			failed=1; \
		fi; \
		grep '^FIGURE relax_per_kcycle' $$log || true; \
	done; \
	echo "bench wall time $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	exit $$failed
