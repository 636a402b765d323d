# RELEASE 2.0: RTL ASSERTIONS AND THE SOLVER'S SCHEDULE
# Every bench case on the two-lane copy with the RTL's assertions evaluated, as make assertions does for the one-lane
# releases. The simulations are tools/assertions.mk's.
L2_ASSERTIONS_DIR = $(ASSERTIONS_DIR)/2l
L2_ASSERTIONS_COPY = $(L2_RELEASE),$(L2_DIR)/design.json,$(L2_SOURCE)

.PHONY: 2l-assertions 2l-order-assertion-bad 2l-solver-schedule

2l-assertions: 2l-source
	$(call assertions_check,$(L2_ASSERTIONS_DIR)/check,$(L2_ASSERTIONS_COPY))

# BAD CASE
# A two-lane copy whose solver ends each solve 64 clk_d4 cycles later falls behind the orders of a frame. The check
# must fail and name sums_taken_on_time in the workload run.
L2_ORDER_BAD_DIR = $(L2_ASSERTIONS_DIR)/solver_slow
L2_ORDER_BAD_CASE := tests/cases/solver_slow.patch
L2_ORDER_BAD_SCOPE := hopak_mmt_tb.dut.u_solver.sums_taken_on_time
L2_ORDER_BAD_COPY = solver_slow,$(L2_ORDER_BAD_DIR)/design.json,$(L2_ORDER_BAD_DIR)/source
L2_ORDER_BAD_SUMMARY = $(L2_ORDER_BAD_DIR)/check/summary.txt

2l-order-assertion-bad: 2l-source
	$(call assertions_bad_copy,$(L2_ORDER_BAD_DIR),$(L2_SOURCE)/rtl $(L2_SOURCE)/tb,$(L2_ORDER_BAD_CASE))
	$(call assertions_check,$(L2_ORDER_BAD_DIR)/check,$(L2_ORDER_BAD_COPY),expect failure)
	@if grep -q '^ASSERTIONS PASS' $(L2_ORDER_BAD_SUMMARY); then echo "$@: the check passed the slow solver"; exit 1; fi
	@grep -q '^solver_slow  *workload  *[A-Z]* .*$(L2_ORDER_BAD_SCOPE) x' $(L2_ORDER_BAD_SUMMARY) \
	  || { echo "$@: $(L2_ORDER_BAD_SCOPE) not named in the workload run"; exit 1; }
	@echo "$@: the check failed the slow solver, naming $(L2_ORDER_BAD_SCOPE) in" \
	  "$$(grep -c '$(L2_ORDER_BAD_SCOPE) x' $(L2_ORDER_BAD_SUMMARY)) runs, as expected"

# SOLVER SCHEDULE
# The workload run on the two-lane copy with the probe of tests/assertions bound in. It prints, for each order, the
# clk_d2 cycle of its toggle, the clk_d4 cycle of its take, the ring wait, the reads and the cycles that the solver
# spends on it, and for each frame the start of the inverse DFT and the output step.
L2_SCHEDULE_DIR = $(ASSERTIONS_DIR)/2l_schedule
L2_SCHEDULE_PROBE := tests/assertions/solver_schedule.sv
L2_SCHEDULE_LOG = $(L2_SCHEDULE_DIR)/$(L2_RELEASE)/workload.log

2l-solver-schedule: 2l-source
	@rm -rf $(L2_SCHEDULE_DIR) && mkdir -p $(L2_SCHEDULE_DIR)
	@python3 tools/assertions.py runs $(L2_SCHEDULE_DIR) design.json $(L2_ASSERTIONS_COPY) \
	  | awk '$$2 == "workload" { print $$0, "$(L2_SCHEDULE_PROBE)" }' > $(L2_SCHEDULE_DIR)/runs.txt
	$(call assertions_simulate,$(L2_SCHEDULE_DIR)/runs.txt)
	@test "$$(cat $(L2_SCHEDULE_DIR)/$(L2_RELEASE)/workload.status)" = 0 && grep -q '^BENCH PASS' $(L2_SCHEDULE_LOG) \
	  && grep -q '^SCHEDULE_END' $(L2_SCHEDULE_LOG) \
	  || { echo "$@: the workload run failed, see $(L2_SCHEDULE_LOG)"; exit 1; }
	@grep -E '^SCHEDULE|^FIGURE frame_cycles' $(L2_SCHEDULE_LOG) > $(L2_SCHEDULE_DIR)/schedule.txt
	@grep -E '^SCHEDULE_END|^FIGURE frame_cycles' $(L2_SCHEDULE_LOG)
	@echo "$@: every order and frame in $(L2_SCHEDULE_DIR)/schedule.txt"
