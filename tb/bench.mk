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

.PHONY: bench bench-build reset-x reset-x-bad models-check-bad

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

# MACRO MODEL CHECK
# Each model must report the edge whose read enable is x, and must not report the known read before it.
MODELS_CASE := tests/cases/models_check_bad/unknown_enable.sv
MODELS_CASE_DIR := $(BENCH_DIR)/models_check_bad
MODELS_CASE_INSTANCES := u_ram_2048x39 u_ram_256x256 u_ram_256x64 u_regfile_64x64

models-check-bad:
	@mkdir -p $(MODELS_CASE_DIR)
	@iverilog -g2012 -s unknown_enable -o $(MODELS_CASE_DIR)/case.vvp tb/models/*.sv $(MODELS_CASE) \
	  > $(MODELS_CASE_DIR)/iverilog.log 2>&1 || { tail -n 20 $(MODELS_CASE_DIR)/iverilog.log; \
	  echo "models-check-bad: the case did not compile"; exit 1; }
	@vvp -n $(MODELS_CASE_DIR)/case.vvp > $(MODELS_CASE_DIR)/sim.log 2>&1; \
	grep -q '^models-check: edges at' $(MODELS_CASE_DIR)/sim.log || { tail -n 20 $(MODELS_CASE_DIR)/sim.log; \
	  echo "models-check-bad: the case stopped before its last edge"; exit 1; }
	@reports=$$(grep -c 'clock edge without a read or a write' $(MODELS_CASE_DIR)/sim.log); \
	for instance in $(MODELS_CASE_INSTANCES); do \
	  grep -q "^ *Time: 3000  Scope: unknown_enable.$$instance$$" $(MODELS_CASE_DIR)/sim.log || { \
	    echo "models-check-bad: $$instance did not report the edge with its enable x, but it must"; exit 1; }; \
	done; \
	[ "$$reports" -eq $(words $(MODELS_CASE_INSTANCES)) ] || { \
	  echo "models-check-bad: $$reports reports for $(words $(MODELS_CASE_INSTANCES)) models, see $(MODELS_CASE_DIR)/sim.log"; exit 1; }; \
	echo "models-check-bad: all $$reports models reported the edge with the enable x at 3 ns, as they must"
