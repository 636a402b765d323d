CHECKS_DIR := build/checks
CHECKS_PNR_DIR ?= build/pnr
CHECKS_NETLIST ?= build/synth/hopak_mmt.synth.v
CHECKS_SDC := constraints/func.sdc
CHECKS_CORNERS := ss tt ff
CHECKS_OPENROAD = openroad -no_splash -threads 1 -exit
CHECKS_SPEF ?= $(CHECKS_PNR_DIR)/hopak_mmt.spef

# USED SPARES
# A metal ECO's layout lists the spares it bound and the registers on its spare flops. Both stay empty for releases
# 1.0 to 1.4, whose checks then skip every spare.
SPARE_BINDING ?=
REGISTER_MAP ?=
SPARE_USE_ENV = SPARE_BINDING=$(SPARE_BINDING) REGISTER_MAP=$(REGISTER_MAP)

CLOCK_STAGE ?= cts
CROSSING_STAGE ?= final
KEEPOUT_STAGE ?= final
SCAN_STAGE ?= final

.PHONY: checks checks-bad check-slvt check-slvt-final check-slvt-bad check-clocks check-clocks-bad crossing-report \
  check-keepout check-keepout-bad check-scan check-scan-bad check-scan-lockup-bad check-views check-views-bad \
  check-fft-done check-fft-done-bad clock-leaves

# ALL CHECKS
# In sequence, because the clock check already runs its corners side by side.
checks: check-reset check-slvt check-slvt-final check-clocks-cts check-clocks-final crossing-report check-keepout check-scan \
  check-views check-fft-done
checks-bad: check-reset-bad check-slvt-bad check-clocks-bad check-keepout-bad check-scan-bad check-scan-lockup-bad check-views-bad check-fft-done-bad

# SLVT SHARE
check-slvt: $(CHECKS_NETLIST)
	@tclsh scripts/check_slvt.tcl $<

check-slvt-final: $(CHECKS_PNR_DIR)/final.odb
	@tclsh scripts/check_slvt.tcl $(CHECKS_PNR_DIR)/final.def

# A netlist at 30 % SLVT that passes only when fill and tap cells are counted.
check-slvt-bad:
	@mkdir -p $(CHECKS_DIR)
	@if tclsh scripts/check_slvt.tcl tests/cases/slvt_share_bad.v > $(CHECKS_DIR)/slvt_bad.log; then \
	  cat $(CHECKS_DIR)/slvt_bad.log; echo "check-slvt passed the bad case"; exit 1; fi
	@grep -q '^FAIL slvt_share: 30.0 %' $(CHECKS_DIR)/slvt_bad.log || { cat $(CHECKS_DIR)/slvt_bad.log; exit 1; }
	@echo "check-slvt failed the bad case as expected"

# CLOCK TREE AND CROSSINGS
# One session a corner, three at a time on one thread each. A generated clock's
# latency mixes corners when several are loaded in one session. Arguments: DEF,
# SPEF or empty, corners, output folder, case file, binding and register map as
# environment, and anything to write each sink's arrival. The binding is empty
# unless given, because a make called with one exports it.
define clock_sessions
	@test -r $(1) || { echo "clock check: no $(1)"; exit 1; }
	@rm -rf $(4) && mkdir -p $(4)
	@for corner in $(3); do \
	  ( FLOW_DIR=$(CURDIR)/flow CHECK_DEF=$(1) CHECK_CORNER=$$corner CHECK_SDC=$(CHECKS_SDC) CHECK_REPORT=$(4)/$$corner \
	    CHECK_SPEF=$(2) CHECK_CASE=$(5) SPARE_BINDING= REGISTER_MAP= $(6) $(if $(7),CHECK_ARRIVALS=$(4)/$$corner.arrivals) \
	    timeout 1800 $(CHECKS_OPENROAD) scripts/check_clocks.tcl > $(4)/$$corner.log 2>&1; \
	    echo $$? > $(4)/$$corner.status ) & \
	done; wait
endef

# Arguments: stage, corners, output folder, case file.
clock_run = $(call clock_sessions,$(CHECKS_PNR_DIR)/$(1).def,$(if $(filter final,$(1)),$(CHECKS_SPEF)),$(2),$(3),$(4),$(SPARE_USE_ENV))

clock_verdict = for corner in $(2); do \
  sed -n '/^clock tree at/,$$p' $(1)/$$corner.log | grep -v '^PASS'; \
  test "$$(cat $(1)/$$corner.status 2>/dev/null)" = 0 || { tail -3 $(1)/$$corner.log; status=1; }; \
  done; exit $${status:-0}

check-clocks: check-clocks-$(CLOCK_STAGE)

check-clocks-%: $(CHECKS_PNR_DIR)/%.odb
	$(call clock_run,$*,$(CHECKS_CORNERS),$(CHECKS_DIR)/clocks/$*)
	@$(call clock_verdict,$(CHECKS_DIR)/clocks/$*,$(CHECKS_CORNERS))

# The crossing report is written from the final layout whatever its figures,
# and fails only where a corner gave no section.
CROSSING_RUN := $(CHECKS_DIR)/clocks/$(CROSSING_STAGE)

crossing-report: $(CHECKS_PNR_DIR)/$(CROSSING_STAGE).odb
	$(call clock_run,$(CROSSING_STAGE),$(CHECKS_CORNERS),$(CROSSING_RUN))
	@for corner in $(CHECKS_CORNERS); do test -s $(CROSSING_RUN)/$$corner.rst && test -s $(CROSSING_RUN)/$$corner.txt \
	  || { echo "crossing-report: no section for $$corner"; tail -3 $(CROSSING_RUN)/$$corner.log; exit 1; }; done
	@{ echo "Clock crossings of hopak_mmt"; echo "============================"; echo; \
	  echo "Paths between clk_adc and the divided clocks are timed single-cycle in both directions."; \
	  echo "Scan paths through the lockup latches are half-cycle paths in func and have a table of their own."; \
	  echo "Each corner lists every crossing endpoint with its worst setup and hold slack, any exception"; \
	  echo "that applies to it, and the clock arrival at the crossing registers. Layout $(CROSSING_STAGE).def."; \
	  echo "Written by make crossing-report (scripts/check_clocks.tcl), one session a corner; not edited by hand."; \
	  for corner in $(CHECKS_CORNERS); do echo; cat $(CROSSING_RUN)/$$corner.rst; done; } > $(CHECKS_DIR)/crossings.rst
	@for corner in $(CHECKS_CORNERS); do grep -v "^PASS" $(CROSSING_RUN)/$$corner.txt; echo; done > $(CHECKS_DIR)/crossings_excerpt.txt
	@echo "crossing-report: $(CHECKS_DIR)/crossings.rst, excerpt in $(CHECKS_DIR)/crossings_excerpt.txt"

# A capture buffer's leaf clock net loaded and a multicycle path on the solver
# handoff, at the slow corner only.
check-clocks-bad: $(CHECKS_PNR_DIR)/cts.odb
	$(call clock_run,cts,ss,$(CHECKS_DIR)/clocks/bad,$(CURDIR)/tests/cases/clock_tree_bad.tcl)
	@if ( $(call clock_verdict,$(CHECKS_DIR)/clocks/bad,ss) ) > /dev/null; then echo "check-clocks passed the bad case"; exit 1; fi
	@grep -q '^PASS crossing_paths' $(CHECKS_DIR)/clocks/bad/ss.log || { echo "check-clocks-bad: the run did not finish"; exit 1; }
	@sed -n 's/^# expect: //p' tests/cases/clock_tree_bad.tcl | while read -r rule; do \
	  grep -q "^FAIL $$rule:" $(CHECKS_DIR)/clocks/bad/ss.log || { echo "check-clocks missed $$rule"; exit 1; }; done
	@echo "check-clocks failed the bad case as expected"

# CLOCK ARRIVALS BEFORE AND AFTER A METAL ECO
# The clock check on the layout before the ECO and on the one after, each sink's arrival written out, and a listing of
# the leaf nets that feed used spare flops and of the crossing registers at every corner. The layout before is
# release 1.4's final one unless LEAVES_BEFORE_DEF names another.
LEAVES_BEFORE_DEF ?= $(SPARE_PNR)/final.def
LEAVES_BEFORE_SPEF ?= $(SPARE_PNR)/hopak_mmt.spef
LEAVES_AFTER_DEF ?=
LEAVES_AFTER_SPEF ?=
LEAVES_DIR = $(CHECKS_DIR)/clock_leaves

clock-leaves:
	@test -n "$(LEAVES_AFTER_DEF)" && test -n "$(SPARE_BINDING)" && test -n "$(REGISTER_MAP)" \
	  || { echo "clock-leaves: set LEAVES_AFTER_DEF, SPARE_BINDING and REGISTER_MAP"; exit 1; }
	$(call clock_sessions,$(LEAVES_BEFORE_DEF),$(LEAVES_BEFORE_SPEF),$(CHECKS_CORNERS),$(LEAVES_DIR)/before,,,arrivals)
	$(call clock_sessions,$(LEAVES_AFTER_DEF),$(LEAVES_AFTER_SPEF),$(CHECKS_CORNERS),$(LEAVES_DIR)/after,,$(SPARE_USE_ENV),arrivals)
	@python3 scripts/clock_leaves.py --before $(LEAVES_DIR)/before --after $(LEAVES_DIR)/after --corners $(CHECKS_CORNERS) \
	  --binding $(SPARE_BINDING) --register-map $(REGISTER_MAP) > $(LEAVES_DIR)/clock_leaves.rst \
	  || { rm -f $(LEAVES_DIR)/clock_leaves.rst; exit 1; }
	@for side in before after; do for corner in $(CHECKS_CORNERS); do \
	  echo "$$side: $$(tail -1 $(LEAVES_DIR)/$$side/$$corner.txt)"; done; done
	@echo "clock-leaves: $(LEAVES_DIR)/clock_leaves.rst"

# KEEP-OUT
keepout_run = FLOW_DIR=$(CURDIR)/flow CHECK_DEF=$(CHECKS_PNR_DIR)/$(1).def CHECK_CASE=$(2) $(CHECKS_OPENROAD) scripts/check_keepout.tcl

check-keepout: $(CHECKS_PNR_DIR)/$(KEEPOUT_STAGE).odb
	@test -r $(CHECKS_PNR_DIR)/$(KEEPOUT_STAGE).def || { echo "check-keepout: no $(KEEPOUT_STAGE).def"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@$(call keepout_run,$(KEEPOUT_STAGE)) > $(CHECKS_DIR)/keepout.log 2>&1; status=$$?; \
	  grep -E '^(keep-out|PASS|FAIL|supply|check_keepout)' $(CHECKS_DIR)/keepout.log || tail -3 $(CHECKS_DIR)/keepout.log; exit $$status

# A cell, a pin, a wire and a via moved into the keep-out of the routed design.
check-keepout-bad: $(CHECKS_PNR_DIR)/$(KEEPOUT_STAGE).odb
	@mkdir -p $(CHECKS_DIR)
	@if $(call keepout_run,$(KEEPOUT_STAGE),$(CURDIR)/tests/cases/keepout_bad.tcl) > $(CHECKS_DIR)/keepout_bad.log 2>&1; then \
	  echo "check-keepout passed the bad case"; exit 1; fi
	@for rule in $$(sed -n 's/^# expect: //p' tests/cases/keepout_bad.tcl); do \
	  grep -q "^FAIL $$rule:" $(CHECKS_DIR)/keepout_bad.log || { echo "check-keepout missed $$rule"; exit 1; }; done
	@echo "check-keepout failed the bad case as expected"

# SCAN SHIFT
# The chains are traced in the layout, which is then written as a netlist for the
# shift simulation. Arguments: stage, output folder, case file.
define scan_trace
	@test -r $(CHECKS_PNR_DIR)/$(1).def || { echo "check-scan: no $(CHECKS_PNR_DIR)/$(1).def"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)
	@FLOW_DIR=$(CURDIR)/flow SCAN_DEF=$(CHECKS_PNR_DIR)/$(1).def SCAN_OUT=$(2) CHECK_CASE=$(3) $(SPARE_USE_ENV) \
	  $(CHECKS_OPENROAD) scripts/scan_chains.tcl \
	  > $(2)/trace.log 2>&1 || { grep -E '^(FAIL|Error)' $(2)/trace.log || tail -3 $(2)/trace.log; exit 1; }
	@grep '^chain' $(2)/trace.log
endef

check-scan: $(CHECKS_PNR_DIR)/$(SCAN_STAGE).odb
	$(call scan_trace,$(SCAN_STAGE),$(CHECKS_DIR)/scan/$(SCAN_STAGE))
	$(call scan_simulation,$(CHECKS_DIR)/scan/$(SCAN_STAGE))
	@grep -E '^(SCAN|ERROR)' $(CHECKS_DIR)/scan/$(SCAN_STAGE)/shift.log | grep -v '^SCAN chain .* 0 wrong' | head -20
	@test "$$(cat $(CHECKS_DIR)/scan/$(SCAN_STAGE)/shift.status)" = 0 && grep -q '^SCAN PASS' $(CHECKS_DIR)/scan/$(SCAN_STAGE)/shift.log \
	  || { echo "check-scan: failed, see $(CHECKS_DIR)/scan/$(SCAN_STAGE)/shift.log"; exit 1; }

# One scan flop's enable left open, which the trace of the chains cannot see.
check-scan-bad: $(CHECKS_PNR_DIR)/$(SCAN_STAGE).odb
	$(call scan_trace,$(SCAN_STAGE),$(CHECKS_DIR)/scan/bad,$(CURDIR)/tests/cases/scan_shift_bad.tcl)
	$(call scan_simulation,$(CHECKS_DIR)/scan/bad)
	@if test "$$(cat $(CHECKS_DIR)/scan/bad/shift.status)" = 0; then echo "check-scan passed the bad case"; exit 1; fi
	@grep -q '^SCAN chain .* [1-9][0-9]* wrong' $(CHECKS_DIR)/scan/bad/shift.log || { echo "check-scan-bad: no chain failed"; exit 1; }
	@grep '^SCAN chain .* [1-9][0-9]* wrong' $(CHECKS_DIR)/scan/bad/shift.log
	@echo "check-scan failed the bad case as expected"

# Each lockup latch counted as a bit in the chain description: exactly the chains with a latch must fail.
check-scan-lockup-bad: $(CHECKS_PNR_DIR)/$(SCAN_STAGE).odb
	$(call scan_trace,$(SCAN_STAGE),$(CHECKS_DIR)/scan/lockup_bad)
	@tclsh tests/cases/scan_lockup_bit_bad.tcl $(CHECKS_DIR)/scan/lockup_bad/chains.svh
	$(call scan_simulation,$(CHECKS_DIR)/scan/lockup_bad)
	@if test "$$(cat $(CHECKS_DIR)/scan/lockup_bad/shift.status)" = 0; then echo "check-scan passed the lockup bad case"; exit 1; fi
	@failing=$$(grep -c '^SCAN chain .* [1-9][0-9]* wrong' $(CHECKS_DIR)/scan/lockup_bad/shift.log); \
	  expected=$$(sed -n "s/.*CHAIN_LOCKUPS \[CHAINS\] = '{\(.*\)};/\1/p" $(CHECKS_DIR)/scan/lockup_bad/chains.svh | tr ',' '\n' | grep -cv '^ *0 *$$'); \
	  echo "check-scan-lockup-bad: $$failing chains failed, $$expected have lockup latches"; \
	  test "$$failing" -gt 0 && test "$$failing" = "$$expected" || { echo "check-scan-lockup-bad: wrong chains failed"; exit 1; }
	@echo "check-scan failed the lockup bad case as expected"

# HAND-OFF VIEWS
# The abstract and the three timing views against the final layout.
VIEWS_CHECK_FILES = $(1)/hopak_mmt.lef $(foreach corner,ss tt ff,$(1)/hopak_mmt_$(corner).lib)

check-views: $(CHECKS_PNR_DIR)/final.odb
	@for file in $(CHECKS_PNR_DIR)/final.def $(call VIEWS_CHECK_FILES,$(VIEWS_DIR)); do \
	  test -r $$file || { echo "check-views: cannot read $$file (make views)"; exit 1; }; done
	@python3 scripts/check_views.py $(CHECKS_PNR_DIR)/final.def $(call VIEWS_CHECK_FILES,$(VIEWS_DIR))

# A LEF without a pin and with an obstruction in the keep-out, and a fast view with the slow arcs.
check-views-bad: $(CHECKS_PNR_DIR)/final.odb
	@mkdir -p $(CHECKS_DIR)
	@python3 tests/cases/views_bad.py $(VIEWS_DIR) $(CHECKS_DIR)/views_bad
	@if python3 scripts/check_views.py $(CHECKS_PNR_DIR)/final.def $(call VIEWS_CHECK_FILES,$(CHECKS_DIR)/views_bad) \
	  > $(CHECKS_DIR)/views_bad.log 2>&1; then cat $(CHECKS_DIR)/views_bad.log; echo "check-views passed the bad case"; exit 1; fi
	@for rule in $$(sed -n 's/^# expect: //p' tests/cases/views_bad.py); do \
	  grep -q "^FAIL $$rule:" $(CHECKS_DIR)/views_bad.log || { echo "check-views missed $$rule"; exit 1; }; done
	@echo "check-views failed the bad case as expected"

# TRANSFORM HANDSHAKE
# The bench that sign-off runs may not reach inside the design, so the start and done checker of the transform unit
# is bound into a build of its own, with every run of the bench. The build is unoptimized, because the optimized one
# takes over ten minutes to compile and the runs take seconds.
FFT_CHECK_DIR := $(CHECKS_DIR)/fft_done
FFT_CHECK_RTL := tests/cell_models.sv $(wildcard rtl/*.sv) $(wildcard rtl/models/*.sv)
FFT_CHECK_DESIGN ?= design.json
FFT_CHECK_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FFT_CHECK_DESIGN)"))["bench"]["files"]))')
FFT_CHECK_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace("+test=", "") for a in json.load(open("$(FFT_CHECK_DESIGN)"))["bench"]["plusargs"]))')
FFT_CHECK_PERIOD := 0.888889

# Arguments: folder, RTL files.
define fft_check_build
	@rm -rf $(1) && mkdir -p $(1)
	@test -n "$(FFT_CHECK_BENCH)" && test -n "$(FFT_CHECK_RUNS)" || { echo "check-fft-done: no bench in design.json"; exit 1; }
	@verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 8 --output-split-cfuncs 200 --output-split 20000 \
	  --Mdir $(1)/obj --prefix Vbench --top-module hopak_mmt_tb -o bench -Itb -Irtl $(2) $(FFT_CHECK_BENCH) \
	  tests/fft_done_check.sv > $(1)/build.log 2>&1 \
	  && $(MAKE) -s -C $(1)/obj -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0 >> $(1)/build.log 2>&1 \
	  || { tail -5 $(1)/build.log; echo "check-fft-done: build failed"; exit 1; }
endef

# Argument: folder, runs. A run passes when its last line is BENCH PASS and no assertion failed.
define fft_check_runs
	@for run in $(2); do \
	  timeout 120 $(1)/obj/bench +verilator+seed+1 +test=$$run +period_ns=$(FFT_CHECK_PERIOD) > $(1)/$$run.log 2>&1; \
	  if grep -v '^- ' $(1)/$$run.log | tail -1 | grep -q '^BENCH PASS' && ! grep -q 'Assertion failed\|%Error' $(1)/$$run.log; \
	  then echo "PASS $$run"; else echo "FAIL $$run: $$(grep -m1 'Assertion failed\|%Error\|BENCH FAIL' $(1)/$$run.log)"; fi; \
	done > $(1)/runs.txt
endef

check-fft-done:
	$(call fft_check_build,$(FFT_CHECK_DIR)/rtl,$(FFT_CHECK_RTL))
	$(call fft_check_runs,$(FFT_CHECK_DIR)/rtl,$(FFT_CHECK_RUNS))
	@cat $(FFT_CHECK_DIR)/rtl/runs.txt
	@test $$(grep -c '^PASS' $(FFT_CHECK_DIR)/rtl/runs.txt) = $(words $(FFT_CHECK_RUNS)) \
	  || { echo "check-fft-done: failed"; exit 1; }

# The last output step's test inverted: done then stays high through the last stage, which no port shows.
FFT_CHECK_MUTANT := s/output_last <= bin_valid \&\& bin_step == 9'd128;/output_last <= bin_valid \&\& bin_step != 9'd128;/

check-fft-done-bad:
	@mkdir -p $(FFT_CHECK_DIR)/bad/rtl
	@sed "$(FFT_CHECK_MUTANT)" rtl/fft_control.sv > $(FFT_CHECK_DIR)/bad/rtl/fft_control.sv
	@test $$(diff rtl/fft_control.sv $(FFT_CHECK_DIR)/bad/rtl/fft_control.sv | grep -c '^>') = 1 \
	  || { echo "check-fft-done-bad: the case did not change exactly one line"; exit 1; }
	@cp $(FFT_CHECK_DIR)/bad/rtl/fft_control.sv $(FFT_CHECK_DIR)/fft_control_bad.sv
	$(call fft_check_build,$(FFT_CHECK_DIR)/bad,$(filter-out rtl/fft_control.sv,$(FFT_CHECK_RTL)) $(FFT_CHECK_DIR)/fft_control_bad.sv)
	$(call fft_check_runs,$(FFT_CHECK_DIR)/bad,single_tone)
	@cat $(FFT_CHECK_DIR)/bad/runs.txt
	@grep -q "^FAIL single_tone: .*u_handshake_check" $(FFT_CHECK_DIR)/bad/runs.txt \
	  || { echo "check-fft-done passed the bad case"; exit 1; }
	@echo "check-fft-done failed the bad case as expected"
