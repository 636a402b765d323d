# RELEASE 2.0 GATED CLOCKS AT TWO LANES
# Release 1.3's gate assertion with the previous-map bank check, the comparison with an ungated reference of the same
# function, and the two-lane mutants. Every run takes the bench cases and the odd-bin case.
L2_LP_DIR := $(L2_DIR)/lp
L2_CASES := $(LP_COMPARE_CASES)
L2_RUN_CASES := $(L2_CASES) odd_bins
L2_TRACE := $(LP_COMPARE_TRACE)
L2_GATE_BINDS := $(LP_COMPARE_GATE),tests/lp_compare/bank_check.sv
L2_GATE_ARGS := --lanes 2 --name 2l-gate-check
L2_COMPARE_ARGS := --lanes 2 --reference "the ungated reference" --name 2l-compare --compare-failing-runs
L2_ODD_BANK_CASE := tests/cases/2l_odd_bank_lane1_dropped.patch

.PHONY: 2l-reference 2l-reference-bad 2l-gate-check 2l-gate-check-bad 2l-compare 2l-compare-bad 2l-mutants 2l-mutants-bad

# Arguments: folder, source folder and bind files joined by commas. One run a word, fields joined by commas.
l2_runs = $(foreach case,$(L2_CASES),$(1),$(case),$(case),$(2),$(CURDIR)/tests/cases,$(3)) \
  $(1),folded,odd_bins,$(2),$(L2_ODD_CASES),$(3)

# Arguments: folder, whose source/ holds the copy, and bind files. The workload run alone.
l2_workload_run = $(1),workload,workload,$(1)/source,$(CURDIR)/tests/cases,$(2)

# Arguments: run list file and runs.
define l2_write_runs
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(2) | tr , ' ' > $(1)
endef

# Arguments: folder and case patch, which goes on top of the two-lane copy.
define l2_bad_copy
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r $(L2_SOURCE)/rtl $(L2_SOURCE)/tb $(1)/
	@patch -p1 -s --no-backup-if-mismatch -d $(1) < $(2) \
	  || { echo "$@: $(2) does not apply to the two-lane copy"; exit 1; }
endef

# UNGATED REFERENCE
# Release 1.1's RTL and bench with ECO 2's patches and the lane patch: release 1.5's function at two lanes, with no
# clock gate but the dividers and with release 1.1's map enables, which open both previous-map banks on every search
# read. Of 2l/ only the lane patch is taken, so that a later patch of the copy that changes function shows as a
# difference until it is added here. A later release's own patches, which change function, are taken as well. Every
# hunk must apply without fuzz.
L2_REFERENCE_DIR := $(L2_DIR)/reference
L2_REFERENCE := $(L2_REFERENCE_DIR)/source
L2_REFERENCE_OWN := 2l/01_lanes.patch
L2_REFERENCE_PATCHES = $(ECO_PATCHES) $(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCH) $(L2_REFERENCE_OWN) $(L2_LATER_PATCHES)
L2_REFERENCE_DONE := $(L2_REFERENCE_DIR)/patches.txt

# Argument: source folder. True when its only clock gates are the dividers' and the top's LANES default is 2.
l2_reference_guard = { status=0; gated=$$(grep -l '^ *clock_gate ' $(1)/rtl/*.sv | grep -v '/clock_reset\.sv$$'); \
  test -z "$$gated" || { echo "2l-reference: clock gates outside the dividers in" $$gated; status=1; }; \
  grep -q 'parameter int LANES = 2$$' $(1)/rtl/hopak_mmt.sv || { echo "2l-reference: the top's LANES default is not 2"; \
  status=1; }; test $$status = 0; }

2l-reference: $(L2_REFERENCE_DONE)

$(L2_REFERENCE_DIR)/source.sha256: FORCE
	$(call content_stamp,$(ECO_COPIED) $(wildcard rtl/models/*.sv) $(L2_REFERENCE_PATCHES),)

$(L2_REFERENCE_DONE): $(L2_REFERENCE_DIR)/source.sha256
	@rm -rf $(L2_REFERENCE) && mkdir -p $(L2_REFERENCE)
	@cp -r rtl tb $(L2_REFERENCE)/
	@for patch in $(L2_REFERENCE_PATCHES); do \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(L2_REFERENCE) < $$patch \
	    || { echo "2l-reference: $$patch does not apply"; exit 1; }; done
	@$(call l2_reference_guard,$(L2_REFERENCE))
	@echo $(L2_REFERENCE_PATCHES) > $@
	@echo "2l-reference: $(L2_REFERENCE_PATCHES) applied to $(L2_REFERENCE)"

# Release 1.5's copy is gated and has one lane, so the guard must fail it on both counts.
2l-reference-bad: $(ECO2_DIR)/design.json
	@mkdir -p $(L2_REFERENCE_DIR)
	@if $(call l2_reference_guard,$(ECO2_SOURCE)) > $(L2_REFERENCE_DIR)/guard_bad.txt; then \
	  echo "$@: release 1.5's copy passed the guard"; exit 1; fi
	@cat $(L2_REFERENCE_DIR)/guard_bad.txt
	@grep -q 'clock gates outside the dividers in .*/sram_256x32\.sv' $(L2_REFERENCE_DIR)/guard_bad.txt \
	  && grep -q 'LANES default is not 2' $(L2_REFERENCE_DIR)/guard_bad.txt \
	  || { echo "$@: the gates or the lane count were not named"; exit 1; }
	@echo "$@: the guard failed release 1.5's copy on its gates and its lane count, as expected"

# GATE CHECK
2l-gate-check: $(L2_DIR)/design.json $(L2_ODD_CASE)
	$(call l2_write_runs,$(L2_LP_DIR)/gate/runs.txt,$(call l2_runs,$(L2_LP_DIR)/gate,$(L2_SOURCE),$(L2_GATE_BINDS)))
	$(call l2_simulate,$(L2_LP_DIR)/gate/runs.txt)
	@python3 tests/lp_compare/gate_report.py $(L2_LP_DIR)/gate $(L2_RUN_CASES) $(L2_GATE_ARGS)

# Release 1.3's late gate enable must fail the gate assertion, and the odd bank's enable without lane 1's term the
# bank check, each in the workload run.
L2_GATE_BAD = $(L2_LP_DIR)/gate_bad

2l-gate-check-bad: $(L2_DIR)/design.json
	$(call l2_bad_copy,$(L2_GATE_BAD)/late/source,$(LP_COMPARE_GATE_CASE))
	$(call l2_bad_copy,$(L2_GATE_BAD)/odd_bank/source,$(L2_ODD_BANK_CASE))
	$(call l2_write_runs,$(L2_GATE_BAD)/runs.txt,$(call l2_workload_run,$(L2_GATE_BAD)/late,$(L2_GATE_BINDS)) \
	  $(call l2_workload_run,$(L2_GATE_BAD)/odd_bank,$(L2_GATE_BINDS)))
	$(call l2_simulate,$(L2_GATE_BAD)/runs.txt)
	@for copy in late odd_bank; do \
	  if python3 tests/lp_compare/gate_report.py $(L2_GATE_BAD)/$$copy workload $(L2_GATE_ARGS) \
	    > $(L2_GATE_BAD)/$$copy/report.txt; then \
	    cat $(L2_GATE_BAD)/$$copy/report.txt; echo "$@: the $$copy copy passed"; exit 1; fi; done
	@grep -m 1 'LPGATE_FAIL .*u_gate_check: enable high' $(L2_GATE_BAD)/late/report.txt \
	  || { echo "$@: the late enable failed no gate assertion"; exit 1; }
	@grep -m 1 'LPGATE_FAIL .*u_bank_check: previous-map bank u_map[13] enable 0 .*, a lane reads it' \
	  $(L2_GATE_BAD)/odd_bank/report.txt || { echo "$@: the bank check did not name the odd bank"; exit 1; }
	@echo "$@: the gate assertion failed the late enable and the bank check the odd bank without lane 1, as expected"

# COMPARISON
# Every port on every edge of its clock, and every macro access edge by edge. At two lanes lane 0 takes the even bank
# and lane 1 the odd bank in both slots, so the copy must make every read of the reference.
2l-compare: SHELL := /bin/bash
2l-compare: $(L2_DIR)/design.json $(L2_REFERENCE_DONE) $(L2_ODD_CASE)
	$(call l2_write_runs,$(L2_LP_DIR)/compare/runs.txt,$(call l2_runs,$(L2_LP_DIR)/compare/copy,$(L2_SOURCE),$(L2_TRACE)) \
	  $(call l2_runs,$(L2_LP_DIR)/compare/reference,$(L2_REFERENCE),$(L2_TRACE)))
	$(call l2_simulate,$(L2_LP_DIR)/compare/runs.txt)
	@python3 tests/lp_compare/compare.py $(L2_COMPARE_ARGS) $(L2_LP_DIR)/compare/copy $(L2_LP_DIR)/compare/reference \
	  $(L2_RUN_CASES) | tee $(L2_LP_DIR)/compare/compare.txt; exit $${PIPESTATUS[0]}

# The odd bank without lane 1's term must fail the read comparison in every run, naming the odd bank's macro.
L2_COMPARE_BAD = $(L2_LP_DIR)/compare_bad
L2_COMPARE_BAD_READ := ^  macro u_power_map\.u_map[13]\.u_ram read at .*: made by the ungated reference, missing in the copy

2l-compare-bad: SHELL := /bin/bash
2l-compare-bad: $(L2_DIR)/design.json $(L2_REFERENCE_DONE) $(L2_ODD_CASE)
	$(call l2_bad_copy,$(L2_COMPARE_BAD)/source,$(L2_ODD_BANK_CASE))
	$(call l2_write_runs,$(L2_COMPARE_BAD)/runs.txt,\
	  $(call l2_runs,$(L2_COMPARE_BAD)/copy,$(L2_COMPARE_BAD)/source,$(L2_TRACE)) \
	  $(call l2_runs,$(L2_COMPARE_BAD)/reference,$(L2_REFERENCE),$(L2_TRACE)))
	$(call l2_simulate,$(L2_COMPARE_BAD)/runs.txt)
	@if python3 tests/lp_compare/compare.py $(L2_COMPARE_ARGS) $(L2_COMPARE_BAD)/copy $(L2_COMPARE_BAD)/reference \
	  $(L2_RUN_CASES) > $(L2_COMPARE_BAD)/compare.txt; then \
	  cat $(L2_COMPARE_BAD)/compare.txt; echo "$@: the odd bank without lane 1 passed"; exit 1; fi
	@grep -E '^(FAIL|2l-compare)' $(L2_COMPARE_BAD)/compare.txt
	@grep -m 1 -E '$(L2_COMPARE_BAD_READ)' $(L2_COMPARE_BAD)/compare.txt
	@test $$(grep -c '^FAIL [a-z_0-9]* reads: ' $(L2_COMPARE_BAD)/compare.txt) = $(words $(L2_RUN_CASES)) \
	  || { echo "$@: a run passed the read comparison"; exit 1; }
	@grep -qE '$(L2_COMPARE_BAD_READ)' $(L2_COMPARE_BAD)/compare.txt \
	  || { echo "$@: the missing reads of the odd bank were not named"; exit 1; }
	@echo "$@: every run failed the read comparison on the odd bank, as expected"

# MUTANTS
# Two-lane mutants as RTL patches on the copy. Each patch names the checks that must fail it in its '# expect:' lines:
# bench (a bench case fails), odd_bins (the odd-bin case fails), compare (a port or access differs from the reference)
# or gate (the gate assertion or the bank check fails). The case of 2l-compare-bad is one of them.
L2_MUTANT_DIR = $(L2_LP_DIR)/mutants
L2_MUTANTS := $(sort $(wildcard tests/cases/2l_mutant_*.patch)) $(L2_ODD_BANK_CASE)
L2_MUTANT_NAMES := $(patsubst 2l_mutant_%,%,$(basename $(notdir $(L2_MUTANTS))))

# Argument: mutant name. Its runs with the traces and with the gate check.
l2_mutant_runs = $(call l2_runs,$(L2_MUTANT_DIR)/$(1)/trace,$(L2_MUTANT_DIR)/$(1)/source,$(L2_TRACE)) \
  $(call l2_runs,$(L2_MUTANT_DIR)/$(1)/gate,$(L2_MUTANT_DIR)/$(1)/source,$(L2_GATE_BINDS))

# Arguments: folder and case. True when the run failed the bench, and the recipe stops if the bench never started.
l2_run_failed = { grep -q '^test ' $(1)/$(2).log || { echo "$@: $(1)/$(2).log: the bench did not start"; exit 1; }; \
  ! { test "$$(cat $(1)/$(2).status)" = 0 && grep '^BENCH ' $(1)/$(2).log | tail -1 | grep -q '^BENCH PASS$$'; }; }

2l-mutants: $(L2_DIR)/design.json $(L2_REFERENCE_DONE) $(L2_ODD_CASE)
	@rm -rf $(L2_MUTANT_DIR)
	@for patch in $(L2_MUTANTS); do folder=$(L2_MUTANT_DIR)/$$(basename $$patch .patch | sed 's/^2l_mutant_//')/source; \
	  grep -q '^# expect: ' $$patch || { echo "$@: $$patch expects no check"; exit 1; }; \
	  mkdir -p $$folder && cp -r $(L2_SOURCE)/rtl $(L2_SOURCE)/tb $$folder/; \
	  patch -p1 -s --no-backup-if-mismatch -d $$folder < $$patch \
	    || { echo "$@: $$patch does not apply to the two-lane copy"; exit 1; }; done
	$(call l2_write_runs,$(L2_MUTANT_DIR)/runs.txt,$(call l2_runs,$(L2_MUTANT_DIR)/reference,$(L2_REFERENCE),$(L2_TRACE)) \
	  $(call l2_runs,$(L2_MUTANT_DIR)/clean/trace,$(L2_SOURCE),$(L2_TRACE)) \
	  $(call l2_runs,$(L2_MUTANT_DIR)/clean/gate,$(L2_SOURCE),$(L2_GATE_BINDS)) \
	  $(foreach name,$(L2_MUTANT_NAMES),$(call l2_mutant_runs,$(name))))
	$(call l2_simulate,$(L2_MUTANT_DIR)/runs.txt)

# Clean copy and reference
	@for case in $(L2_RUN_CASES); do for folder in reference clean/trace; do \
	  if $(call l2_run_failed,$(L2_MUTANT_DIR)/$$folder,$$case); then \
	    echo "$@: $$case fails on the $$folder run without a mutant"; exit 1; fi; done; done
	@printf '%s\n' clean $(L2_MUTANT_NAMES) | xargs -P $(L2_SIM_JOBS) -I '{}' \
	  sh -c 'python3 tests/lp_compare/compare.py $(L2_COMPARE_ARGS) \
	    $(L2_MUTANT_DIR)/{}/trace $(L2_MUTANT_DIR)/reference $(L2_RUN_CASES) > $(L2_MUTANT_DIR)/{}/compare.txt; true'
	@grep -q '^2l-compare PASS' $(L2_MUTANT_DIR)/clean/compare.txt || { cat $(L2_MUTANT_DIR)/clean/compare.txt; exit 1; }
	@python3 tests/lp_compare/gate_report.py $(L2_MUTANT_DIR)/clean/gate $(L2_RUN_CASES) $(L2_GATE_ARGS) \
	  > $(L2_MUTANT_DIR)/clean/gate.txt || { cat $(L2_MUTANT_DIR)/clean/gate.txt; exit 1; }
	@echo "$@: without a mutant every run passes, compares equal to the reference and passes the gate check"

# Verdicts
	@status=0; for patch in $(L2_MUTANTS); do \
	  name=$$(basename $$patch .patch | sed 's/^2l_mutant_//'); folder=$(L2_MUTANT_DIR)/$$name; \
	  bench=0; for case in $(L2_CASES); do \
	    if $(call l2_run_failed,$$folder/trace,$$case); then bench=$$((bench + 1)); fi; done; \
	  odd=pass; if $(call l2_run_failed,$$folder/trace,odd_bins); then odd=FAIL; fi; \
	  grep -qE '^2l-compare (PASS|FAIL)' $$folder/compare.txt \
	    || { tail -3 $$folder/compare.txt; echo "$@: no comparison verdict for $$name"; exit 1; }; \
	  for case in $(L2_RUN_CASES); do grep -q '^test ' $$folder/gate/$$case.log \
	    || { echo "$@: $$folder/gate/$$case.log: the bench did not start"; exit 1; }; done; \
	  compared=$$(grep -E '^FAIL [a-z_0-9]+ (assertions|ports|writes|reads): ' $$folder/compare.txt \
	    | cut -d' ' -f2 | sort -u | wc -l); \
	  gated=$$(grep -l 'LPGATE_FAIL' $$folder/gate/*.log | wc -l); \
	  killers=$$(test $$bench = 0 || echo bench; test $$odd = pass || echo odd_bins; test $$compared = 0 || echo compare; \
	    test $$gated = 0 || echo gate); \
	  figures="bench $$bench of $(words $(L2_CASES)), odd_bins $$odd, compare $$compared of $(words $(L2_RUN_CASES))"; \
	  figures="$$figures, gate $$gated of $(words $(L2_RUN_CASES))"; \
	  missed=; for check in $$(sed -n 's/^# expect: //p' $$patch); do \
	    echo $$killers | tr ' ' '\n' | grep -qx $$check || missed="$$missed $$check"; done; \
	  if test -z "$$killers"; then echo "$@: $$name SURVIVED ($$figures)"; status=1; \
	  elif test -n "$$missed"; then echo "$@: $$name not killed by$$missed ($$figures)"; status=1; \
	  else echo "$@: $$name killed by $$(echo $$killers | tr ' ' ',') ($$figures)"; fi; done; \
	  test $$status = 0 || { echo "$@: a mutant survived or escaped a check that must fail it"; exit 1; }
	@echo "$@: $(words $(L2_MUTANTS)) mutants killed, each by the checks that its patch names"

# An equivalent mutant must survive every check and fail the target, naming it.
L2_MUTANTS_BAD_CASE := tests/cases/2l_equivalent_lane_xor.patch
L2_MUTANTS_BAD_LOG = $(L2_LP_DIR)/mutants_bad.log

2l-mutants-bad:
	@mkdir -p $(L2_LP_DIR)
	@if $(MAKE) --no-print-directory 2l-mutants L2_MUTANTS=$(L2_MUTANTS_BAD_CASE) L2_MUTANT_DIR=$(L2_LP_DIR)/mutants_bad \
	  > $(L2_MUTANTS_BAD_LOG) 2>&1; then cat $(L2_MUTANTS_BAD_LOG); echo "$@: the equivalent mutant was killed"; exit 1; fi
	@grep '^2l-mutants: ' $(L2_MUTANTS_BAD_LOG)
	@grep -q '^2l-mutants: 2l_equivalent_lane_xor SURVIVED' $(L2_MUTANTS_BAD_LOG) \
	  || { echo "$@: the survivor was not named"; exit 1; }
	@echo "$@: the mutant target failed on the equivalent mutant, as expected"
