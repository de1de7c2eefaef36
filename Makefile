SIGNOFF_CONFIG := signoff/tuatara_npe.toml
PYTHON ?= python3
JOBS ?= 8

.PHONY: all ucode check-ucode function ci signoff own-checks clean-flow

all: place

include flow/flow.mk
include flow/handoff.mk
include tb/bench.mk
include eco/eco.mk
include tb/eco_bench.mk
include scripts/checks.mk

# MICROCODE
ucode: ucode/npe_ucode.hex

ucode/npe_ucode.hex: ucode/npe.ucode ucode/npe_asm.py
	$(PYTHON) ucode/npe_asm.py ucode/npe.ucode -o $@

# The image must equal its source, and every bad case must be refused.
check-ucode:
	$(PYTHON) ucode/npe_asm.py ucode/npe.ucode --check ucode/npe_ucode.hex
	@for case in tests/cases/ucode_bad_*.ucode; do \
	  if $(PYTHON) ucode/npe_asm.py $$case -o /dev/null > /dev/null 2>&1; then \
	    echo "check-ucode: $$case was accepted, but it must be refused"; exit 1; \
	  fi; \
	done
	@echo "check-ucode: image matches its source, bad cases refused"

# SIGN-OFF
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

# The whole sign-off on the final layout, then the project's own checks of what the command does not
# measure. Every own check runs even when one before it fails, and any failure fails the target.
OWN_CHECKS := reset-x reset-x-netlist scan-shift slvt-share clock-report idle-power

# The own checks run even when the sign-off run fails, so that one run measures every open item. The
# revision (eco/eco.mk) is then built on the base's final layout and signed off with its own checks; the
# target fails when any of them does.
signoff: final gds views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECKS_DB=$(FLOW_DIR)/6_final.odb || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# Every check that CI makes. Run with make -j3, so that the function checks run beside the flow.
ci: check-ucode reset-x reset-x-bad models-check-bad function check-floorplan check-floorplan-bad check-gds-bad early
