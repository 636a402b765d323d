# RTL ASSERTIONS ON EVERY RELEASE
# Every bench case of each copy's design file, with the RTL's assertions evaluated, at most eight simulations at once.
# mk/eco.mk, mk/sg1250.mk and mk/lp.mk are read after this file, so their folders are named here only through
# recursive variables.
ASSERTIONS_DIR = $(BUILD)/assertions
ASSERTIONS_JOBS := 8
ASSERTIONS_TIMEOUT := 120
ASSERTIONS_SIM := poppy sim --top hopak_mmt_tb --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1
ASSERTIONS_COPIES = release_1.0,design.json,. eco1,$(ECO_DIR)/design.json,$(ECO_SOURCE) \
  sg1250,$(SG_DIR)/design.json,$(SG_SOURCE) release_1.3,$(LP_DIR)/design.json,$(LP_SOURCE)
ASSERTIONS_BAD_CASE := tests/cases/assertion_consequent_broken.patch
ASSERTIONS_BAD_SCOPE := hopak_mmt_tb.dut.u_solver.divisor_range
ASSERTIONS_BAD_COPY = broken,$(ASSERTIONS_DIR)/bad/design.json,$(ASSERTIONS_DIR)/bad/source
ASSERTIONS_TRACE := tests/assertions/reset_trace.sv

.PHONY: assertions assertions-bad assertions-trace

# Argument: run list, one simulation a line as folder, case, clk_adc period and files. Each run's exit code goes into
# CASE.status beside its log, and a run past the time-out ends with code 124.
define assertions_simulate
	@test -s $(1) || { echo "assertions: $(1) lists no run"; exit 1; }
	@while read folder name rest; do rm -f $$folder/$$name.log $$folder/$$name.status; mkdir -p $$folder; done < $(1)
	@xargs -P $(ASSERTIONS_JOBS) -L 1 sh -c 'folder=$$0 name=$$1 period=$$2; shift 2; \
	  timeout -k 10 $(ASSERTIONS_TIMEOUT) $(ASSERTIONS_SIM) "$$@" +test=$$name +period_ns=$$period \
	  +cases=$(CURDIR)/tests/cases > $$folder/$$name.log 2>&1; echo $$? > $$folder/$$name.status' < $(1)
endef

# Argument: folder, then copies as NAME,DESIGN.json,SOURCE. The case list of release 1.0's design file is the one
# that every copy must run.
define assertions_check
	@rm -rf $(1) && mkdir -p $(1)
	@python3 tools/assertions.py runs $(1) design.json $(2) > $(1)/runs.txt
	$(call assertions_simulate,$(1)/runs.txt)
	@python3 tools/assertions.py report $(1)/runs.txt design.json > $(1)/summary.txt; status=$$?; cat $(1)/summary.txt; \
	  test $$status = 0 || test -n "$(3)" || { echo "assertions: failed, logs in $(1)"; exit 1; }
endef

assertions: eco1-source sg1250-source lp-source
	$(call assertions_check,$(ASSERTIONS_DIR)/check,$(ASSERTIONS_COPIES))

# A copy of release 1.0 whose divisor bound is too tight by 2^16 must fail the check in the solver's divisor_range.
assertions-bad:
	@rm -rf $(ASSERTIONS_DIR)/bad/source && mkdir -p $(ASSERTIONS_DIR)/bad/source
	@cp -r rtl tb $(ASSERTIONS_DIR)/bad/source/
	@patch -p1 -s --no-backup-if-mismatch -d $(ASSERTIONS_DIR)/bad/source < $(ASSERTIONS_BAD_CASE) \
	  || { echo "assertions-bad: $(ASSERTIONS_BAD_CASE) does not apply"; exit 1; }
	@python3 scripts/eco_design.py design.json $(ASSERTIONS_DIR)/bad/source > $(ASSERTIONS_DIR)/bad/design.json
	$(call assertions_check,$(ASSERTIONS_DIR)/bad/check,$(ASSERTIONS_BAD_COPY),expect failure)
	@if grep -q '^ASSERTIONS PASS' $(ASSERTIONS_DIR)/bad/check/summary.txt; then \
	  echo "assertions-bad: the broken consequent passed"; exit 1; fi
	@grep -q '^broken .* FAIL  .*$(ASSERTIONS_BAD_SCOPE) x' $(ASSERTIONS_DIR)/bad/check/summary.txt \
	  || { echo "assertions-bad: $(ASSERTIONS_BAD_SCOPE) not named"; exit 1; }
	@! grep -q '^broken .* ERROR ' $(ASSERTIONS_DIR)/bad/check/summary.txt \
	  || { echo "assertions-bad: a run failed for another reason"; exit 1; }
	@echo "assertions-bad: the check failed the broken consequent, naming $(ASSERTIONS_BAD_SCOPE), as expected"

# WAVEFORM AT THE CONVERTER RESET
# single_tone on release 1.3's copy and on release 1.0, with the edge table of tests/assertions bound in.
ASSERTIONS_TRACE_DIR = $(ASSERTIONS_DIR)/trace

assertions-trace: lp-source
	@rm -rf $(ASSERTIONS_TRACE_DIR) && mkdir -p $(ASSERTIONS_TRACE_DIR)
	@python3 tools/assertions.py runs $(ASSERTIONS_TRACE_DIR) design.json release_1.3,$(LP_DIR)/design.json,$(LP_SOURCE) \
	  release_1.0,design.json,. | awk '$$2 == "single_tone" { print $$0, "$(ASSERTIONS_TRACE)" }' > $(ASSERTIONS_TRACE_DIR)/runs.txt
	$(call assertions_simulate,$(ASSERTIONS_TRACE_DIR)/runs.txt)
	@for copy in release_1.3 release_1.0; do log=$(ASSERTIONS_TRACE_DIR)/$$copy/single_tone.log; \
	  status=$$(cat $(ASSERTIONS_TRACE_DIR)/$$copy/single_tone.status); \
	  case "$$status" in 0|1) ;; *) echo "assertions-trace: $$copy exit $$status" >&2; exit 1;; esac; \
	  grep -q '^BENCH PASS' $$log && grep -q '^RESET_TRACE_END releases [1-9]' $$log \
	    || { echo "assertions-trace: $$copy did not finish, see $$log" >&2; exit 1; }; \
	  echo "make assertions-trace: $$copy, single_tone, exit $$status"; \
	  grep -E '^RESET_TRACE|^ERROR|^ +Time: ' $$log; echo; done > $(ASSERTIONS_TRACE_DIR)/excerpt.txt
	@cat $(ASSERTIONS_TRACE_DIR)/excerpt.txt
