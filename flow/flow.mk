FLOW_DIR ?= build/flow
FLOW_STAMPS := $(FLOW_DIR)/stamps
FLOW_LOGS := $(FLOW_DIR)/logs
LOCATORS ?=
OPENROAD ?= openroad
YOSYS ?= yosys

# STAGE HASHES
# A stage reruns when the hash of its inputs changes, never on file times: build/ outlives the checkout.
# Each hash takes in the one before it, so a change restarts the flow from the stage that it touches.
flow_chain = $(shell echo '$(1)' | cat - $(2) | sha256sum | cut -c1-16)

RTL_SOURCES := $(wildcard design.json) $(sort $(wildcard rtl/*.sv rtl/*.svh rtl/*.v))
SYNTH_HASH := $(shell (echo LOCATORS=$(LOCATORS); cat $(RTL_SOURCES) flow/synth.tcl) | sha256sum | cut -c1-16)
FLOORPLAN_HASH := $(call flow_chain,$(SYNTH_HASH),flow/kit.tcl flow/settings.tcl flow/floorplan.tcl flow/scan.tcl constraints/func.sdc)
PDN_HASH := $(call flow_chain,$(FLOORPLAN_HASH),flow/kit.tcl flow/settings.tcl flow/pdn.tcl)
PLACE_HASH := $(call flow_chain,$(PDN_HASH),flow/kit.tcl flow/settings.tcl flow/place.tcl flow/scan.tcl flow/picture.py \
  constraints/func.sdc constraints/shift.sdc)
CTS_HASH := $(call flow_chain,$(PLACE_HASH),flow/kit.tcl flow/settings.tcl flow/cts.tcl constraints/func.sdc)
HOLD_HASH := $(call flow_chain,$(CTS_HASH),flow/settings.tcl flow/hold.tcl constraints/func.sdc constraints/shift.sdc)
GRT_HASH := $(call flow_chain,$(HOLD_HASH),flow/kit.tcl flow/settings.tcl flow/global_route.tcl constraints/func.sdc)
ROUTE_HASH := $(call flow_chain,$(GRT_HASH),flow/kit.tcl flow/settings.tcl flow/detail_route.tcl constraints/func.sdc)
ECO_CLOCK_HASH := $(call flow_chain,$(ROUTE_HASH),flow/kit.tcl flow/settings.tcl flow/eco_clock.tcl flow/eco_session.tcl flow/eco_extract.tcl \
  flow/eco_place_route.tcl flow/eco_route.tcl constraints/func.sdc)
ECO_PORTS_HASH := $(call flow_chain,$(ECO_CLOCK_HASH),flow/kit.tcl flow/settings.tcl flow/eco_ports.tcl flow/eco_session.tcl flow/eco_extract.tcl \
  flow/eco_place_route.tcl flow/eco_route.tcl constraints/shift.sdc)
ECO_HASH := $(call flow_chain,$(ECO_PORTS_HASH),flow/kit.tcl flow/settings.tcl flow/eco.tcl flow/eco_session.tcl flow/eco_extract.tcl \
  flow/eco_place_route.tcl flow/eco_route.tcl constraints/func.sdc)
REROUTE_HASH := $(call flow_chain,$(ECO_HASH),flow/kit.tcl flow/settings.tcl flow/eco_reroute.tcl flow/eco_route_unwired.tcl flow/eco_route_mend.tcl \
  flow/eco_route.tcl)
MACRO_CLOCK_HASH := $(call flow_chain,$(REROUTE_HASH),flow/kit_one.tcl flow/settings.tcl flow/eco_macro_clock.tcl flow/eco_session.tcl \
  flow/eco_extract.tcl flow/eco_place_route.tcl flow/eco_route.tcl constraints/func.sdc)
SWAP_FUNC_HASH := $(call flow_chain,$(MACRO_CLOCK_HASH),flow/kit.tcl flow/settings.tcl flow/eco_swap.tcl flow/eco_session.tcl \
  flow/eco_extract.tcl constraints/func.sdc)
SWAP_SHIFT_HASH := $(call flow_chain,$(SWAP_FUNC_HASH),flow/kit.tcl flow/settings.tcl flow/eco_swap.tcl flow/eco_session.tcl \
  flow/eco_extract.tcl constraints/shift.sdc)
PORT_CLOCK_HASH := $(call flow_chain,$(SWAP_SHIFT_HASH),flow/kit.tcl flow/kit_one.tcl flow/settings.tcl flow/eco_port_clock.tcl \
  flow/eco_session.tcl flow/eco_extract.tcl flow/eco_route.tcl constraints/func.sdc)
FIX_HASH := $(call flow_chain,$(PORT_CLOCK_HASH),flow/kit.tcl flow/settings.tcl flow/eco_fix.tcl flow/eco_session.tcl \
  flow/eco_extract.tcl flow/eco_route.tcl constraints/func.sdc)
HOLD_FAST_HASH := $(call flow_chain,$(FIX_HASH),flow/kit.tcl flow/kit_one.tcl flow/settings.tcl flow/eco_fix_hold.tcl \
  flow/eco_session.tcl flow/eco_extract.tcl flow/eco_route.tcl constraints/shift.sdc)
HOLD_SLOW_HASH := $(call flow_chain,$(HOLD_FAST_HASH),flow/kit.tcl flow/kit_one.tcl flow/settings.tcl flow/eco_fix_hold.tcl \
  flow/eco_session.tcl flow/eco_extract.tcl flow/eco_route.tcl constraints/shift.sdc)
FINAL_HASH := $(call flow_chain,$(HOLD_SLOW_HASH),flow/kit.tcl flow/settings.tcl flow/final.tcl constraints/func.sdc)

SYNTH_STAMP := $(FLOW_STAMPS)/synth.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_HASH)
PDN_STAMP := $(FLOW_STAMPS)/pdn.$(PDN_HASH)
PLACE_STAMP := $(FLOW_STAMPS)/place.$(PLACE_HASH)
CTS_STAMP := $(FLOW_STAMPS)/cts.$(CTS_HASH)
HOLD_STAMP := $(FLOW_STAMPS)/hold.$(HOLD_HASH)
GRT_STAMP := $(FLOW_STAMPS)/grt.$(GRT_HASH)
ROUTE_STAMP := $(FLOW_STAMPS)/route.$(ROUTE_HASH)
FINAL_STAMP := $(FLOW_STAMPS)/final.$(FINAL_HASH)
ECO_CLOCK_STAMP := $(FLOW_STAMPS)/eco_clock.$(ECO_CLOCK_HASH)
ECO_PORTS_STAMP := $(FLOW_STAMPS)/eco_ports.$(ECO_PORTS_HASH)
ECO_STAMP := $(FLOW_STAMPS)/eco.$(ECO_HASH)
REROUTE_STAMP := $(FLOW_STAMPS)/reroute.$(REROUTE_HASH)
MACRO_CLOCK_STAMP := $(FLOW_STAMPS)/macro_clock.$(MACRO_CLOCK_HASH)
SWAP_FUNC_STAMP := $(FLOW_STAMPS)/swap_func.$(SWAP_FUNC_HASH)
SWAP_SHIFT_STAMP := $(FLOW_STAMPS)/swap_shift.$(SWAP_SHIFT_HASH)
PORT_CLOCK_STAMP := $(FLOW_STAMPS)/port_clock.$(PORT_CLOCK_HASH)
FIX_STAMP := $(FLOW_STAMPS)/fix.$(FIX_HASH)
HOLD_FAST_STAMP := $(FLOW_STAMPS)/hold_fast.$(HOLD_FAST_HASH)
HOLD_SLOW_STAMP := $(FLOW_STAMPS)/hold_slow.$(HOLD_SLOW_HASH)

# A stamp counts only while the stage's result is still there.
$(if $(wildcard $(FLOW_DIR)/1_synth.v),,$(shell rm -f $(FLOW_STAMPS)/synth.*))
$(if $(wildcard $(FLOW_DIR)/2_1_floorplan.odb),,$(shell rm -f $(FLOW_STAMPS)/floorplan.*))
$(if $(wildcard $(FLOW_DIR)/2_2_pdn.odb),,$(shell rm -f $(FLOW_STAMPS)/pdn.*))
$(if $(wildcard $(FLOW_DIR)/3_place.odb),,$(shell rm -f $(FLOW_STAMPS)/place.*))
$(if $(wildcard $(FLOW_DIR)/4_4_core_hold.odb),,$(shell rm -f $(FLOW_STAMPS)/cts.*))
$(if $(wildcard $(FLOW_DIR)/4_cts.odb),,$(shell rm -f $(FLOW_STAMPS)/hold.*))
$(if $(wildcard $(FLOW_DIR)/5_1_global.odb),,$(shell rm -f $(FLOW_STAMPS)/grt.*))
$(if $(wildcard $(FLOW_DIR)/5_2_route.odb),,$(shell rm -f $(FLOW_STAMPS)/route.*))
$(if $(wildcard $(FLOW_DIR)/5_3_clock.odb),,$(shell rm -f $(FLOW_STAMPS)/eco_clock.*))
$(if $(wildcard $(FLOW_DIR)/5_3_ports.odb),,$(shell rm -f $(FLOW_STAMPS)/eco_ports.*))
$(if $(wildcard $(FLOW_DIR)/5_3_eco.odb),,$(shell rm -f $(FLOW_STAMPS)/eco.*))
$(if $(wildcard $(FLOW_DIR)/5_4_reroute.odb),,$(shell rm -f $(FLOW_STAMPS)/reroute.*))
$(if $(wildcard $(FLOW_DIR)/5_4_macro_clock.odb),,$(shell rm -f $(FLOW_STAMPS)/macro_clock.*))
$(if $(wildcard $(FLOW_DIR)/5_5_swap_func.odb),,$(shell rm -f $(FLOW_STAMPS)/swap_func.*))
$(if $(wildcard $(FLOW_DIR)/5_5_swap_shift.odb),,$(shell rm -f $(FLOW_STAMPS)/swap_shift.*))
$(if $(wildcard $(FLOW_DIR)/5_5_port_clock.odb),,$(shell rm -f $(FLOW_STAMPS)/port_clock.*))
$(if $(wildcard $(FLOW_DIR)/5_5_fix.odb),,$(shell rm -f $(FLOW_STAMPS)/fix.*))
$(if $(wildcard $(FLOW_DIR)/5_6_hold_fast.odb),,$(shell rm -f $(FLOW_STAMPS)/hold_fast.*))
$(if $(wildcard $(FLOW_DIR)/5_7_hold_slow.odb),,$(shell rm -f $(FLOW_STAMPS)/hold_slow.*))
$(if $(wildcard $(FLOW_DIR)/6_final.odb),,$(shell rm -f $(FLOW_STAMPS)/final.*))

FLOW_ENV := FLOW_DIR=$(FLOW_DIR) LOCATORS=$(LOCATORS) TMPDIR=/tmp

# Runs one stage with its log, and shows the end of the log when it fails.
define flow_run
	@mkdir -p $(FLOW_STAMPS) $(FLOW_LOGS) $(FLOW_DIR)/reports
	@echo "flow: $(1)"
	@$(FLOW_ENV) $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -n 40 $(FLOW_LOGS)/$(1).log; echo "flow: $(1) failed, log in $(FLOW_LOGS)/$(1).log"; exit 1; }
	@rm -f $(FLOW_STAMPS)/$(1).*
	@touch $@
endef

.PHONY: synth floorplan pdn place cts hold grt route eco-clock eco-ports eco reroute macro-clock swap-func swap-shift port-clock fix hold-fast hold-slow final check-floorplan check-floorplan-bad early

# STAGES
synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
pdn: $(PDN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
hold: $(HOLD_STAMP)
grt: $(GRT_STAMP)
route: $(ROUTE_STAMP)
eco-clock: $(ECO_CLOCK_STAMP)
eco-ports: $(ECO_PORTS_STAMP)
eco: $(ECO_STAMP)
reroute: $(REROUTE_STAMP)
macro-clock: $(MACRO_CLOCK_STAMP)
swap-func: $(SWAP_FUNC_STAMP)
swap-shift: $(SWAP_SHIFT_STAMP)
port-clock: $(PORT_CLOCK_STAMP)
fix: $(FIX_STAMP)
hold-fast: $(HOLD_FAST_STAMP)
hold-slow: $(HOLD_SLOW_STAMP)
final: $(FINAL_STAMP)

$(SYNTH_STAMP):
	$(call flow_run,synth,$(YOSYS) -c flow/synth.tcl)

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	$(call flow_run,floorplan,$(OPENROAD) -exit -no_init flow/floorplan.tcl)

$(PDN_STAMP): | $(FLOORPLAN_STAMP)
	$(call flow_run,pdn,$(OPENROAD) -exit -no_init flow/pdn.tcl)

$(PLACE_STAMP): | $(PDN_STAMP)
	$(call flow_run,place,$(OPENROAD) -exit -no_init flow/place.tcl)

$(CTS_STAMP): | $(PLACE_STAMP)
	$(call flow_run,cts,$(OPENROAD) -exit -no_init flow/cts.tcl)

$(HOLD_STAMP): | $(CTS_STAMP)
	$(call flow_run,hold,sh -c 'HOLD_MODE=func $(OPENROAD) -exit -no_init flow/hold.tcl && HOLD_MODE=shift $(OPENROAD) -exit -no_init flow/hold.tcl')

$(GRT_STAMP): | $(HOLD_STAMP)
	$(call flow_run,grt,$(OPENROAD) -exit -no_init flow/global_route.tcl)

$(ROUTE_STAMP): | $(GRT_STAMP)
	$(call flow_run,route,$(OPENROAD) -exit -no_init flow/detail_route.tcl)

# The timing ECO on the routed database, in three passes: the clock edits and port hold in shift, each routing
# the nets that it changes, then slew, setup and hold repair on extracted wires, whose changed nets the next
# stage routes. Every route of the ECO is the ECO route step (flow/eco_route.tcl): only the changed nets are
# routed, every other wire is kept, and the router's own check of the block judges each round.
$(ECO_CLOCK_STAMP): | $(ROUTE_STAMP)
	$(call flow_run,eco_clock,$(OPENROAD) -exit -no_init flow/eco_clock.tcl)

$(ECO_PORTS_STAMP): | $(ECO_CLOCK_STAMP)
	$(call flow_run,eco_ports,$(OPENROAD) -exit -no_init flow/eco_ports.tcl)

$(ECO_STAMP): | $(ECO_PORTS_STAMP)
	$(call flow_run,eco,$(OPENROAD) -exit -no_init flow/eco.tcl)

$(REROUTE_STAMP): | $(ECO_STAMP)
	$(call flow_run,reroute,$(OPENROAD) -exit -no_init flow/eco_reroute.tcl)

# The last violations after the route, each pass on its own extraction. First threshold-voltage swaps alone,
# which change no wire (flow/eco_swap.tcl): setup, slew and hold in the functional mode, then hold in the
# shift mode. Then what the swaps left, and the nets at the router's last markers, with only the changed nets
# routed: slew, setup and hold in the functional mode (flow/eco_fix.tcl), then hold in the shift mode at FF
# and at SS, each corner in a session of its own (flow/eco_fix_hold.tcl). A pass that finds nothing to mend
# routes nothing. Before the routed passes, the port registers that are still early at SS get a buffer in front
# of their clock pins, timed at that corner alone (flow/eco_port_clock.tcl), so that the repairs after it see them.
# The FIFO gates' tap net left the far gates' memories clocked up to 55 ps after the mean leaf at FF; the late
# gates get a driver of their own where the paths into their memories have the setup to spare
# (flow/eco_macro_clock.tcl): the room at SS first, then the move at FF, each corner in a session of its own.
$(MACRO_CLOCK_STAMP): | $(REROUTE_STAMP)
	$(call flow_run,macro_clock,sh -c 'MACRO_CLOCK_STEP=room $(OPENROAD) -exit -no_init flow/eco_macro_clock.tcl && \
	  MACRO_CLOCK_STEP=move $(OPENROAD) -exit -no_init flow/eco_macro_clock.tcl')

$(SWAP_FUNC_STAMP): | $(MACRO_CLOCK_STAMP)
	$(call flow_run,swap_func,SWAP_MODE=func SWAP_IN=5_4_macro_clock.odb SWAP_OUT=5_5_swap_func.odb \
	  $(OPENROAD) -exit -no_init flow/eco_swap.tcl)

$(SWAP_SHIFT_STAMP): | $(SWAP_FUNC_STAMP)
	$(call flow_run,swap_shift,SWAP_MODE=shift SWAP_IN=5_5_swap_func.odb SWAP_OUT=5_5_swap_shift.odb \
	  $(OPENROAD) -exit -no_init flow/eco_swap.tcl)

$(PORT_CLOCK_STAMP): | $(SWAP_SHIFT_STAMP)
	$(call flow_run,port_clock,FIX_IN=5_5_swap_shift.odb FIX_OUT=5_5_port_clock.odb \
	  $(OPENROAD) -exit -no_init flow/eco_port_clock.tcl)

$(FIX_STAMP): | $(PORT_CLOCK_STAMP)
	$(call flow_run,fix,FIX_MODE=func FIX_IN=5_5_port_clock.odb FIX_OUT=5_5_fix.odb FIX_DRC=$(FLOW_DIR)/reports/eco_reroute_drc.rpt \
	  $(OPENROAD) -exit -no_init flow/eco_fix.tcl)

$(HOLD_FAST_STAMP): | $(FIX_STAMP)
	$(call flow_run,hold_fast,HOLD_CORNER=fast FIX_IN=5_5_fix.odb FIX_OUT=5_6_hold_fast.odb \
	  $(OPENROAD) -exit -no_init flow/eco_fix_hold.tcl)

$(HOLD_SLOW_STAMP): | $(HOLD_FAST_STAMP)
	$(call flow_run,hold_slow,HOLD_CORNER=slow FIX_IN=5_6_hold_fast.odb FIX_OUT=5_7_hold_slow.odb \
	  $(OPENROAD) -exit -no_init flow/eco_fix_hold.tcl)

$(FINAL_STAMP): | $(HOLD_SLOW_STAMP)
	$(call flow_run,final,$(OPENROAD) -exit -no_init flow/final.tcl)

# CHECKS
check-floorplan: place
	$(FLOW_ENV) $(OPENROAD) -threads 1 -exit -no_init scripts/check_floorplan.tcl

# Each bad case must fail one of the checks. A case that passes, or stops with a Tcl error instead of a
# FAIL line, fails the target.
check-floorplan-bad: place
	@mkdir -p $(FLOW_LOGS)
	@for case in tests/cases/floorplan_bad/*.tcl; do \
	  log=$(FLOW_LOGS)/check_floorplan_$$(basename $$case .tcl).log; \
	  if $(FLOW_ENV) CHECK_CASE=$$case $(OPENROAD) -threads 1 -exit -no_init scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "check-floorplan-bad: $$case passed, but it must fail"; exit 1; \
	  fi; \
	  if ! grep -q '^FAIL' $$log || grep -q '^Error' $$log; then \
	    echo "check-floorplan-bad: $$case did not fail a check, see $$log"; exit 1; \
	  fi; \
	  echo "check-floorplan-bad: $$case: $$(grep -m1 '^FAIL' $$log)"; \
	done

early: place
	signoff run signoff/tuatara_npe.toml --early $(FLOW_DIR)/3_place.odb
