# RELEASE 1.5 BENCH, COVERAGE AND MUTANTS
ECO2_CHECK = signoff run $(ECO2_CONFIG) -j 4
ECO2_RELEASE_DIR := $(BUILD)/eco2_release
ECO2_RELEASE_OUT := $(ECO2_RELEASE_DIR)/signoff_bench
ECO2_RELEASE_LOG := $(ECO2_RELEASE_DIR)/bench_check.log
ECO2_RUN_NAMES = python3 -c 'import json; print(" ".join(a.lstrip("+") for a in json.load(open("$(1)"))["bench"]["plusargs"]))'

# The design file allows twelve runs, all taken by the release, so the hold checks extend the runs that
# they belong with: traffic in registers, and one reset alone in each of reset_ahb and reset_adc.
ECO2_HOLD_RUNS := test=registers test=reset_ahb test=reset_adc
ECO2_HOLD_MESSAGE := while HOLD was applied
ECO2_ID_MESSAGE := ID reads 484d0001

.PHONY: eco2-bench eco2-bench-release eco2-mutants

eco2-bench: $(ECO2_DIR)/design.json
	$(ECO2_CHECK) --only lock,design,bench --out $(ECO2_DIR)/signoff_bench

eco2-mutants: $(ECO2_DIR)/design.json
	$(ECO2_CHECK) --only lock,design,bench,coverage,mutants --out $(ECO2_DIR)/signoff_mutants

# The patched bench on release 1.3's RTL, which has release 1.4's function. Every run must fail on the
# identifier, and every hold run on a load during the hold. A run that crashed or stopped without the
# bench's own verdict fails the target.
eco2-bench-release:
	@$(MAKE) --no-print-directory ECO2_DIR=$(ECO2_RELEASE_DIR) ECO2_RTL_PATCH= $(ECO2_RELEASE_DIR)/design.json
	@$(ECO2_CHECK) --only lock,design,bench -D eco2=$(ECO2_RELEASE_DIR) --out $(ECO2_RELEASE_OUT) \
	  > $(ECO2_RELEASE_LOG) 2>&1; echo $$? > $(ECO2_RELEASE_DIR)/bench_check.status
	@grep -E '^(PASS|FAIL) ' $(ECO2_RELEASE_LOG) || { tail -3 $(ECO2_RELEASE_LOG); echo "eco2-bench-release: no verdict"; exit 1; }
	@test "$$(cat $(ECO2_RELEASE_DIR)/bench_check.status)" = 1 && grep -q '^FAIL  bench' $(ECO2_RELEASE_LOG) \
	  || { echo "eco2-bench-release: the bench did not fail on release 1.4's function"; exit 1; }
	@runs="$$($(call ECO2_RUN_NAMES,$(ECO2_RELEASE_DIR)/design.json))"; test -n "$$runs" || { echo "eco2-bench-release: no runs in the design file"; exit 1; }; \
	for run in $$runs; do \
	  log=$(ECO2_RELEASE_OUT)/bench/run.$$run.log; \
	  test -r $$log || { echo "eco2-bench-release: no log for $$run"; exit 1; }; \
	  grep '^BENCH ' $$log | tail -1 | grep -q '^BENCH FAIL' || { echo "eco2-bench-release: $$run ended without BENCH FAIL"; exit 1; }; \
	  grep -q '$(ECO2_ID_MESSAGE)' $$log || { echo "eco2-bench-release: $$run does not report '$(ECO2_ID_MESSAGE)'"; exit 1; }; \
	done
	@for run in $(ECO2_HOLD_RUNS); do \
	  log=$(ECO2_RELEASE_OUT)/bench/run.$$run.log; \
	  grep -q '$(ECO2_HOLD_MESSAGE)' $$log || { echo "eco2-bench-release: $$run does not report '$(ECO2_HOLD_MESSAGE)'"; exit 1; }; \
	  echo "$$run: $$(grep -c '$(ECO2_HOLD_MESSAGE)' $$log) loads during a hold"; \
	done
	@echo "eco2-bench-release: the bench failed release 1.4's function as expected"
