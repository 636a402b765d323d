# TESTS OF THE MENDS ON THE FUNCTION BEFORE THEM
# The bench of releases 1.6 and 2.1 on release 1.5's and release 2.0's RTL, with only the new identifier applied:
# every test of the mends must fail, naming its tag, and every run that holds no such test must pass.
RESETS_BEFORE_PATCHES := resets/04_identifier.patch resets/05_bench.patch
RESETS_TAGS := idle_after_disable update_after_converter_reset status_at_power_up twiddle_at_converter_reset
R16_BEFORE_DIR := $(BUILD)/r16_before
R21_BEFORE_DIR := $(BUILD)/r21_before

.PHONY: resets-bench-before-1l resets-bench-before-2l

# Arguments: folder of the check, copy as NAME,DESIGN.json,SOURCE, and the copy's name.
define resets_before
	$(call assertions_check,$(1),$(2),expect failure)
	@status=0; for tag in $(RESETS_TAGS); do \
	  runs=$$(grep -l "RESETS $$tag" $(1)/$(3)/*.log 2>/dev/null | xargs -r -n 1 basename | sed 's/\.log$$//' | tr '\n' ' '); \
	  if test -n "$$runs"; then echo "$@: $$tag failed in $$runs"; else echo "$@: $$tag did not fail"; status=1; fi; \
	done; \
	for log in $(1)/$(3)/*.log; do \
	  if ! grep -q 'RESETS ' $$log && ! grep -q '^BENCH PASS' $$log; then echo "$@: $$log failed without a test of the mends"; status=1; fi; \
	done; exit $$status
	@echo "$@: every test of the mends failed on the function before them, as expected"
endef

R16_BEFORE_COPY = release_1.5,$(R16_BEFORE_DIR)/design.json,$(R16_BEFORE_DIR)/source
R21_BEFORE_COPY = release_2.0,$(R21_BEFORE_DIR)/design.json,$(R21_BEFORE_DIR)/source

resets-bench-before-1l:
	@$(MAKE) --no-print-directory R16_DIR=$(R16_BEFORE_DIR) R16_LATER_PATCHES="$(RESETS_BEFORE_PATCHES)" \
	  $(R16_BEFORE_DIR)/design.json
	$(call resets_before,$(R16_BEFORE_DIR)/check,$(R16_BEFORE_COPY),release_1.5)

resets-bench-before-2l:
	@$(MAKE) --no-print-directory L2_DIR=$(R21_BEFORE_DIR) L2_LATER_PATCHES="$(RESETS_BEFORE_PATCHES)" 2l-source
	$(call resets_before,$(R21_BEFORE_DIR)/check,$(R21_BEFORE_COPY),release_2.0)
