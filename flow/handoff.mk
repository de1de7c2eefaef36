FLOW_DIR ?= build/flow
VIEWS_DIR ?= build/views
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEW_PARASITICS ?= extract

.PHONY: gds views check-views-sdc-bad integrator-check integrator-check-bad check-gds-bad picture

# FINAL LAYOUT
# A flow folder with a final database but no stamp of the final stage is a copy of a finished layout, and its
# database is taken as it is: no stage runs, and the stream gets a DEF written from the database.
FLOW_COPY ?= $(if $(wildcard $(FLOW_DIR)/6_final.odb),$(if $(wildcard $(FLOW_STAMPS)/final.*),,yes))

ifeq ($(FLOW_COPY),)
$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef: | $(FINAL_STAMP)
	@test -s $@ || { echo "flow: the final stage wrote no $@"; exit 1; }
else
$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/6_final.odb
	$(call flow_run,views_def,VIEW_STEP=def VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -threads 4 -exit -no_init flow/views.tcl)
endif

# GDS
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def flow/gds.py flow/kit.tcl
	$(call flow_run,gds,$(KLAYOUT_PYTHON) flow/gds.py)

# VIEWS
# VIEW_PARASITICS=placement makes views from a database without routing, with placement estimates and no SPEF.
# Each corner has a functional and a shift SDC, a Liberty model and a read-back check of both SDC files.
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_DB := $(FLOW_DIR)/6_final.odb
VIEW_SDC_FILES := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/tuatara_npe_$(mode)_$(corner).sdc))
VIEW_CHECKS := $(patsubst $(VIEWS_DIR)/%.sdc,$(VIEWS_DIR)/reports/%.check,$(VIEW_SDC_FILES))
VIEW_FILES := $(addprefix $(VIEWS_DIR)/tuatara_npe,.lef .v .gds $(VIEW_CORNERS:%=_%.lib)) $(VIEW_SDC_FILES)
ifeq ($(VIEW_PARASITICS),extract)
  VIEW_FILES += $(VIEW_CORNERS:%=$(VIEWS_DIR)/tuatara_npe_%.spef)
  VIEW_SPEF := $(VIEWS_DIR)/tuatara_npe_%.spef
  VIEW_LATER_PARASITICS := spef
else
  VIEW_SPEF :=
  VIEW_LATER_PARASITICS := $(VIEW_PARASITICS)
endif
view_run = VIEW_STEP=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEW_PARASITICS=$(4) VIEWS_DIR=$(VIEWS_DIR) \
  $(OPENROAD) -threads 4 -exit -no_init flow/views.tcl

views: $(VIEW_FILES) $(VIEW_CHECKS)
	@for file in $(VIEW_FILES) $(VIEW_CHECKS); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS_DIR), $(words $(VIEW_CHECKS)) SDC files read back with the same worst slacks"

# The functional session of a corner extracts and writes its SPEF, and the other sessions read it. Files that a
# session writes together are grouped targets, so that their times in the session don't call for it again.
view_model = $(call flow_run,views_model_$(1),$(call view_run,model,$(1),func,$(VIEW_LATER_PARASITICS)))

$(VIEWS_DIR)/tuatara_npe_func_%.sdc $(VIEW_SPEF): $(VIEW_DB) flow/views.tcl constraints/func.sdc
	@rm -f $@
	$(call flow_run,views_sdc_func_$*,$(call view_run,sdc,$*,func,$(VIEW_PARASITICS)))

$(VIEWS_DIR)/tuatara_npe_shift_%.sdc: $(VIEW_DB) flow/views.tcl constraints/shift.sdc $(VIEW_SPEF) \
    | $(VIEWS_DIR)/tuatara_npe_func_%.sdc
	@rm -f $@
	$(call flow_run,views_sdc_shift_$*,$(call view_run,sdc,$*,shift,$(VIEW_LATER_PARASITICS)))

$(VIEWS_DIR)/tuatara_npe_%.lib: $(VIEW_DB) flow/views.tcl $(VIEWS_DIR)/tuatara_npe_func_%.sdc $(VIEW_SPEF) \
    | $(VIEWS_DIR)/tuatara_npe_shift_%.sdc
	@rm -f $@
	$(call view_model,$*)

# The abstract and the netlist come with the slow model.
$(VIEWS_DIR)/tuatara_npe_slow.lib $(VIEWS_DIR)/tuatara_npe.lef $(VIEWS_DIR)/tuatara_npe.v &: $(VIEW_DB) flow/views.tcl \
    $(VIEWS_DIR)/tuatara_npe_func_slow.sdc $(subst %,slow,$(VIEW_SPEF)) | $(VIEWS_DIR)/tuatara_npe_shift_slow.sdc
	@rm -f $(VIEWS_DIR)/tuatara_npe_slow.lib
	$(call view_model,slow)

$(VIEWS_DIR)/reports/tuatara_npe_func_%.check: $(VIEWS_DIR)/tuatara_npe_func_%.sdc | $(VIEWS_DIR)/tuatara_npe_%.lib
	@rm -f $@
	$(call flow_run,views_check_func_$*,$(call view_run,check,$*,func,$(VIEW_LATER_PARASITICS)))

$(VIEWS_DIR)/reports/tuatara_npe_shift_%.check: $(VIEWS_DIR)/tuatara_npe_shift_%.sdc \
    | $(VIEWS_DIR)/reports/tuatara_npe_func_%.check
	@rm -f $@
	$(call flow_run,views_check_shift_$*,$(call view_run,check,$*,shift,$(VIEW_LATER_PARASITICS)))

# The sessions run one after another, the stream first and then corner by corner, so that make -j stays
# within four threads.
$(VIEWS_DIR)/tuatara_npe_func_slow.sdc: | $(FLOW_DIR)/6_final.gds
$(VIEWS_DIR)/tuatara_npe_func_typical.sdc: | $(VIEWS_DIR)/reports/tuatara_npe_shift_slow.check
$(VIEWS_DIR)/tuatara_npe_func_fast.sdc: | $(VIEWS_DIR)/reports/tuatara_npe_shift_typical.check

$(VIEWS_DIR)/tuatara_npe.gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# CHECKS
# Each bad SDC must fail the read-back check of the slow functional view with a FAIL line. A .sed case is
# applied to the written SDC first, so it passes the text check and must fail on the slacks.
VIEW_BAD_DIR := $(VIEWS_DIR)/reports/bad

check-views-sdc-bad: $(VIEWS_DIR)/reports/tuatara_npe_func_slow.check
	@mkdir -p $(VIEW_BAD_DIR)
	@for case in tests/cases/views_sdc_bad/*.sdc tests/cases/views_sdc_bad/*.sed; do \
	  name=$$(basename $$case); sdc=$(VIEW_BAD_DIR)/$${name%.*}.sdc; log=$(VIEW_BAD_DIR)/$${name%.*}.log; \
	  case $$case in *.sed) sed -f $$case $(VIEWS_DIR)/tuatara_npe_func_slow.sdc > $$sdc ;; *) cp $$case $$sdc ;; esac; \
	  if $(FLOW_ENV) VIEW_SDC=$$sdc $(call view_run,check,slow,func,$(VIEW_LATER_PARASITICS)) > $$log 2>&1; then \
	    echo "check-views-sdc-bad: $$case passed, but it must fail"; exit 1; \
	  fi; \
	  if ! grep -q '^FAIL' $$log || grep -q '^Error' $$log; then \
	    echo "check-views-sdc-bad: $$case did not fail a check, see $$log"; exit 1; \
	  fi; \
	  echo "check-views-sdc-bad: $$case: $$(grep -m1 '^FAIL' $$log)"; \
	done

# INTEGRATOR LOAD TEST
# The views as a chip would take them, one corner a session, with nothing built first: a missing view is a
# failure of the test. Each run must end on its PASS line after a complete PORT BUDGETS section.
INTEGRATOR_DIR ?= build/integrator
INTEGRATOR_CORNERS ?= slow typical fast
integrator_run = INTEGRATOR_CORNER=$(1) INTEGRATOR_DIR=$(INTEGRATOR_DIR) VIEWS_DIR=$(VIEWS_DIR) CHECK_CASE=$(2) \
  $(OPENROAD) -threads 4 -exit -no_init scripts/integrator_check.tcl

integrator-check:
	@mkdir -p $(INTEGRATOR_DIR)
	@status=0; \
	for corner in $(INTEGRATOR_CORNERS); do \
	  log=$(INTEGRATOR_DIR)/integrator_$$corner.log; \
	  $(call integrator_run,$$corner,) > $$log 2>&1 || status=1; \
	  grep -E '^(integrator:|FAIL)' $$log; \
	  sed -n '/^PORT BUDGETS/,/^INTEGRATOR/p' $$log; \
	  if ! grep -q "^PORT BUDGETS $$corner" $$log || ! grep -q "^INTEGRATOR PASS $$corner" $$log; then \
	    grep -q '^FAIL' $$log || echo "FAIL $$corner: the run stopped without a verdict, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# Each bad case must stop the slow run with a FAIL line and a non-zero exit, not with a Tcl error.
integrator-check-bad:
	@mkdir -p $(INTEGRATOR_DIR)
	@for case in tests/cases/integrator_bad/*.tcl; do \
	  log=$(INTEGRATOR_DIR)/integrator_bad_$$(basename $$case .tcl).log; \
	  if $(call integrator_run,slow,$$case) > $$log 2>&1; then \
	    echo "integrator-check-bad: $$case passed, but it must fail"; exit 1; \
	  fi; \
	  if ! grep -q '^FAIL' $$log || grep -q '^Error' $$log; then \
	    echo "integrator-check-bad: $$case did not fail a check, see $$log"; exit 1; \
	  fi; \
	  echo "integrator-check-bad: $$case: $$(grep -m1 '^FAIL' $$log)"; \
	done

# Each bad case must stop the stream with an ERROR line. A case that streams, or stops on a traceback instead,
# fails the target.
check-gds-bad:
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/gds_bad
	@for case in tests/cases/gds_bad/*.def; do \
	  name=$$(basename $$case .def); \
	  log=$(FLOW_DIR)/logs/gds_bad_$$name.log; \
	  if $(KLAYOUT_PYTHON) flow/gds.py --def $$case --gds $(FLOW_DIR)/gds_bad/$$name.gds > $$log 2>&1; then \
	    echo "check-gds-bad: $$case streamed, but it must fail"; exit 1; \
	  fi; \
	  if ! grep -q '^gds: ERROR' $$log || grep -q '^Traceback' $$log; then \
	    echo "check-gds-bad: $$case did not fail a check, see $$log"; exit 1; \
	  fi; \
	  echo "check-gds-bad: $$case: $$(grep -m1 '^gds: ERROR' $$log)"; \
	done

# PICTURE
# The final layout's macros, cells by unit and pins, committed as runs/flow_route.png.
picture: runs/flow_route.png

runs/flow_route.png: $(FLOW_DIR)/6_final.def flow/block_picture.py
	klayout -zz -rd def_file=$(FLOW_DIR)/6_final.def -rd png_file=$@ -r flow/block_picture.py
