XCHECK_DIR := build/checks/reset
XCHECK_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,\
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v)
XCHECK_RTL := $(wildcard rtl/*.sv) $(wildcard rtl/models/*.sv)
XCHECK_BENCH := tests/xcheck/xcheck_tb.sv
XCHECK_BAD_CASE := tests/cases/reset_sync_without_clear.sv

.PHONY: check-reset check-reset-bad

# Arguments: run name and the RTL files. Registers and memories start at X, which is
# poppy's default, so no -initreg or --x-initial may be given. The clock gate and clock
# mux cells come from the platform's models. The exit code is kept for the caller.
define xcheck_run
	@mkdir -p $(XCHECK_DIR)
	@for file in $(XCHECK_CELLS) $(XCHECK_BENCH) $(2); do \
	  test -r $$file || { echo "check-reset: cannot read $$file"; exit 1; }; done
	@test -n "$(filter %rtl/hopak_mmt.sv,$(2))" || { echo "check-reset: no top RTL"; exit 1; }
	@status=0; timeout 600 poppy sim --top xcheck_tb -nospecify --seed 1 $(addprefix -v ,$(XCHECK_CELLS)) \
	  $(XCHECK_BENCH) $(2) > $(XCHECK_DIR)/$(1).log 2>&1 || status=$$?; echo $$status > $(XCHECK_DIR)/$(1).status
endef

check-reset:
	$(call xcheck_run,rtl,$(XCHECK_RTL))
	@grep -E '^(XCHECK|ERROR)' $(XCHECK_DIR)/rtl.log | head -25
	@test "$$(cat $(XCHECK_DIR)/rtl.status)" = 0 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/rtl.log \
	  || { echo "check-reset: failed, see $(XCHECK_DIR)/rtl.log"; exit 1; }

# A reset synchronizer that clears on the clock leaves the bus outputs and the
# coefficients unknown at the first points checked.
check-reset-bad:
	$(call xcheck_run,bad,$(filter-out rtl/reset_sync.sv,$(XCHECK_RTL)) $(XCHECK_BAD_CASE))
	@if test "$$(cat $(XCHECK_DIR)/bad.status)" = 0; then echo "check-reset passed the bad case"; exit 1; fi
	@for signal in hreadyout coef_gain; do grep -q "^XCHECK .*: $$signal is" $(XCHECK_DIR)/bad.log \
	  || { echo "check-reset missed $$signal in the bad case"; exit 1; }; done
	@echo "check-reset failed the bad case as expected"
