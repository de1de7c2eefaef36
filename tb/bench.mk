# TESTBENCH
BENCH_DIR := build/tb
BENCH_BINARY := $(BENCH_DIR)/obj/tuatara_npe_tb
BENCH_RTL := $(wildcard rtl/*.sv)
# BENCH_CHECKS adds bound checkers that sign-off's bench cannot have, because they reach inside dut.
BENCH_CHECKS ?=
BENCH_SOURCES := tb/npe_model.sv $(BENCH_RTL) $(wildcard tb/models/*.sv) $(BENCH_CHECKS) tb/tuatara_npe_tb.sv
BENCH_JOBS := 4
BENCH_PERIOD_NS := 1.111

# The same runs as the bench entry of design.json, with commas between plusargs.
BENCH_RUNS := test=workload test=latency test=behaviors test=lane test=ready,seed=1 test=tables \
              test=credits test=core_reset test=axi_reset test=random,seed=7 test=ucode test=recirc

.PHONY: bench bench-build reset-x reset-x-bad

$(BENCH_BINARY): $(BENCH_SOURCES) ucode/npe_ucode.hex
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
	  --top-module tuatara_npe_tb --Mdir $(BENCH_DIR)/obj -o tuatara_npe_tb $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/verilator.log 2>&1 || { tail -40 $(BENCH_DIR)/verilator.log; exit 1; }

bench-build: $(BENCH_BINARY)

# A run passes when its last line is BENCH PASS and it printed no failure. BENCH_FLAGS adds
# plusargs to every run, for example +verilator+error+limit+20 to see more than one failure.
bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$(echo "+$$run" | sed "s/,/ +/g") +period_ns=$(BENCH_PERIOD_NS) $(BENCH_FLAGS) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; failed=1; \
	  fi; \
	  printf "%-22s %-5s %6.2f s  %s\n" $$run $$verdict $$seconds "$$(grep -h '^FIGURE' $$log | grep -v ' cycles ' | tr '\n' ' ')"; \
	done; \
	exit $$failed

# FOUR-STATE RESET CHECK
reset-x:
	tests/reset_x/run.sh

# The check must refuse a block that never sees its resets, and it must have run to say so.
reset-x-bad:
	@mkdir -p $(BENCH_DIR)
	@if tests/reset_x/run.sh --bad > $(BENCH_DIR)/reset_x_bad.log 2>&1; then \
	  echo "reset-x-bad: the run without resets passed, but it must fail"; exit 1; \
	fi
	@grep -q "^RESET-X FAIL: a control output was unknown at [0-9]* edges" $(BENCH_DIR)/reset_x_bad.log || { \
	  tail -20 $(BENCH_DIR)/reset_x_bad.log; echo "reset-x-bad: the run without resets did not run"; exit 1; }
	@echo "reset-x-bad: the run without resets failed, as it must"
