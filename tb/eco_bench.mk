# RESERVE RUNS
# They run on both revisions: on the base the reserve must read zero and change nothing.
ECO_BENCH_RUNS := test=reserve_table test=reserve_sweep test=reserve_recirc test=reserve_write \
                  test=reserve_over test=reserve_core_reset test=reserve_axi_reset
ECO_RTL_DIR ?= build/eco/rtl
RESERVE_BENCH_DIR := build/eco/tb_reserve
RESERVE_BENCH_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(wildcard rtl/*.sv))

# tables writes a reserve, so it is the one base run whose ports may differ between revisions
DIGEST_RUNS := $(filter-out test=tables,$(BENCH_RUNS))

.PHONY: eco-bench bench-reserve

bench-reserve:
	@$(MAKE) --no-print-directory bench BENCH_RUNS="$(ECO_BENCH_RUNS)"

# The base runs and the reserve runs on the patched RTL with +revision=eco. A base run writes no reserve
# but in tables, so each other one must give the base RTL's outputs at every edge, compared as digests.
# tb/npe_reserve_check.sv holds the reserve write strobe low through both resets.
eco-bench: eco-rtl
	@$(MAKE) --no-print-directory bench-build BENCH_JOBS=2
	@status=0; \
	$(MAKE) --no-print-directory bench BENCH_DIR=$(RESERVE_BENCH_DIR) BENCH_RTL="$(RESERVE_BENCH_RTL)" BENCH_JOBS=2 \
	  BENCH_CHECKS=tb/npe_reserve_check.sv \
	  BENCH_RUNS="$(BENCH_RUNS) $(ECO_BENCH_RUNS)" BENCH_FLAGS="+revision=eco +digest $(BENCH_FLAGS)" || status=1; \
	mkdir -p $(RESERVE_BENCH_DIR)/base; \
	for run in $(DIGEST_RUNS); do \
	  $(BENCH_BINARY) $$(echo "+$$run" | sed "s/,/ +/g") +period_ns=$(BENCH_PERIOD_NS) +digest \
	    > $(RESERVE_BENCH_DIR)/base/$$run.log 2>&1; \
	  base=$$(grep -h '^port digest' $(RESERVE_BENCH_DIR)/base/$$run.log); \
	  revision=$$(grep -h '^port digest' $(RESERVE_BENCH_DIR)/$$run.log); \
	  if [ -n "$$base" ] && [ "$$base" = "$$revision" ]; then verdict=same; else verdict=DIFFERS; status=1; fi; \
	  printf "%-22s %-7s ports against the base RTL, reserve 0\n" $$run $$verdict; \
	done; \
	exit $$status

# The entry-count check of tb/npe_reserve_check.sv must report a count that leaves out the dispatch's pops.
ENTRIES_BAD_DIR := build/eco/tb_entries_bad
eco-entries-check-bad: eco-rtl
	@mkdir -p $(ENTRIES_BAD_DIR)/rtl
	@cp $(ECO_RTL_DIR)/*.sv $(ENTRIES_BAD_DIR)/rtl/
	@sed -i "s/end else if (write \&\& !disp_pop) begin/end else if (write) begin/; s/end else if (disp_pop \&\& !write) begin/end else if (1'b0) begin/" \
	  $(ENTRIES_BAD_DIR)/rtl/npe_fifo.sv
	@grep -q "end else if (write) begin" $(ENTRIES_BAD_DIR)/rtl/npe_fifo.sv && grep -q "end else if (1'b0) begin" $(ENTRIES_BAD_DIR)/rtl/npe_fifo.sv || { \
	  echo "eco-entries-check-bad: the bad copy of npe_fifo.sv was not made"; exit 1; }
	@if $(MAKE) --no-print-directory bench BENCH_DIR=$(ENTRIES_BAD_DIR) \
	    BENCH_RTL="$(patsubst rtl/%,$(ENTRIES_BAD_DIR)/rtl/%,$(wildcard rtl/*.sv))" BENCH_CHECKS=tb/npe_reserve_check.sv \
	    BENCH_RUNS="test=reserve_table" BENCH_FLAGS="+revision=eco" > $(ENTRIES_BAD_DIR)/run.log 2>&1; then \
	  echo "eco-entries-check-bad: the run with the bad count passed, but it must fail"; exit 1; \
	fi
	@grep -q "FIFO entry count" $(ENTRIES_BAD_DIR)/test=reserve_table.log || { \
	  echo "eco-entries-check-bad: the run failed without the entry-count report, see $(ENTRIES_BAD_DIR)"; exit 1; }
	@echo "eco-entries-check-bad: $$(grep -m1 'FIFO entry count' $(ENTRIES_BAD_DIR)/test=reserve_table.log)"
