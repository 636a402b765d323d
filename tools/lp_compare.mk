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
