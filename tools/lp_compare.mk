# RELEASE 1.3 AGAINST RELEASE 1.1
# Both copies run every bench case with the traces of tests/lp_compare bound in, at most eight simulations at once.
# mk/lp.mk and mk/eco.mk are read after this file, so their folders are named here only inside recipes.
LP_COMPARE_DIR = $(BUILD)/lp/compare
LP_COMPARE_CASES := $(shell python3 -c 'import json; print(" ".join(a.replace("+test=", "") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
LP_COMPARE_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
LP_COMPARE_TRACE := tests/lp_compare/trace.sv
LP_COMPARE_GATE := tests/lp_compare/gate_check.sv
LP_COMPARE_WRITE_CASE := tests/cases/lp_map_write_512_dropped.patch
LP_COMPARE_GATE_CASE := tests/cases/lp_gate_enable_late.patch
LP_COMPARE_PERIOD := 0.888889
LP_COMPARE_JOBS := 8
LP_COMPARE_TIMEOUT := 120
LP_COMPARE_SIM := poppy sim --top hopak_mmt_tb --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1

.PHONY: lp-compare lp-compare-bad lp-gate-check lp-gate-check-bad

# Argument: runs, each as folder,source,case,bind file. A run's exit code goes into CASE.status beside its log, and a
# run past the time-out ends with code 124.
define lp_simulate
	@test -n "$(LP_COMPARE_CASES)" && test -n "$(LP_COMPARE_BENCH)" || { echo "lp-compare: no bench in design.json"; exit 1; }
	@for run in $(1); do set -- $$(echo $$run | tr , ' '); rm -rf $$1/$$3.log $$1/$$3.status; mkdir -p $$1; \
	  for file in tests/cell_models.sv $$4 $$2/rtl/hopak_mmt.sv $(addprefix $$2/,$(LP_COMPARE_BENCH)); do \
	    test -r $$file || { echo "lp-compare: cannot read $$file"; exit 1; }; done; done
	@printf '%s\n' $(1) | tr , ' ' | xargs -P $(LP_COMPARE_JOBS) -L 1 sh -c 'timeout $(LP_COMPARE_TIMEOUT) $(LP_COMPARE_SIM) \
	  tests/cell_models.sv $$1/rtl/*.sv $$1/rtl/models/*.sv $(addprefix $$1/,$(LP_COMPARE_BENCH)) $$3 +test=$$2 \
	  +period_ns=$(LP_COMPARE_PERIOD) +cases=$(CURDIR)/tests/cases > $$0/$$2.log 2>&1; echo $$? > $$0/$$2.status'
endef

# Argument: folder for the patched copy, case. The case is applied on top of release 1.3's copy.
define lp_bad_copy
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r $(LP_SOURCE)/rtl $(LP_SOURCE)/tb $(1)/
	@patch -p1 -s --no-backup-if-mismatch -d $(1) < $(2) || { echo "lp-compare: $(2) does not apply"; exit 1; }
endef

lp_compare_runs = $(foreach case,$(LP_COMPARE_CASES),$(1),$(2),$(case),$(LP_COMPARE_TRACE))
lp_gate_runs = $(foreach case,$(2),$(LP_COMPARE_DIR)/$(1),$(3),$(case),$(LP_COMPARE_GATE))

lp-compare: SHELL := /bin/bash
lp-compare: lp-source eco1-source
	$(call lp_simulate,$(call lp_compare_runs,$(LP_COMPARE_DIR)/copy,$(LP_SOURCE)) \
	  $(call lp_compare_runs,$(LP_COMPARE_DIR)/release,$(ECO_SOURCE)))
	@python3 tests/lp_compare/compare.py $(LP_COMPARE_DIR)/copy $(LP_COMPARE_DIR)/release $(LP_COMPARE_CASES) \
	  | tee $(LP_COMPARE_DIR)/compare.txt; exit $${PIPESTATUS[0]}

# The dropped write of bin 512 must fail the write comparison, naming that macro, while every port compares equal.
lp-compare-bad: SHELL := /bin/bash
lp-compare-bad: lp-source eco1-source
	$(call lp_bad_copy,$(LP_COMPARE_DIR)/bad_write/source,$(LP_COMPARE_WRITE_CASE))
	$(call lp_simulate,$(call lp_compare_runs,$(LP_COMPARE_DIR)/bad_write/copy,$(LP_COMPARE_DIR)/bad_write/source) \
	  $(call lp_compare_runs,$(LP_COMPARE_DIR)/bad_write/release,$(ECO_SOURCE)))
	@if python3 tests/lp_compare/compare.py $(LP_COMPARE_DIR)/bad_write/copy $(LP_COMPARE_DIR)/bad_write/release \
	  $(LP_COMPARE_CASES) > $(LP_COMPARE_DIR)/bad_write/compare.txt; then \
	  cat $(LP_COMPARE_DIR)/bad_write/compare.txt; echo "lp-compare-bad: the dropped write passed"; exit 1; fi
	@cat $(LP_COMPARE_DIR)/bad_write/compare.txt
	@test $$(grep -c '^PASS .* ports:' $(LP_COMPARE_DIR)/bad_write/compare.txt) = $(words $(LP_COMPARE_CASES)) \
	  || { echo "lp-compare-bad: a port comparison did not pass"; exit 1; }
	@grep -q '^  macro u_power_map.u_map[02].u_ram write at .*, address 00, .*: only in release 1.1' \
	  $(LP_COMPARE_DIR)/bad_write/compare.txt || { echo "lp-compare-bad: the dropped write was not named"; exit 1; }
	@echo "lp-compare-bad: every port compared equal and the dropped write failed the write comparison, as expected"

# Bound assertion in a check build of the copy, on every bench case.
lp-gate-check: lp-source
	$(call lp_simulate,$(call lp_gate_runs,gate,$(LP_COMPARE_CASES),$(LP_SOURCE)))
	@python3 tests/lp_compare/gate_report.py $(LP_COMPARE_DIR)/gate $(LP_COMPARE_CASES)

# A gate enable one clock late must fail the assertion in the workload run.
lp-gate-check-bad: lp-source
	$(call lp_bad_copy,$(LP_COMPARE_DIR)/gate_bad/source,$(LP_COMPARE_GATE_CASE))
	$(call lp_simulate,$(call lp_gate_runs,gate_bad,workload,$(LP_COMPARE_DIR)/gate_bad/source))
	@if python3 tests/lp_compare/gate_report.py $(LP_COMPARE_DIR)/gate_bad workload > $(LP_COMPARE_DIR)/gate_bad/report.txt; \
	  then cat $(LP_COMPARE_DIR)/gate_bad/report.txt; echo "lp-gate-check-bad: the late enable passed"; exit 1; fi
	@cat $(LP_COMPARE_DIR)/gate_bad/report.txt
	@grep -q 'LPGATE_FAIL .*u_gate_check: enable high' $(LP_COMPARE_DIR)/gate_bad/report.txt \
	  || { echo "lp-gate-check-bad: no assertion failed"; exit 1; }
	@echo "lp-gate-check-bad: the assertion failed the late gate enable, as expected"

# MUTANTS
# Release 1.3's sign-off survivors as RTL patches on the copy, each with the check that must fail it. Survivor 7 is
# not listed, because the map period counter and the power map's shift both saturate at AVERAGE 8, so that no port
# and no macro access shows it.
LP_MUTANT_DIR = $(LP_COMPARE_DIR)/mutants
LP_MUTANT_CASES = $(CURDIR)/$(LP_MUTANT_DIR)/cases
LP_MUTANT_BENCH_CASES = $(CURDIR)/tests/cases
LP_MUTANT_JOBS := 6
LP_MUTANT_GATE := 14
LP_MUTANT_ACCESS := 16
LP_MUTANT_ODD := 23 104
LP_MUTANT_HANDSHAKE := 95
LP_MUTANTS := $(LP_MUTANT_GATE) $(LP_MUTANT_ACCESS) $(LP_MUTANT_ODD) $(LP_MUTANT_HANDSHAKE)

.PHONY: lp-mutants

# Argument: runs, each as folder,source,test,case,cases folder,bind file. The log is named by the case.
define lp_mutant_simulate
	@for run in $(1); do set -- $$(echo $$run | tr , ' '); rm -rf $$1/$$4.log $$1/$$4.status; mkdir -p $$1; \
	  for file in tests/cell_models.sv $$6 $$2/rtl/hopak_mmt.sv $(addprefix $$2/,$(LP_COMPARE_BENCH)) $$5/$$4/frame.hex; do \
	    test -r $$file || { echo "lp-mutants: cannot read $$file"; exit 1; }; done; done
	@printf '%s\n' $(1) | tr , ' ' | xargs -P $(LP_MUTANT_JOBS) -L 1 sh -c 'timeout $(LP_COMPARE_TIMEOUT) $(LP_COMPARE_SIM) \
	  tests/cell_models.sv $$1/rtl/*.sv $$1/rtl/models/*.sv $(addprefix $$1/,$(LP_COMPARE_BENCH)) $$5 +test=$$2 +case=$$3 \
	  +period_ns=$(LP_COMPARE_PERIOD) +cases=$$4 > $$0/$$3.log 2>&1; echo $$? > $$0/$$3.status'
endef

lp_mutant_runs = $(LP_MUTANT_DIR)/release,$(ECO_SOURCE),workload,workload,$(LP_MUTANT_BENCH_CASES),$(LP_COMPARE_TRACE) \
  $(LP_MUTANT_DIR)/release,$(ECO_SOURCE),folded,odd_bins,$(LP_MUTANT_CASES),$(LP_COMPARE_TRACE) \
  $(LP_MUTANT_DIR)/copy,$(LP_SOURCE),folded,odd_bins,$(LP_MUTANT_CASES),$(LP_COMPARE_TRACE) \
  $(foreach number,$(LP_MUTANT_GATE),$(LP_MUTANT_DIR)/$(number)/gate,$(LP_MUTANT_DIR)/$(number)/source,workload,workload,$(LP_MUTANT_BENCH_CASES),$(LP_COMPARE_GATE)) \
  $(foreach number,$(LP_MUTANT_ACCESS),$(LP_MUTANT_DIR)/$(number)/copy,$(LP_MUTANT_DIR)/$(number)/source,workload,workload,$(LP_MUTANT_BENCH_CASES),$(LP_COMPARE_TRACE)) \
  $(foreach number,$(LP_MUTANT_ODD),$(LP_MUTANT_DIR)/$(number)/copy,$(LP_MUTANT_DIR)/$(number)/source,folded,odd_bins,$(LP_MUTANT_CASES),$(LP_COMPARE_TRACE))

# Every bench case has its tones on even bins, which hides survivors 23 and 104, so they run on a case with odd bins
# that the reference model writes. The clean copy must match release 1.1 on that case first.
lp-mutants: SHELL := /bin/bash
lp-mutants: lp-source eco1-source
	@for number in $(LP_MUTANTS); do test -r tests/cases/lp_mutant_$$number.patch \
	  || { echo "lp-mutants: no patch for survivor $$number"; exit 1; }; \
	  rm -rf $(LP_MUTANT_DIR)/$$number && mkdir -p $(LP_MUTANT_DIR)/$$number/source; \
	  cp -r $(LP_SOURCE)/rtl $(LP_SOURCE)/tb $(LP_MUTANT_DIR)/$$number/source/; \
	  patch -p1 -s --no-backup-if-mismatch -d $(LP_MUTANT_DIR)/$$number/source < tests/cases/lp_mutant_$$number.patch \
	  || { echo "lp-mutants: tests/cases/lp_mutant_$$number.patch does not apply"; exit 1; }; done
	@rm -rf $(LP_MUTANT_CASES) $(LP_MUTANT_DIR)/release $(LP_MUTANT_DIR)/copy
	python3 tests/lp_compare/odd_bins.py $(LP_MUTANT_CASES)
	$(call lp_mutant_simulate,$(lp_mutant_runs))
	@python3 tests/lp_compare/compare.py $(LP_MUTANT_DIR)/copy $(LP_MUTANT_DIR)/release odd_bins \
	  > $(LP_MUTANT_DIR)/copy/compare.txt; status=$$?; cat $(LP_MUTANT_DIR)/copy/compare.txt; \
	  test $$status = 0 || { echo "lp-mutants: the clean copy differs from release 1.1 on the odd-bin case"; exit 1; }

# Gate open at idle edges
	@for number in $(LP_MUTANT_GATE); do folder=$(LP_MUTANT_DIR)/$$number; \
	  python3 tests/lp_compare/gate_report.py $$folder/gate workload > $$folder/report.txt \
	    && { cat $$folder/report.txt; echo "lp-mutants: survivor $$number passed the gate check"; exit 1; }; \
	  grep -q 'LPGATE_FAIL .*u_gate_check: enable and scan_mode low' $$folder/report.txt \
	    && grep -Eq '^u_fft\.u_bank2 +[0-9]+ +0 +[0-9]+ +[1-9][0-9]*$$' $$folder/report.txt \
	    || { cat $$folder/report.txt; echo "lp-mutants: survivor $$number failed the gate check for another reason"; exit 1; }; \
	  echo "lp-mutants: survivor $$number killed by the gate check: $$(grep -E '^u_fft\.u_bank2 ' $$folder/report.txt)"; done

# Extra reads
	@for number in $(LP_MUTANT_ACCESS); do folder=$(LP_MUTANT_DIR)/$$number; \
	  python3 tests/lp_compare/compare.py $$folder/copy $(LP_MUTANT_DIR)/release workload > $$folder/compare.txt \
	    && { cat $$folder/compare.txt; echo "lp-mutants: survivor $$number passed the comparison"; exit 1; }; \
	  grep -q '^  macro u_fft.u_bank2.u_ram read at .*: not made by release 1.1' $$folder/compare.txt \
	    || { cat $$folder/compare.txt; echo "lp-mutants: survivor $$number failed the comparison for another reason"; exit 1; }; \
	  echo "lp-mutants: survivor $$number killed by the comparison: $$(grep '^FAIL' $$folder/compare.txt | paste -sd ' ')"; done

# Odd-bin case
	@for number in $(LP_MUTANT_ODD); do folder=$(LP_MUTANT_DIR)/$$number; \
	  python3 tests/lp_compare/compare.py $$folder/copy $(LP_MUTANT_DIR)/release odd_bins > $$folder/compare.txt \
	    && { cat $$folder/compare.txt; echo "lp-mutants: survivor $$number passed the comparison"; exit 1; }; \
	  grep -q '^BENCH FAIL' $$folder/copy/odd_bins.log && grep -q '^LPP_END clk_adc' $$folder/copy/odd_bins.log \
	    && grep -q 'load [0-9]* of case odd_bins' $$folder/compare.txt \
	    || { cat $$folder/compare.txt; echo "lp-mutants: survivor $$number failed the comparison for another reason"; exit 1; }; \
	  echo "lp-mutants: survivor $$number killed on the odd-bin case: $$(grep -c 'load [0-9]* of case odd_bins' \
	    $$folder/copy/odd_bins.log) coefficient loads differ from the reference model"; done

# Transform handshake
	@for number in $(LP_MUTANT_HANDSHAKE); do folder=$(LP_MUTANT_DIR)/$$number; \
	  $(MAKE) --no-print-directory check-fft-done CHECKS_DIR=$$folder/checks FFT_CHECK_DESIGN=$(LP_DIR)/design.json \
	    FFT_CHECK_RTL="tests/cell_models.sv $$(echo $$folder/source/rtl/*.sv $$folder/source/rtl/models/*.sv)" \
	    > $$folder/fft_done.log 2>&1 && { cat $$folder/fft_done.log; echo "lp-mutants: survivor $$number passed the handshake check"; exit 1; }; \
	  grep -q '^FAIL single_tone: .*u_handshake_check' $$folder/checks/fft_done/rtl/runs.txt \
	    || { tail -5 $$folder/fft_done.log; echo "lp-mutants: survivor $$number failed the handshake check for another reason"; exit 1; }; \
	  echo "lp-mutants: survivor $$number killed by the handshake check in $$(grep -c '^FAIL .*u_handshake_check' \
	    $$folder/checks/fft_done/rtl/runs.txt) of $$(wc -l < $$folder/checks/fft_done/rtl/runs.txt) runs"; done
	@echo "lp-mutants: $(words $(LP_MUTANTS)) survivors killed ($(LP_MUTANTS))"
