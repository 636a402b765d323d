# SATURATION CASE ON EVERY RELEASE
# No locked bench case saturates the weighted cross term of the pair search: with RATIO 1/256 or more a qualified
# pair's term stays within 25 bits. The project's saturation case (model/make_cases.py) sets RATIO to 0, so pairs
# that have a tone as image saturate both parts at both bounds, and its coefficient loads depend on the saturated
# values bit for bit. The folded run of each release's RTL copy takes it instead of its own case, at the copy's own
# clk_adc period: releases 1.0 to 1.5 (release_1.3 stands for release 1.4, whose RTL it is), 2.0, 1.6 and 2.1.
SATURATION_DIR = $(BUILD)/saturation_releases/check
SATURATION_CASE := saturation
SATURATION_COPIES = $(ODD_BINS_COPIES) release_2.0,$(L2_DIR)/design.json,$(L2_SOURCE) \
  release_1.6,$(R16_DIR)/design.json,$(R16_SOURCE) release_2.1,$(R21_DIR)/design.json,$(R21_DIR)/source

.PHONY: saturation-releases saturation-releases-bad

# Arguments: folder, copies as NAME,DESIGN.json,SOURCE, and the case. The folder's runs.txt gets the folded run of
# each copy's own design file, with any +case of the copy's replaced by the case.
define saturation_runs
	@rm -rf $(1) && mkdir -p $(1)
	@python3 tools/assertions.py runs $(1) design.json $(2) > $(1)/bench_runs.txt
	@awk -v case='$(3)' '$$2 == "folded" { line = ""; for (i = 1; i <= NF; i++) if ($$i !~ /^\+case=/) line = line \
	  (i > 1 ? " " : "") $$i; if (case != "") line = line " +case=" case; print line }' $(1)/bench_runs.txt > $(1)/runs.txt
	@test "$$(wc -l < $(1)/runs.txt)" = $(words $(2)) || { echo "$@: no single folded run for each copy in $(1)"; exit 1; }
endef

saturation-releases: eco1-source sg1250-source lp-source eco2-source 2l-source r16-source r21-source
	$(call saturation_runs,$(SATURATION_DIR),$(SATURATION_COPIES),$(SATURATION_CASE))
	$(call assertions_simulate,$(SATURATION_DIR)/runs.txt)
	$(call odd_bins_verdict,$(SATURATION_DIR),$(SATURATION_CASE))

# BAD CASE
# A copy of release 1.0 whose real part saturates one LSB inside its negative bound. It must pass the locked folded
# case and fail the saturation case on a differing coefficient load.
SATURATION_BAD_DIR = $(BUILD)/saturation_releases/bad
SATURATION_BAD_PATCH := tests/cases/saturation_bound_moved.patch
SATURATION_BAD_COPY = bound_moved,$(SATURATION_BAD_DIR)/design.json,$(SATURATION_BAD_DIR)/source
SATURATION_BAD_SUMMARY = $(SATURATION_BAD_DIR)/case/summary.txt

saturation-releases-bad:
	$(call assertions_bad_copy,$(SATURATION_BAD_DIR),rtl tb,$(SATURATION_BAD_PATCH))
	$(call saturation_runs,$(SATURATION_BAD_DIR)/locked,$(SATURATION_BAD_COPY),)
	$(call saturation_runs,$(SATURATION_BAD_DIR)/case,$(SATURATION_BAD_COPY),$(SATURATION_CASE))
	@cat $(SATURATION_BAD_DIR)/locked/runs.txt $(SATURATION_BAD_DIR)/case/runs.txt > $(SATURATION_BAD_DIR)/runs.txt
	$(call assertions_simulate,$(SATURATION_BAD_DIR)/runs.txt)
	$(call odd_bins_verdict,$(SATURATION_BAD_DIR)/locked,folded)
	$(call odd_bins_verdict,$(SATURATION_BAD_DIR)/case,$(SATURATION_CASE),expect failure)
	@if grep -q '^CASE PASS' $(SATURATION_BAD_SUMMARY); then echo "$@: the saturation case passed the bad copy"; exit 1; fi
	@log=$(SATURATION_BAD_DIR)/case/bound_moved/folded.log; \
	  grep -qE '^bound_moved +folded .* FAIL  BENCH FAIL, [0-9]+ loads or status copies of case $(SATURATION_CASE) differ$$' \
	    $(SATURATION_BAD_SUMMARY) && differ=$$(grep -cE 'load [0-9]+ of case $(SATURATION_CASE):' $$log) \
	    || { echo "$@: the saturation run did not fail on its coefficient loads alone, see $$log"; exit 1; }; \
	  echo "$@: the bad copy passed the locked folded case and failed the saturation case with $$differ coefficient" \
	    "loads differing, as expected"
