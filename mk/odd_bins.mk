# ODD-BIN CASE ON RELEASES 1.0 TO 1.5
# Every locked bench case has its tones on even bins, so each frame repeats after 512 samples and the capture words
# of points p and p + 256 are equal. The folded run of each release's RTL copy takes the committed odd-bin case
# instead, at the copy's own clk_adc period. Release 1.4 has release 1.3's RTL and design file, and release_1.3
# stands for both.
ODD_BINS_RELEASES_DIR = $(BUILD)/odd_bins_releases/check
ODD_BINS_COPIES = $(ASSERTIONS_COPIES)
ODD_BINS_CASE := odd_bins

.PHONY: odd-bins-releases odd-bins-releases-bad

# Arguments: folder, copies as NAME,DESIGN.json,SOURCE, and further plusargs. The folder's runs.txt gets the folded
# run of each copy's own design file.
define odd_bins_runs
	@rm -rf $(1) && mkdir -p $(1)
	@python3 tools/assertions.py runs $(1) design.json $(2) > $(1)/bench_runs.txt
	@awk -v further='$(3)' '$$2 == "folded" { if (further != "") $$0 = $$0 " " further; print }' \
	  $(1)/bench_runs.txt > $(1)/runs.txt
	@test "$$(wc -l < $(1)/runs.txt)" = $(words $(2)) || { echo "$@: no single folded run for each copy in $(1)"; exit 1; }
endef

# Arguments: folder and case, and a third to return without failing (mk/saturation.mk uses it too). A run passes with exit status 0, BENCH PASS as
# its last bench line, the case taken at the listed period and no load or status copy of the case differing.
define odd_bins_verdict
	@failed=0; total=0; while read folder name period rest; do total=$$((total + 1)); \
	  log=$$folder/$$name.log; status=$$(cat $$folder/$$name.status 2>/dev/null); problems=; \
	  test -s $$log || problems="$$problems, no log"; \
	  test "$$status" = 0 || problems="$$problems, exit $${status:-unknown}"; \
	  last=$$(grep '^BENCH ' $$log 2>/dev/null | tail -1); \
	  test "$$last" = "BENCH PASS" || problems="$$problems, $${last:-no bench verdict}"; \
	  awk -v period=$$period '/^test [^ ]+, clk_adc [0-9.]+ ns$$/ { found = 1; ran = $$4 } \
	    END { exit !(found && ran - period < 1e-6 && period - ran < 1e-6) }' $$log 2>/dev/null \
	    || problems="$$problems, not run at $$period ns"; \
	  loads=$$(sed -n 's/^case $(2): \([0-9]*\) loads.*/\1/p' $$log 2>/dev/null | tail -1); \
	  test -n "$$loads" || problems="$$problems, case $(2) not taken"; \
	  differ=$$(grep -cE 'load [0-9]+ (status )?of case $(2):' $$log 2>/dev/null); \
	  test "$${differ:-0}" = 0 || problems="$$problems, $$differ loads or status copies of case $(2) differ"; \
	  if test -n "$$problems"; then failed=$$((failed + 1)); result="FAIL  $${problems#, }"; \
	  else result="pass  case $(2), $$loads loads"; fi; \
	  printf '%-15s %-9s %-11s %s\n' $$(basename $$folder) $$name "$$period ns" "$$result"; \
	  done < $(1)/runs.txt > $(1)/summary.txt; \
	  if test $$failed = 0; then echo "CASE PASS: case $(2), $$total runs"; \
	  else echo "CASE FAIL: case $(2), $$failed of $$total runs failed"; fi >> $(1)/summary.txt; \
	  cat $(1)/summary.txt; \
	  test $$failed = 0 || test -n "$(3)" || { echo "$@: failed, logs in $(1)"; exit 1; }
endef

odd-bins-releases: eco1-source sg1250-source lp-source eco2-source
	$(call odd_bins_runs,$(ODD_BINS_RELEASES_DIR),$(ODD_BINS_COPIES),+case=$(ODD_BINS_CASE))
	$(call assertions_simulate,$(ODD_BINS_RELEASES_DIR)/runs.txt)
	$(call odd_bins_verdict,$(ODD_BINS_RELEASES_DIR),$(ODD_BINS_CASE))

# BAD CASE
# A copy of release 1.0 whose stage 0 reads the low capture word for both operands. It must pass the locked folded
# case, where both words are equal, and fail the odd-bin case on a differing coefficient load.
ODD_BINS_BAD_DIR = $(BUILD)/odd_bins_releases/bad
ODD_BINS_BAD_PATCH := tests/cases/odd_bins_butterfly_word.patch
ODD_BINS_BAD_COPY = butterfly_word,$(ODD_BINS_BAD_DIR)/design.json,$(ODD_BINS_BAD_DIR)/source
ODD_BINS_BAD_SUMMARY = $(ODD_BINS_BAD_DIR)/odd/summary.txt

odd-bins-releases-bad:
	$(call assertions_bad_copy,$(ODD_BINS_BAD_DIR),rtl tb,$(ODD_BINS_BAD_PATCH))
	$(call odd_bins_runs,$(ODD_BINS_BAD_DIR)/locked,$(ODD_BINS_BAD_COPY),)
	$(call odd_bins_runs,$(ODD_BINS_BAD_DIR)/odd,$(ODD_BINS_BAD_COPY),+case=$(ODD_BINS_CASE))
	@cat $(ODD_BINS_BAD_DIR)/locked/runs.txt $(ODD_BINS_BAD_DIR)/odd/runs.txt > $(ODD_BINS_BAD_DIR)/runs.txt
	$(call assertions_simulate,$(ODD_BINS_BAD_DIR)/runs.txt)
	$(call odd_bins_verdict,$(ODD_BINS_BAD_DIR)/locked,folded)
	$(call odd_bins_verdict,$(ODD_BINS_BAD_DIR)/odd,$(ODD_BINS_CASE),expect failure)
	@if grep -q '^CASE PASS' $(ODD_BINS_BAD_SUMMARY); then echo "$@: the odd-bin case passed the bad copy"; exit 1; fi
	@log=$(ODD_BINS_BAD_DIR)/odd/butterfly_word/folded.log; \
	  grep -qE '^butterfly_word +folded .* FAIL  BENCH FAIL, [0-9]+ loads or status copies of case $(ODD_BINS_CASE) differ$$' \
	    $(ODD_BINS_BAD_SUMMARY) && differ=$$(grep -cE 'load [0-9]+ of case $(ODD_BINS_CASE):' $$log) \
	    || { echo "$@: the odd-bin run did not fail on its coefficient loads alone, see $$log"; exit 1; }; \
	  echo "$@: the bad copy passed the locked folded case and failed the odd-bin case with $$differ coefficient" \
	    "loads differing, as expected"
