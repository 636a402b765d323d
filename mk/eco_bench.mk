ECO_BENCH_CHECK = signoff run $(ECO_CONFIG) -j 8 --only lock,design,bench
ECO_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.lstrip("+") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
ECO_RELEASE_DIR := $(BUILD)/eco1_release
ECO_RELEASE_OUT := $(ECO_RELEASE_DIR)/signoff_bench
ECO_RELEASE_LOG := $(ECO_RELEASE_DIR)/bench_check.log

# One-cycle strobes fail the width check, and they all fall on one phase of the back end's clock.
ECO_RELEASE_MESSAGES := 'strobe width 1, expected 2 clk_adc cycles' 'back-end sampler on [a-z]* clk_adc edges took 0 strobes'

.PHONY: eco1-bench eco1-bench-release

# ECO 1 BENCH
eco1-bench: $(ECO_DIR)/design.json
	$(ECO_BENCH_CHECK) --out $(ECO_DIR)/signoff_bench

# The patched bench on release 1.0's RTL must fail every run with both messages. A run that crashed or
# stopped without the bench's own verdict fails the target.
eco1-bench-release:
	@$(MAKE) ECO_DIR=$(ECO_RELEASE_DIR) ECO_RTL_PATCH= $(ECO_RELEASE_DIR)/design.json
	@test -n "$(ECO_BENCH_RUNS)" || { echo "eco1-bench-release: no runs in design.json"; exit 1; }
	@$(ECO_BENCH_CHECK) -D eco=$(ECO_RELEASE_DIR) --out $(ECO_RELEASE_OUT) > $(ECO_RELEASE_LOG) 2>&1; \
	  echo $$? > $(ECO_RELEASE_DIR)/bench_check.status
	@grep -E '^(PASS|FAIL) ' $(ECO_RELEASE_LOG) || { tail -3 $(ECO_RELEASE_LOG); echo "eco1-bench-release: no verdict"; exit 1; }
	@test "$$(cat $(ECO_RELEASE_DIR)/bench_check.status)" = 1 && grep -q '^FAIL  bench' $(ECO_RELEASE_LOG) \
	  || { echo "eco1-bench-release: the bench did not fail on release 1.0's RTL"; exit 1; }
	@for run in $(ECO_BENCH_RUNS); do \
	  log=$(ECO_RELEASE_OUT)/bench/run.$$run.log; \
	  test -r $$log || { echo "eco1-bench-release: no log for $$run"; exit 1; }; \
	  grep -v '^- ' $$log | grep -q '^BENCH FAIL' || { echo "eco1-bench-release: $$run ended without BENCH FAIL"; exit 1; }; \
	  for message in $(ECO_RELEASE_MESSAGES); do \
	    grep -q "$$message" $$log || { echo "eco1-bench-release: $$run does not report '$$message'"; exit 1; }; done; \
	  echo "$$run: $$(grep -c 'strobe width 1' $$log) width errors, $$(grep -m1 -o 'back-end sampler on [a-z]* clk_adc edges' $$log)"; \
	done
	@echo "eco1-bench-release: the bench failed release 1.0's RTL as expected"
