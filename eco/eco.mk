ECO_PATCH := eco/reserve.patch
ECO_RTL_DIR ?= build/eco/rtl
ECO_BENCH_DIR ?= build/eco/tb
ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(wildcard rtl/*.sv))
ECO_RTL_STAMP := $(ECO_RTL_DIR)/.patched

# The base RTL is frozen, so the patch must never be applied to rtl/ itself.
$(if $(filter $(abspath rtl),$(abspath $(ECO_RTL_DIR))),$(error ECO_RTL_DIR must not be rtl/))

.PHONY: eco-rtl eco-bench-base eco-design-json eco-synth eco-changes eco-netlist eco-proof eco-proof-bad eco-odb eco-route eco-hold eco-swap eco-final \
  eco-gds eco-views eco-frozen-check eco-frozen-check-bad eco-own-checks eco-signoff

# PATCHED RTL
# A hunk that applies only at an offset fails too: the base is frozen, so an offset means that the patch
# was made against other sources.
$(ECO_RTL_STAMP): $(wildcard rtl/*.sv) $(ECO_PATCH)
	@mkdir -p $(ECO_RTL_DIR)
	@rm -f $@ $(ECO_RTL_DIR)/*.rej
	cp rtl/*.sv $(ECO_RTL_DIR)/
	@cd $(ECO_RTL_DIR) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  < $(abspath $(ECO_PATCH)) > patch.log 2>&1 || { \
	  cat patch.log; echo "eco-rtl: $(ECO_PATCH) does not apply to rtl/"; exit 1; }
	@if grep -q "offset" $(ECO_RTL_DIR)/patch.log; then \
	  cat $(ECO_RTL_DIR)/patch.log; echo "eco-rtl: $(ECO_PATCH) applies only at an offset"; exit 1; \
	fi
	@touch $@
	@echo "eco-rtl: $(ECO_PATCH) applied in $(ECO_RTL_DIR)"

eco-rtl: $(ECO_RTL_STAMP)

# BASE BENCH ON THE REVISION
eco-bench-base: $(ECO_RTL_STAMP)
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_BENCH_DIR) BENCH_RTL="$(ECO_RTL)" BENCH_FLAGS="+revision=eco $(BENCH_FLAGS)"

# REVISION SYNTHESIS
# The revision's design description lists the patched RTL, and its bench runs are the base's and the reserve
# runs, each with +revision=eco.
# flow/synth.tcl reads design.json from its working folder, so it runs in ECO_FLOW_DIR on a copy whose file
# list points at the patched RTL. The script also builds the base and must stay unedited, because
# it is part of the base flow's stage hash.
ECO_FLOW_DIR ?= build/eco/flow
ECO_SYNTH_HASH := $(shell (echo LOCATORS=$(LOCATORS); cat design.json $(sort $(wildcard rtl/*.sv)) $(ECO_PATCH) \
  flow/synth.tcl) | sha256sum | cut -c1-16)
ECO_SYNTH_STAMP := $(ECO_FLOW_DIR)/stamps/synth.$(ECO_SYNTH_HASH)
$(if $(filter $(abspath $(FLOW_DIR)),$(abspath $(ECO_FLOW_DIR))),$(error ECO_FLOW_DIR must not be the base FLOW_DIR))
$(if $(wildcard $(ECO_FLOW_DIR)/1_synth.v),,$(shell rm -f $(ECO_FLOW_DIR)/stamps/synth.*))

# The revision's design description: the patched RTL, and the base's twelve bench runs with +revision=eco.
# Sign-off allows a bench twelve runs, so the seven reserve runs are the revision's [[extra_bench]] in
# signoff/tuatara_npe_eco.toml (the same bench, their plusargs as ECO_BENCH_RUNS gives them), and make
# eco-bench runs all nineteen.
eco_design_json = $(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
  d["files"] = [f.replace("rtl/", sys.argv[1] + "/", 1) for f in d["files"]]; \
  d["bench"]["plusargs"] = [run + " +revision=eco" for run in d["bench"]["plusargs"]]; \
  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(abspath $(ECO_RTL_DIR)) $(ECO_FLOW_DIR)/design.json

eco-design-json: | $(ECO_RTL_STAMP)
	@mkdir -p $(ECO_FLOW_DIR)
	$(eco_design_json)

$(ECO_SYNTH_STAMP): | $(ECO_RTL_STAMP)
	@mkdir -p $(ECO_FLOW_DIR)/stamps $(ECO_FLOW_DIR)/logs
	$(eco_design_json)
	@echo "eco-synth: $(ECO_RTL_DIR) into $(ECO_FLOW_DIR)"
	@cd $(ECO_FLOW_DIR) && FLOW_DIR=$(abspath $(ECO_FLOW_DIR)) LOCATORS=$(LOCATORS) TMPDIR=/tmp \
	  $(YOSYS) -c $(abspath flow/synth.tcl) > logs/synth.log 2>&1 || { \
	  tail -n 40 logs/synth.log; echo "eco-synth: failed, log in $(ECO_FLOW_DIR)/logs/synth.log"; exit 1; }
	@grep '^synth:' $(ECO_FLOW_DIR)/logs/synth.log
	@rm -f $(ECO_FLOW_DIR)/stamps/synth.*
	@touch $@

eco-synth: $(ECO_SYNTH_STAMP)

# LOGICAL ECO
# The change list holds the revision's cones that differ from the base, written against the base's final
# netlist, so its cells and nets carry the final layout's names.
ECO_BASE_SYNTH ?= $(FLOW_DIR)/1_synth.v
ECO_BASE_FINAL ?= $(FLOW_DIR)/6_final.v
ECO_BASE_DEF ?= $(FLOW_DIR)/6_final.def
ECO_BASE_ODB ?= $(FLOW_DIR)/6_final.odb
ECO_CHANGES ?= $(ECO_FLOW_DIR)/reserve.changes
ECO_NETLIST := $(ECO_FLOW_DIR)/6_eco.v
ECO_BAD_CASES := $(wildcard tests/cases/eco_changes_bad/*.changes)

eco_changes_run = $(PYTHON) eco/changes.py --base $(ECO_BASE_SYNTH) --revision $(ECO_FLOW_DIR)/1_synth.v \
  --final $(ECO_BASE_FINAL) --def $(ECO_BASE_DEF) --out $(ECO_FLOW_DIR)/changes --changes $(ECO_CHANGES)

eco-changes: eco-synth
	$(eco_changes_run)

# The base's files are not prerequisites: flow/flow.mk and flow/handoff.mk have rules for them that would rerun
# the base's stages.
$(ECO_CHANGES): $(ECO_SYNTH_STAMP)
	$(eco_changes_run)

eco-netlist:
	$(PYTHON) eco/patch.py $(ECO_BASE_FINAL) $(ECO_CHANGES) $(ECO_NETLIST)

# The patched final netlist against the revision's synthesis, registers matched by name.
eco-proof: eco-synth eco-netlist
	$(PYTHON) eco/prove.py $(ECO_FLOW_DIR)/1_synth.v $(ECO_NETLIST) --out $(ECO_FLOW_DIR)/proof

# Each bad change list must be refused with a failing compare point. One that proves, or that stops
# without a verdict, fails the target.
eco-proof-bad: eco-synth
	@for case in $(ECO_BAD_CASES); do \
	  name=$$(basename $$case .changes); folder=$(ECO_FLOW_DIR)/proof_bad/$$name; mkdir -p $$folder; \
	  $(PYTHON) eco/patch.py $(ECO_BASE_FINAL) $$case $$folder/6_eco.v > $$folder/run.log 2>&1 || { \
	    cat $$folder/run.log; echo "eco-proof-bad: $$case could not be applied"; exit 1; }; \
	  if $(PYTHON) eco/prove.py $(ECO_FLOW_DIR)/1_synth.v $$folder/6_eco.v --out $$folder >> $$folder/run.log 2>&1; then \
	    echo "eco-proof-bad: $$case proved equal, but it must fail"; exit 1; \
	  fi; \
	  if ! grep -q "^PROOF FAIL" $$folder/run.log || ! grep -q "first failing point" $$folder/run.log; then \
	    tail -n 20 $$folder/run.log; echo "eco-proof-bad: $$case gave no failing point"; exit 1; \
	  fi; \
	  echo "eco-proof-bad: $$case: $$(grep -m1 'first failing point' $$folder/run.log)"; \
	done

# PHYSICAL ECO
# The script works on a copy, because the base database must stay as it is.
eco-odb:
	@mkdir -p $(ECO_FLOW_DIR)/logs
	cp $(ECO_BASE_ODB) $(ECO_FLOW_DIR)/6_base_copy.odb
	ECO_DB=$(ECO_FLOW_DIR)/6_base_copy.odb ECO_CHANGES=$(ECO_CHANGES) ECO_OUT=$(ECO_FLOW_DIR)/7_1_eco_cells.odb \
	  $(OPENROAD) -exit -no_init eco/apply.tcl > $(ECO_FLOW_DIR)/logs/eco_cells.log 2>&1 || { \
	  tail -n 40 $(ECO_FLOW_DIR)/logs/eco_cells.log; echo "eco-odb: failed, log in $(ECO_FLOW_DIR)/logs/eco_cells.log"; exit 1; }
	@grep '^eco:' $(ECO_FLOW_DIR)/logs/eco_cells.log

# ROUTE
# One session reads the base, starts the incremental global route and then makes apply.tcl's edits, because
# the global router follows only the edits made after -start_incremental. It writes 7_1_eco_cells.odb on the
# way, repairs the new paths on the new cells only and gives the changed nets new guides. eco/reroute.tcl
# then routes the changed nets with every other wire kept. The base is only read, never written.
ECO_ROUTE_DB := $(ECO_FLOW_DIR)/7_2_eco_route.odb
ECO_FINAL_DB := $(ECO_FLOW_DIR)/6_final.odb
ECO_ENV := ECO_FLOW_DIR=$(ECO_FLOW_DIR) ECO_CHANGES=$(ECO_CHANGES) ECO_OUT=$(ECO_FLOW_DIR)/7_1_eco_cells.odb TMPDIR=/tmp

# The route step starts only from a change list whose patched netlist is proved against the revision's synthesis.
ECO_PROOF_STAMP := $(ECO_FLOW_DIR)/proof/proved
$(ECO_PROOF_STAMP): $(ECO_CHANGES)
	@rm -f $@
	$(PYTHON) eco/patch.py $(ECO_BASE_FINAL) $(ECO_CHANGES) $(ECO_NETLIST)
	$(PYTHON) eco/prove.py $(ECO_FLOW_DIR)/1_synth.v $(ECO_NETLIST) --out $(ECO_FLOW_DIR)/proof
	@touch $@

$(ECO_ROUTE_DB): $(ECO_PROOF_STAMP) $(ECO_CHANGES) eco/apply.tcl eco/route.tcl flow/kit.tcl \
    flow/settings.tcl constraints/func.sdc
	@test -s $(ECO_BASE_ODB) || { echo "eco-route: no base database $(ECO_BASE_ODB)"; exit 1; }
	@mkdir -p $(ECO_FLOW_DIR)/logs
	@rm -f $@
	$(ECO_ENV) ECO_DB=$(ECO_BASE_ODB) $(OPENROAD) -threads 4 -exit -no_init eco/route.tcl \
	  > $(ECO_FLOW_DIR)/logs/eco_route.log 2>&1 || { \
	  tail -n 40 $(ECO_FLOW_DIR)/logs/eco_route.log; echo "eco-route: failed, log in $(ECO_FLOW_DIR)/logs/eco_route.log"; exit 1; }
	@grep -E '^(eco|eco_route):' $(ECO_FLOW_DIR)/logs/eco_route.log

# HOLD
# One corner and one mode a session (eco/hold.tcl), because the route step's two-corner session mixes the
# corners in axi_clk's latency and leaves the checks into axi_clk out. The new buffers get guides, and the
# route below lays them with the other changed nets.
ECO_HOLD_DB := $(ECO_FLOW_DIR)/7_2_eco_hold.odb
ECO_HOLD_PASSES := "fast func 7_2_eco_route.odb 7_2_hold_fast_func.odb" "fast shift 7_2_hold_fast_func.odb 7_2_hold_fast_shift.odb" \
  "slow func 7_2_hold_fast_shift.odb 7_2_hold_slow_func.odb" "slow shift 7_2_hold_slow_func.odb 7_2_eco_hold.odb"

$(ECO_HOLD_DB): $(ECO_ROUTE_DB) eco/hold.tcl flow/kit_one.tcl flow/eco_extract.tcl constraints/func.sdc constraints/shift.sdc
	@rm -f $@
	@for pass in $(ECO_HOLD_PASSES); do \
	  set -- $$pass; \
	  $(ECO_ENV) HOLD_CORNER=$$1 HOLD_MODE=$$2 HOLD_IN=$$3 HOLD_OUT=$$4 $(OPENROAD) -exit -no_init eco/hold.tcl \
	    > $(ECO_FLOW_DIR)/logs/eco_hold_$$1_$$2.log 2>&1 || { \
	    tail -n 40 $(ECO_FLOW_DIR)/logs/eco_hold_$$1_$$2.log; echo "eco-hold: failed, log in $(ECO_FLOW_DIR)/logs/eco_hold_$$1_$$2.log"; exit 1; }; \
	  grep '^eco_hold:' $(ECO_FLOW_DIR)/logs/eco_hold_$$1_$$2.log; \
	done

eco-hold: $(ECO_HOLD_DB)

ECO_REROUTE_DB := $(ECO_FLOW_DIR)/7_3_reroute.odb

$(ECO_REROUTE_DB): $(ECO_HOLD_DB) eco/reroute.tcl flow/eco_route.tcl flow/eco_route_unwired.tcl flow/eco_route_mend.tcl flow/kit.tcl flow/settings.tcl
	@rm -f $@
	$(ECO_ENV) $(OPENROAD) -exit -no_init eco/reroute.tcl > $(ECO_FLOW_DIR)/logs/eco_reroute.log 2>&1 || { \
	  tail -n 40 $(ECO_FLOW_DIR)/logs/eco_reroute.log; echo "eco-route: the detailed route failed, log in $(ECO_FLOW_DIR)/logs/eco_reroute.log"; exit 1; }
	@grep -E '^eco_(reroute|route):' $(ECO_FLOW_DIR)/logs/eco_reroute.log

eco-route: $(ECO_REROUTE_DB)

# SWAPS
# The last misses after the route, mended by threshold-voltage swaps that change no wire, in the
# functional mode and then in the shift mode, as in the base (flow/eco_swap.tcl takes its folder from FLOW_DIR).
ECO_SWAP_FUNC_DB := $(ECO_FLOW_DIR)/7_4_swap_func.odb
ECO_SWAP_DB := $(ECO_FLOW_DIR)/7_4_swap.odb

$(ECO_SWAP_DB): $(ECO_REROUTE_DB) flow/eco_swap.tcl flow/eco_session.tcl flow/eco_extract.tcl
	@rm -f $@ $(ECO_SWAP_FUNC_DB)
	@mkdir -p $(ECO_FLOW_DIR)/reports
	for pass in "func 7_3_reroute.odb 7_4_swap_func.odb" "shift 7_4_swap_func.odb 7_4_swap.odb"; do \
	  set -- $$pass; \
	  FLOW_DIR=$(ECO_FLOW_DIR) SWAP_MODE=$$1 SWAP_IN=$$2 SWAP_OUT=$$3 TMPDIR=/tmp $(OPENROAD) -exit -no_init flow/eco_swap.tcl \
	    > $(ECO_FLOW_DIR)/logs/eco_swap_$$1.log 2>&1 || { \
	    tail -n 40 $(ECO_FLOW_DIR)/logs/eco_swap_$$1.log; echo "eco-swap: failed, log in $(ECO_FLOW_DIR)/logs/eco_swap_$$1.log"; exit 1; }; \
	  grep '^eco_swap:' $(ECO_FLOW_DIR)/logs/eco_swap_$$1.log; \
	done

eco-swap: $(ECO_SWAP_DB)

# FINAL
$(ECO_FINAL_DB): $(ECO_SWAP_DB) eco/final.tcl
	@rm -f $@
	$(ECO_ENV) $(OPENROAD) -threads 4 -exit -no_init eco/final.tcl > $(ECO_FLOW_DIR)/logs/eco_final.log 2>&1 || { \
	  tail -n 40 $(ECO_FLOW_DIR)/logs/eco_final.log; echo "eco-final: failed, log in $(ECO_FLOW_DIR)/logs/eco_final.log"; exit 1; }
	@grep -E '^(eco:|slow:|fast:)' $(ECO_FLOW_DIR)/logs/eco_final.log

eco-final: $(ECO_FINAL_DB)

# GDS
# flow/gds.py takes its folder from FLOW_DIR, so it streams the revision unedited.
$(ECO_FLOW_DIR)/6_final.gds: $(ECO_FINAL_DB) flow/gds.py flow/kit.tcl
	FLOW_DIR=$(ECO_FLOW_DIR) $(KLAYOUT_PYTHON) flow/gds.py > $(ECO_FLOW_DIR)/logs/eco_gds.log 2>&1 || { \
	  tail -n 40 $(ECO_FLOW_DIR)/logs/eco_gds.log; echo "eco-gds: failed, log in $(ECO_FLOW_DIR)/logs/eco_gds.log"; exit 1; }
	@grep '^gds:' $(ECO_FLOW_DIR)/logs/eco_gds.log

eco-gds: $(ECO_FLOW_DIR)/6_final.gds

# VIEWS
# The revision's hand-off views, made by flow/views.tcl as the base's are (flow/handoff.mk), one corner a session:
# a functional and a shift SDC, the Liberty model and a read-back of both SDC files at each corner, the abstract
# and the netlist with the slow model. The block keeps its name, tuatara_npe, so the files keep the base's names
# in a folder of their own.
ECO_VIEWS_DIR ?= build/eco/views
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS_DIR)/tuatara_npe,.lef .v .gds _slow.lib _typical.lib _fast.lib) \
  $(foreach corner,slow typical fast,$(foreach mode,func shift,$(ECO_VIEWS_DIR)/tuatara_npe_$(mode)_$(corner).sdc))
eco_view_run = FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_REVISION=tuatara_npe_eco VIEW_TARGET=eco-views \
  VIEW_STEP=$(1) VIEW_CORNER=$$corner VIEW_MODE=$(2) VIEW_PARASITICS=$(3) TMPDIR=/tmp \
  $(OPENROAD) -threads 4 -exit -no_init flow/views.tcl > $(ECO_FLOW_DIR)/logs/eco_views_$(1)_$(2)_$$corner.log 2>&1 || { \
  tail -n 40 $(ECO_FLOW_DIR)/logs/eco_views_$(1)_$(2)_$$corner.log; \
  echo "eco-views: $(1) $(2) $$corner failed, log in $(ECO_FLOW_DIR)/logs/eco_views_$(1)_$(2)_$$corner.log"; exit 1; }

eco-views: $(ECO_FLOW_DIR)/6_final.gds
	@mkdir -p $(ECO_VIEWS_DIR)
	@rm -f $(ECO_VIEW_FILES)
	cp $(ECO_FLOW_DIR)/6_final.gds $(ECO_VIEWS_DIR)/tuatara_npe.gds
	@for corner in slow typical fast; do \
	  echo "eco-views: $$corner"; \
	  $(call eco_view_run,sdc,func,extract); \
	  $(call eco_view_run,sdc,shift,spef); \
	  $(call eco_view_run,model,func,spef); \
	  $(call eco_view_run,check,func,spef); \
	  $(call eco_view_run,check,shift,spef); \
	done
	@for file in $(ECO_VIEW_FILES); do \
	  test -s $$file || { echo "eco-views: $$file is missing or empty"; exit 1; }; \
	done
	@echo "eco-views: $(words $(ECO_VIEW_FILES)) files in $(ECO_VIEWS_DIR), 6 SDC files read back with the same worst slacks"

# MACROS AND GRID
# The smallest own check beside sign-off's [frozen] section, which keeps the clock tree, pins and outline: every
# macro and every supply grid shape of the revision's final layout as in the base's (scripts/eco_frozen.tcl). Each
# bad case damages the revision's database in memory before the dump and must fail the compare.
ECO_FROZEN_DIR := $(ECO_FLOW_DIR)/frozen
eco_frozen_dump = FROZEN_DB=$(1) FROZEN_OUT=$(2) CHECK_CASE=$(3) $(OPENROAD) -threads 1 -exit -no_init scripts/eco_frozen.tcl \
  > $(2).log 2>&1 || { cat $(2).log | tail -n 20; echo "FAIL eco-frozen: no dump of $(1)"; exit 1; }; grep '^eco_frozen:' $(2).log
eco_frozen_compare = if cmp -s $(1) $(2); then \
  echo "eco-frozen: PASS, $$(grep -c '^macro' $(1)) macros and $$(grep -c '^grid' $(1)) grid shapes as in the base"; \
  else echo "FAIL eco-frozen: $(2) differs from the base's $(1):"; diff $(1) $(2) | head -n 10; false; fi

eco-frozen-check: $(ECO_FINAL_DB)
	@mkdir -p $(ECO_FROZEN_DIR)
	@$(call eco_frozen_dump,$(ECO_BASE_ODB),$(ECO_FROZEN_DIR)/base.txt,)
	@$(call eco_frozen_dump,$(ECO_FINAL_DB),$(ECO_FROZEN_DIR)/revision.txt,)
	@$(call eco_frozen_compare,$(ECO_FROZEN_DIR)/base.txt,$(ECO_FROZEN_DIR)/revision.txt)

eco-frozen-check-bad: eco-frozen-check
	@for case in tests/cases/eco_frozen_bad/*.tcl; do \
	  name=$$(basename $$case .tcl); out=$(ECO_FROZEN_DIR)/bad_$$name.txt; \
	  $(call eco_frozen_dump,$(ECO_FINAL_DB),$$out,$$case); \
	  if cmp -s $(ECO_FROZEN_DIR)/base.txt $$out; then echo "eco-frozen-check-bad: $$case compared equal, but it must fail"; exit 1; fi; \
	  echo "eco-frozen-check-bad: $$case: FAIL eco-frozen, $$(diff $(ECO_FROZEN_DIR)/base.txt $$out | grep -c '^[<>]') lines differ"; \
	done

# SIGN-OFF
# The configuration names its folders through vars, so the same file judges a revision built elsewhere. The
# revision's scan chains are shifted by the base's own check, called straight so that make -n runs nothing.
ECO_SIGNOFF_CONFIG := signoff/tuatara_npe_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/tuatara_npe_eco
ECO_SIGNOFF_VARS := -D base_flow=$(FLOW_DIR) -D eco_flow=$(ECO_FLOW_DIR) -D eco_views=$(ECO_VIEWS_DIR)

# The revision's own checks are the base's, run on its final layout, with their logs in a folder of their own;
# the bench of the idle-power check runs with +revision=eco. The frozen compare and its bad cases come first.
ECO_CHECKS_DIR := $(ECO_FLOW_DIR)/checks
ECO_OWN_CHECKS := eco-frozen-check eco-frozen-check-bad reset-x-netlist scan-shift slvt-share clock-report idle-power
ECO_CHECK_VARS := CHECKS_DB=$(ECO_FINAL_DB) CLOCK_DB=$(ECO_FINAL_DB) CLOCK_SPEF=$(ECO_FLOW_DIR)/6_final.spef \
  RESET_X_NETLIST=$(ECO_FLOW_DIR)/6_final.v RESET_X_NETLIST_DIR=$(ECO_CHECKS_DIR)/reset_x_netlist \
  CHECKS_DIR=$(ECO_CHECKS_DIR) CELL_MODELS=build/checks/cells/asap7_cells.v
ECO_CHECK_ENV := CHECKS_OUT=$(ECO_CHECKS_DIR) BENCH_PLUSARGS=+revision=eco

eco-own-checks: build/checks/cells/asap7_cells.v
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(ECO_CHECK_ENV) $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "revision's own checks failed:$$failed"; exit 1; fi; \
	echo "revision's own checks passed: $(ECO_OWN_CHECKS)"

# The sign-off run, then every own check of the revision, each run even when one before it fails.
eco-signoff: $(ECO_FLOW_DIR)/6_final.gds eco-views build/checks/cells/asap7_cells.v
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_VARS) --out $(ECO_SIGNOFF_OUT) -j $(JOBS) $(ECO_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status
