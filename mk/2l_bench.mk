# RELEASE 2.0 BENCH
# Every bench case of the two-lane copy with the RTL's assertions evaluated, at most four simulations at once. The
# workload run must read LANES as 2 and keep the frame interval within the goal of the locked limits.
L2_BENCH_DIR := $(L2_DIR)/bench
L2_BENCH_COPY = $(L2_RELEASE),$(L2_DIR)/design.json,$(L2_SOURCE)
L2_BENCH_LOG := $(L2_BENCH_DIR)/$(L2_RELEASE)/workload.log
L2_BENCH_LANES := 2
L2_BENCH_FRAME_CYCLES := 2700

.PHONY: 2l-bench 2l-bench-figures 2l-bench-bad

# ODD-BIN CASE
# Lane 1 takes only odd bins, and every other bench case has its tones on even bins, so lane 1 sees no tone in them.
# The folded run of the design file takes the committed odd-bin case after its own (mk/2l.mk), and the comparison,
# mk/2l_lp.mk runs it in the comparison, the gate check and the mutants.
L2_ODD_CASES := $(CURDIR)/tests/cases
L2_ODD_CASE := tests/cases/odd_bins/frame.hex

2l-bench: ASSERTIONS_JOBS := $(L2_SIM_JOBS)
2l-bench: $(L2_DIR)/design.json $(L2_ODD_CASE)
	$(call assertions_check,$(L2_BENCH_DIR),$(L2_BENCH_COPY))
	@log=$(L2_BENCH_DIR)/$(L2_RELEASE)/folded.log; grep -q '^case folded: ' $$log && grep -q '^case odd_bins: ' $$log \
	  || { echo "$@: the folded run did not take both cases, see $$log"; exit 1; }
	@echo "$(L2_RELEASE)  folded       took the odd-bin case after its own"
	@$(MAKE) --no-print-directory 2l-bench-figures

# Both figures of a workload log, each printed and held to its goal.
2l-bench-figures:
	@log=$(L2_BENCH_LOG); status=0; \
	  lanes=$$(sed -n 's/^FIGURE lanes //p' $$log); cycles=$$(sed -n 's/^FIGURE frame_cycles //p' $$log); \
	  test $$(echo $$lanes | wc -w) = 1 -a $$(echo $$cycles | wc -w) = 1 \
	    || { echo "$@: no single lanes and frame_cycles figure in $$log"; exit 1; }; \
	  echo "$@: LANES reads $$lanes, frame interval $$cycles clk_d2 cycles (goal: at most $(L2_BENCH_FRAME_CYCLES))"; \
	  test "$$lanes" = $(L2_BENCH_LANES) || { echo "$@: LANES reads $$lanes, not $(L2_BENCH_LANES)"; status=1; }; \
	  test "$$cycles" -le $(L2_BENCH_FRAME_CYCLES) \
	    || { echo "$@: frame interval $$cycles exceeds $(L2_BENCH_FRAME_CYCLES) clk_d2 cycles"; status=1; }; \
	  exit $$status

# Release 1.5's copy has one lane, so its workload run passes the bench and must fail both figures.
L2_BENCH_BAD_DIR := $(L2_BENCH_DIR)/one_lane

2l-bench-bad: $(ECO2_DIR)/design.json
	@mkdir -p $(L2_BENCH_BAD_DIR)
	@echo "$(L2_BENCH_BAD_DIR) workload workload $(ECO2_SOURCE) $(CURDIR)/tests/cases" > $(L2_BENCH_BAD_DIR)/runs.txt
	$(call l2_simulate,$(L2_BENCH_BAD_DIR)/runs.txt)
	@grep -q '^BENCH PASS' $(L2_BENCH_BAD_DIR)/workload.log \
	  || { echo "$@: release 1.5's workload run did not pass the bench"; exit 1; }
	@if $(MAKE) --no-print-directory 2l-bench-figures L2_BENCH_LOG=$(L2_BENCH_BAD_DIR)/workload.log \
	  > $(L2_BENCH_BAD_DIR)/figures.txt 2>&1; then \
	  cat $(L2_BENCH_BAD_DIR)/figures.txt; echo "$@: the one-lane run passed the figures"; exit 1; fi
	@grep '^2l-bench-figures' $(L2_BENCH_BAD_DIR)/figures.txt
	@grep -q 'LANES reads 1, not $(L2_BENCH_LANES)' $(L2_BENCH_BAD_DIR)/figures.txt \
	  && grep -q 'frame interval [0-9]* exceeds' $(L2_BENCH_BAD_DIR)/figures.txt \
	  || { echo "$@: the lane count or the frame interval was not named"; exit 1; }
	@echo "$@: both figures failed the one-lane run, as expected"
