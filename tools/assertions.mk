# RTL ASSERTIONS ON EVERY RELEASE
# Every bench case of each copy's design file, with the RTL's assertions evaluated, at most eight simulations at once.
# mk/eco.mk, mk/sg1250.mk, mk/lp.mk and mk/eco2.mk are read after this file, so their folders are named here only
# through recursive variables.
ASSERTIONS_DIR = $(BUILD)/assertions
ASSERTIONS_JOBS := 8
ASSERTIONS_TIMEOUT := 120
ASSERTIONS_SIM := poppy sim --top hopak_mmt_tb --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1
ASSERTIONS_COPIES = release_1.0,design.json,. eco1,$(ECO_DIR)/design.json,$(ECO_SOURCE) \
  sg1250,$(SG_DIR)/design.json,$(SG_SOURCE) release_1.3,$(LP_DIR)/design.json,$(LP_SOURCE) \
  release_1.5,$(ECO2_DIR)/design.json,$(ECO2_SOURCE)
ASSERTIONS_BAD_CASE := tests/cases/assertion_consequent_broken.patch
ASSERTIONS_BAD_SCOPE := hopak_mmt_tb.dut.u_solver.divisor_range
ASSERTIONS_BAD_COPY = broken,$(ASSERTIONS_DIR)/bad/design.json,$(ASSERTIONS_DIR)/bad/source
ASSERTIONS_TRACE := tests/assertions/reset_trace.sv

.PHONY: assertions assertions-bad assertions-trace eco2-hold-reset-bad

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

assertions: eco1-source sg1250-source lp-source eco2-source
	$(call assertions_check,$(ASSERTIONS_DIR)/check,$(ASSERTIONS_COPIES))

# BAD CASES
# Arguments: folder, the source folders to copy and the case's patch. The copy and its design file go into the folder.
define assertions_bad_copy
	@rm -rf $(1)/source && mkdir -p $(1)/source
	@cp -r $(2) $(1)/source/
	@patch -p1 -s --no-backup-if-mismatch -d $(1)/source < $(3) || { echo "$@: $(3) does not apply"; exit 1; }
	@python3 scripts/eco_design.py design.json $(1)/source > $(1)/design.json
endef

# Arguments: summary, copy name and scope. The check must fail, name the scope, and have no run fail otherwise.
define assertions_bad_verdict
	@if grep -q '^ASSERTIONS PASS' $(1); then echo "$@: the check passed the bad copy"; exit 1; fi
	@grep -q '^$(2) .* FAIL  .*$(3) x' $(1) || { echo "$@: $(3) not named"; exit 1; }
	@! grep -q '^$(2) .* ERROR ' $(1) || { echo "$@: a run failed for another reason"; exit 1; }
endef

# A copy of release 1.0 whose divisor bound is too tight by 2^16 must fail the check in the solver's divisor_range.
assertions-bad:
	$(call assertions_bad_copy,$(ASSERTIONS_DIR)/bad,rtl tb,$(ASSERTIONS_BAD_CASE))
	$(call assertions_check,$(ASSERTIONS_DIR)/bad/check,$(ASSERTIONS_BAD_COPY),expect failure)
	$(call assertions_bad_verdict,$(ASSERTIONS_DIR)/bad/check/summary.txt,broken,$(ASSERTIONS_BAD_SCOPE))
	@echo "assertions-bad: the check failed the broken consequent, naming $(ASSERTIONS_BAD_SCOPE), as expected"

# Release 1.5's copy without the converter reset of the applied hold must fail hold_cleared. Every run meets it
# after the power-on reset, where the hold is unknown, and reset_adc must meet it again after its converter reset
# during a hold, where the hold is still 1.
ASSERTIONS_HOLD_DIR = $(ASSERTIONS_DIR)/hold_reset_bad
ASSERTIONS_HOLD_CASE := tests/cases/hold_reset_removed.patch
ASSERTIONS_HOLD_SCOPE := hopak_mmt_tb.dut.u_frame_seq.hold_cleared
ASSERTIONS_HOLD_COPY = hold_reset,$(ASSERTIONS_HOLD_DIR)/design.json,$(ASSERTIONS_HOLD_DIR)/source
ASSERTIONS_HOLD_LOG = $(ASSERTIONS_HOLD_DIR)/check/hold_reset/reset_adc.log
ASSERTIONS_HOLD_MARK := CHECK converter reset during a hold

eco2-hold-reset-bad: eco2-source
	$(call assertions_bad_copy,$(ASSERTIONS_HOLD_DIR),$(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/tb,$(ASSERTIONS_HOLD_CASE))
	$(call assertions_check,$(ASSERTIONS_HOLD_DIR)/check,$(ASSERTIONS_HOLD_COPY),expect failure)
	$(call assertions_bad_verdict,$(ASSERTIONS_HOLD_DIR)/check/summary.txt,hold_reset,$(ASSERTIONS_HOLD_SCOPE))
	@awk -v mark='$(ASSERTIONS_HOLD_MARK)' -v scope='$(ASSERTIONS_HOLD_SCOPE)' \
	  'index($$0, mark) == 1 { after = 1 } after && $$(NF - 1) == "Scope:" && $$NF == scope { found++ } \
	  END { print found + 0; exit found == 0 }' $(ASSERTIONS_HOLD_LOG) > $(ASSERTIONS_HOLD_DIR)/after_hold.txt \
	  || { echo "$@: no failure of $(ASSERTIONS_HOLD_SCOPE) after '$(ASSERTIONS_HOLD_MARK)' in $(ASSERTIONS_HOLD_LOG)"; exit 1; }
	@echo "$@: the check failed the copy without the reset, naming $(ASSERTIONS_HOLD_SCOPE)," \
	  "$$(cat $(ASSERTIONS_HOLD_DIR)/after_hold.txt) times after the converter reset during a hold, as expected"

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
