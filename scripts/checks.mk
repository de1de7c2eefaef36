FLOW_DIR ?= build/flow
CHECKS_DIR := build/checks
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
OPENROAD ?= openroad
YOSYS ?= yosys

# The newest of the placed and the final database, unless one is named on the command line.
CHECKS_DB ?= $(firstword $(shell ls -t $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/3_place.odb 2>/dev/null))
CTS_DB ?= $(FLOW_DIR)/4_cts.odb
# The clock report reads the final layout with its extracted wires once there is one, else the tree stage's.
CLOCK_DB ?= $(firstword $(wildcard $(FLOW_DIR)/6_final.odb) $(CTS_DB))
CLOCK_SPEF ?= $(if $(filter %/6_final.odb,$(CLOCK_DB)),$(FLOW_DIR)/6_final.spef)

# Only the lines that a check prints for the reader, without the tool's banner.
CHECK_LINES := grep -E '^(case|chain|[a-z-]+:|  |[A-Z-]+ (PASS|FAIL))'

.PHONY: reset-x-netlist reset-x-netlist-bad scan-shift scan-shift-bad slvt-share slvt-share-bad clock-report clock-report-bad \
        idle-power idle-power-bad

$(CELL_MODELS): scripts/cell_models.tcl
	@mkdir -p $(dir $@)
	@TMPDIR=/tmp CELL_MODELS=$@ $(YOSYS) -q -l $(dir $@)yosys.log -c scripts/cell_models.tcl > /dev/null 2>&1 || { \
	  tail -n 20 $(dir $@)yosys.log; echo "checks: the cell models could not be built"; rm -f $@; exit 1; }

# FOUR-STATE RESET CHECK ON THE NETLIST
RESET_X_NETLIST ?= $(FLOW_DIR)/6_final.v
RESET_X_NETLIST_DIR ?= $(BENCH_DIR)/reset_x_netlist

reset-x-netlist: $(CELL_MODELS)
	@CELL_MODELS=$(CELL_MODELS) tests/reset_x/run.sh --netlist $(RESET_X_NETLIST) --out $(RESET_X_NETLIST_DIR)/good

# A compile error also prints RESET-X FAIL, so only the verdict of the simulation counts here.
reset-x-netlist-bad: $(CELL_MODELS)
	@mkdir -p $(RESET_X_NETLIST_DIR)
	@if CELL_MODELS=$(CELL_MODELS) tests/reset_x/run.sh --bad --netlist $(RESET_X_NETLIST) --out $(RESET_X_NETLIST_DIR)/bad \
	    > $(RESET_X_NETLIST_DIR)/bad.log 2>&1; then \
	  echo "reset-x-netlist-bad: the run without resets passed, but it must fail"; exit 1; \
	fi
	@grep -q '^RESET-X FAIL: a control output was unknown at [0-9]* edges' $(RESET_X_NETLIST_DIR)/bad.log || { \
	  tail -n 20 $(RESET_X_NETLIST_DIR)/bad.log; \
	  echo "reset-x-netlist-bad: the run without resets stopped before the simulation verdict"; exit 1; }
	@echo "reset-x-netlist-bad: $$(grep -m1 '^RESET-X FAIL' $(RESET_X_NETLIST_DIR)/bad.log)"

# SCAN SHIFT
scan-shift: $(CELL_MODELS)
	@CHECKS_DB=$(CHECKS_DB) CELL_MODELS=$(CELL_MODELS) scripts/scan_shift/run.sh

# Each case must fail in the simulation itself, on a wrong or unknown bit at scan_out.
scan-shift-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)
	@for case in tests/cases/scan_shift_bad/*.tcl; do \
	  CHECKS_DB=$(CHECKS_DB) CELL_MODELS=$(CELL_MODELS) scripts/scan_shift/run.sh --case $$case \
	    > $(CHECKS_DIR)/scan_shift_bad_$$(basename $$case .tcl).log 2>&1 & \
	done; wait
	@for case in tests/cases/scan_shift_bad/*.tcl; do \
	  log=$(CHECKS_DIR)/scan_shift_bad_$$(basename $$case .tcl).log; \
	  if ! grep -q '^SCAN-SHIFT FAIL: [0-9]* of [0-9]* chains shifted wrong' $$log; then \
	    tail -n 20 $$log; echo "scan-shift-bad: $$case did not fail the shift, see $$log"; exit 1; \
	  fi; \
	  echo "scan-shift-bad: $$case: $$(grep -m1 '^SCAN-SHIFT FAIL' $$log)"; \
	done

# SLVT SHARE
slvt-share:
	@mkdir -p $(CHECKS_DIR)
	@CHECKS_DB=$(CHECKS_DB) $(OPENROAD) -threads 1 -exit -no_init scripts/slvt_share.tcl > $(CHECKS_DIR)/slvt_share.log 2>&1; \
	status=$$?; $(CHECK_LINES) $(CHECKS_DIR)/slvt_share.log; \
	grep -q '^SLVT-SHARE PASS' $(CHECKS_DIR)/slvt_share.log && [ $$status -eq 0 ] || { \
	  grep -q '^SLVT-SHARE FAIL' $(CHECKS_DIR)/slvt_share.log || \
	    echo "SLVT-SHARE FAIL: the count stopped, see $(CHECKS_DIR)/slvt_share.log"; exit 1; }

slvt-share-bad:
	@mkdir -p $(CHECKS_DIR)
	@for case in tests/cases/slvt_share_bad/*.tcl; do \
	  log=$(CHECKS_DIR)/slvt_share_bad_$$(basename $$case .tcl).log; \
	  if CHECKS_DB=$(CHECKS_DB) CHECK_CASE=$$case $(OPENROAD) -threads 1 -exit -no_init scripts/slvt_share.tcl > $$log 2>&1; then \
	    echo "slvt-share-bad: $$case passed, but it must fail"; exit 1; \
	  fi; \
	  grep -q '^SLVT-SHARE FAIL: [0-9.]*% of' $$log || { tail -n 20 $$log; echo "slvt-share-bad: $$case did not reach the count, see $$log"; exit 1; }; \
	  echo "slvt-share-bad: $$case: $$(grep -m1 '^SLVT-SHARE FAIL' $$log)"; \
	done

# CLOCK TREE
# One session a corner, both at once.
clock-report:
	@test -f $(CLOCK_DB) || { echo "CLOCK-REPORT FAIL: $(CLOCK_DB) does not exist, and the report needs a database with the clock tree"; exit 1; }
	@test -z "$(CLOCK_SPEF)" || test -f $(CLOCK_SPEF) || { echo "CLOCK-REPORT FAIL: $(CLOCK_SPEF) does not exist"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@for corner in slow fast; do \
	  CTS_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CORNER=$$corner $(OPENROAD) -threads 1 -exit -no_init scripts/clock_report.tcl \
	    > $(CHECKS_DIR)/clock_report_$$corner.log 2>&1 & \
	done; wait
	@failed=0; \
	for corner in slow fast; do \
	  log=$(CHECKS_DIR)/clock_report_$$corner.log; \
	  $(CHECK_LINES) $$log; \
	  if ! grep -q "^CLOCK-REPORT PASS" $$log; then \
	    grep -q "^CLOCK-REPORT FAIL" $$log || echo "CLOCK-REPORT FAIL ($$corner): the session stopped, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

clock-report-bad:
	@test -f $(CLOCK_DB) || { echo "clock-report-bad: $(CLOCK_DB) does not exist, so the bad cases cannot run"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@for case in tests/cases/clock_report_bad/*.tcl; do \
	  log=$(CHECKS_DIR)/clock_report_bad_$$(basename $$case .tcl).log; \
	  if CTS_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CORNER=fast CHECK_CASE=$$case $(OPENROAD) -threads 1 -exit -no_init scripts/clock_report.tcl > $$log 2>&1; then \
	    echo "clock-report-bad: $$case passed, but it must fail"; exit 1; \
	  fi; \
	  grep -q '^CLOCK-REPORT FAIL (fast): .* is ahead of the clk leaves by' $$log || { \
	    tail -n 20 $$log; echo "clock-report-bad: $$case did not fail on the macro clock pins, see $$log"; exit 1; }; \
	  echo "clock-report-bad: $$case: $$(grep -m1 '^CLOCK-REPORT FAIL' $$log)"; \
	done

# IDLE POWER
idle-power: $(CELL_MODELS)
	@CHECKS_DB=$(CHECKS_DB) CELL_MODELS=$(CELL_MODELS) scripts/idle_power/run.sh

# The same dumps with the windows swapped, so the workload is taken for idle. It reuses the simulation of
# idle-power when that is current.
idle-power-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)
	@if CHECKS_DB=$(CHECKS_DB) CELL_MODELS=$(CELL_MODELS) scripts/idle_power/run.sh --swap > $(CHECKS_DIR)/idle_power_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/idle_power_bad.log; echo "idle-power-bad: the swapped windows passed, but they must fail"; exit 1; \
	fi
	@grep -q '^IDLE-POWER FAIL: idle .* is .*% of' $(CHECKS_DIR)/idle_power_bad.log || { \
	  tail -n 20 $(CHECKS_DIR)/idle_power_bad.log; echo "idle-power-bad: the swapped run did not reach the ratio"; exit 1; }
	@echo "idle-power-bad: $$(grep -m1 '^IDLE-POWER FAIL' $(CHECKS_DIR)/idle_power_bad.log)"
