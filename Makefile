DESIGN := hopak_mmt
BUILD := build
NETLIST := $(BUILD)/synth/$(DESIGN).synth.v
# Releases 1.6 and 2.1 also read the clear arcs of the reset synchronizers (RESET_SDC), which the earlier releases'
# stages never see.
RESET_SDC ?=
FLOW_SDC := $(strip constraints/flow.sdc $(RESET_SDC))
SDC_SOURCES := $(wildcard constraints/*.sdc) $(RESET_SDC)
PNR_DIR := $(BUILD)/pnr

.PHONY: all floorplan place spare cts route eco eco-bad final gds picture check-floorplan check-floorplan-bad check-final FORCE
all: place

# CLOCK PERIOD AND REFERENCE FLOORPLAN
# Both empty for release 1.0 and ECO 1: the constraints then take release 1.0's period and the floorplan sizes itself.
# The speed grade sets them for its own builds (mk/sg1250.mk). The layout tool and the timer read them from the
# environment.
CLK_ADC_PERIOD ?=
FLOORPLAN_REFERENCE ?=
SPARES ?=
FLOORPLAN_REFERENCE_DEF ?=
FLOORPLAN_DIE ?=
RELEASE_SETTINGS ?=
ifneq ($(CLK_ADC_PERIOD),)
export CLK_ADC_PERIOD
endif
ifneq ($(FLOORPLAN_REFERENCE),)
export FLOORPLAN_REFERENCE
endif
ifneq ($(FLOORPLAN_DIE),)
export FLOORPLAN_DIE
endif
ifneq ($(RELEASE_SETTINGS),)
export RELEASE_SETTINGS
endif

include $(wildcard tools/*.mk)
include mk/checks.mk
include mk/eco.mk
include $(wildcard mk/eco_bench.mk)
include mk/sg1250.mk
include mk/lp.mk
include $(wildcard mk/lp_*.mk)
include mk/spare.mk
include $(wildcard mk/eco2*.mk)
include $(wildcard mk/2l*.mk)
include $(wildcard mk/odd_bins.mk)
include mk/saturation.mk
include mk/r16.mk mk/r21.mk mk/resets.mk

# STAGE INPUTS
# A stage runs again when the content of one of its inputs changes, whatever the dates.
SETUP := flow/settings.tcl flow/setup.tcl $(RELEASE_SETTINGS)
floorplan_inputs := $(NETLIST) $(SDC_SOURCES) $(SETUP) $(addprefix flow/,floorplan.tcl macros.tcl pins.tcl pdn.tcl scan.tcl)
place_inputs := $(PNR_DIR)/floorplan.odb $(SDC_SOURCES) $(SETUP) flow/place.tcl flow/scan.tcl
spare_inputs := $(PNR_DIR)/place.odb $(SDC_SOURCES) $(SETUP) flow/spare.tcl
cts_previous := $(if $(SPARES),spare,place)
cts_inputs := $(PNR_DIR)/$(cts_previous).odb $(SDC_SOURCES) $(SETUP) flow/cts.tcl
route_inputs := $(PNR_DIR)/cts.odb $(SDC_SOURCES) $(SETUP) flow/route.tcl
eco_inputs := $(PNR_DIR)/route.odb $(SDC_SOURCES) $(SETUP) flow/eco.tcl $(ECO_CASE)
final_inputs := $(PNR_DIR)/eco.odb $(SDC_SOURCES) $(SETUP) flow/final.tcl

# With SPARES set, the spare groups go in between placement and the clock tree (release 1.4).
# On a reference floorplan the floorplan stage reads the reference, and placement starts only once the floorplan's
# pins, macros, fence and keep-out have been compared with it.
ifneq ($(FLOORPLAN_REFERENCE),)
floorplan_inputs += $(FLOORPLAN_REFERENCE)
place_inputs += $(PNR_DIR)/floorplan_reference.txt
endif

$(PNR_DIR)/floorplan_reference.txt: $(PNR_DIR)/floorplan.odb scripts/floorplan_reference.py
	@test -n "$(FLOORPLAN_REFERENCE_DEF)" || { echo "floorplan reference: set FLOORPLAN_REFERENCE_DEF"; exit 1; }
	@python3 scripts/floorplan_reference.py compare $(FLOORPLAN_REFERENCE_DEF) $(PNR_DIR)/floorplan.def > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	@mv $@.log $@ && tail -1 $@

place_previous := floorplan
spare_previous := place
route_previous := cts
eco_previous := route
final_previous := eco

.PRECIOUS: $(PNR_DIR)/%.inputs $(PNR_DIR)/%.odb
.SECONDEXPANSION:
$(PNR_DIR)/%.inputs: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_inputs); echo "$(PNR_SETTINGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_DIR)/%.odb: $(PNR_DIR)/%.inputs
	$(call pnr_stage,$*,$($*_previous))

floorplan place spare cts route eco final: %: $(PNR_DIR)/%.odb

# ECO TEST
# A copy of the routed database is damaged by the test case, and the ECO stage must
# repair every violation that the case names before final checks the routing.
ECO_BAD_DIR := $(BUILD)/pnr_eco_bad
ECO_BAD_CASE := tests/cases/eco_damage.tcl
ECO_BAD_LOG := $(ECO_BAD_DIR)/logs/eco.log

eco-bad: $(PNR_DIR)/route.odb
	@rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)
	cp $(PNR_DIR)/route.odb $(PNR_DIR)/route.def $(ECO_BAD_DIR)/
	ECO_CASE=$(ECO_BAD_CASE) $(MAKE) PNR_DIR=$(ECO_BAD_DIR) -o $(ECO_BAD_DIR)/route.odb $(ECO_BAD_DIR)/final.odb
	@grep '^ECO [a-z]*:' $(ECO_BAD_LOG)
	@for figure in $$(sed -n 's/^# expect: //p' $(ECO_BAD_CASE)); do \
	  grep -q "^ECO before:.* $$figure=[1-9]" $(ECO_BAD_LOG) || { echo "eco-bad: the case left $$figure at 0"; exit 1; }; done
	@grep -q '^ECO after:' $(ECO_BAD_LOG) || { echo "eco-bad: no figures after the repair"; exit 1; }
	@if grep -q '^ECO after:.*_failing=[1-9]' $(ECO_BAD_LOG); then echo "eco-bad: violations remain after the repair"; exit 1; fi
	@test -f $(ECO_BAD_DIR)/reports/final_drc.rpt && test ! -s $(ECO_BAD_DIR)/reports/final_drc.rpt \
	  || { echo "eco-bad: final design rule check not clean"; exit 1; }
	@echo "eco-bad: the damage was repaired and the layout routes clean"

# GDS
# KLayout streams the final DEF with the kit's cell layouts. The technology file
# names its LEFs from the DEF's folder, or the vias are lost.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,64x256 128x64 256x32,$(PLATFORM_DIR)/lef/fakeram7_$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(PNR_DIR)/$(DESIGN).gds

$(PNR_DIR)/$(DESIGN).gds: $(PNR_DIR)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(PNR_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(PNR_DIR) > $(PNR_DIR)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(PNR_DIR)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PNR_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(PNR_DIR)/logs/gds.log 2>&1

# PICTURE
# KLayout draws the DEF of a stage without its wires: cells, macros by unit, keep-out, clock root fence and pins.
# PICTURE_SPARE_BINDING marks the spare groups that a metal ECO uses.
PICTURE_WIDTH := 820
PICTURE_SPARE_BINDING :=

picture: $(PNR_DIR)/place.png $(PNR_DIR)/final.png

$(PNR_DIR)/%.png: $(PNR_DIR)/%.odb flow/picture.py
	PICTURE_LEFS="$(GDS_LEFS)" PICTURE_DEF=$(PNR_DIR)/$*.def PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PICTURE_SPARE_BINDING="$(PICTURE_SPARE_BINDING)" \
	  klayout -zz -r flow/picture.py > $(PNR_DIR)/logs/$*_picture.log 2>&1 || { tail -5 $(PNR_DIR)/logs/$*_picture.log; exit 1; }

# HAND-OFF VIEWS
# Liberty at SS, TT and FF from the views' constraints (no input driving cell), each corner in a session of its own;
# the abstract LEF with the slow corner; the constraints of each mode written flat.
VIEWS_DIR := $(BUILD)/views
VIEWS_SDC := constraints/views.sdc
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
HANDOFF_DIR := $(BUILD)/handoff
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)

.PHONY: views handoff handoff-1.0 handoff-views
views: $(VIEW_FILES)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(PNR_DIR)/final.odb flow/views.tcl $(SDC_SOURCES) $(SETUP)
	$(call pnr_view,views,$*,,$(strip $(VIEWS_SDC) $(RESET_SDC)),views_$*)
	@test -s $@ || { echo "views: $@ not written"; exit 1; }

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DIR)/$(DESIGN)_ss.lib
	@test -s $@ || { echo "views: $@ not written"; exit 1; }

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(PNR_DIR)/final.odb flow/handoff_sdc.tcl $(SDC_SOURCES) $(SETUP)
	$(call pnr_view,handoff_sdc,ss,$*,$(strip constraints/$*.sdc $(RESET_SDC)),sdc_$*)

# Everything the chip takes: layout, abstract, timing views, routed netlist, parasitics, constraints and scan chains.
# The hand-off is release 1.1's, from the ECO build. Release 1.0's is built from its own database.
handoff: eco1-handoff

handoff-1.0: handoff-views

handoff-views: $(VIEW_FILES) $(VIEWS_DIR)/$(DESIGN).lef $(PNR_DIR)/$(DESIGN).gds
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(VIEW_FILES) $(VIEWS_DIR)/$(DESIGN).lef $(PNR_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/
	cp $(PNR_DIR)/$(DESIGN).final.v $(HANDOFF_DIR)/$(DESIGN).v
	cp $(PNR_DIR)/$(DESIGN).spef $(HANDOFF_DIR)/$(DESIGN).spef
	cp $(PNR_DIR)/reports/scan_chains.txt $(HANDOFF_DIR)/scan_chains.txt
	@ls -l $(HANDOFF_DIR)

# FLOORPLAN CHECK
# The floorplan is judged as placement starts, the placed design for its chains,
# and the final layout again for wires in the keep-out and above M7.
CHECK_STAGES := floorplan place $(if $(SPARES),spare)
CHECK_FLOORPLAN = for stage in $(CHECK_STAGES); do \
  FLOW_DIR=$(CURDIR)/flow CHECK_DEF=$(PNR_DIR)/$$stage.def CHECK_STAGE=$$stage $(SPARE_USE_ENV) \
  openroad -threads 8 -no_splash -exit scripts/check_floorplan.tcl || status=1; done; exit $${status:-0}

# A rule that fails passes the target only while signoff/pending lists it as floorplan_RULE with its reason.
CHECK_LISTED = mkdir -p $(PNR_DIR)/logs; log=$(PNR_DIR)/logs/check_$@.log; \
  if ( $(CHECK_FLOORPLAN) ) > $$log 2>&1; then cat $$log; exit 0; fi; cat $$log; \
  rules=$$(sed -n 's/^FAIL \([a-z_]*\).*/\1/p' $$log | sort -u); \
  test -n "$$rules" || { echo "$@: failed without a FAIL line"; exit 1; }; \
  for rule in $$rules; do grep -q "^floorplan_$$rule " signoff/pending 2>/dev/null \
    || { echo "$@: $$rule fails and is not listed in signoff/pending"; exit 1; }; \
  echo "$@: $$rule fails, listed in signoff/pending"; done

check-floorplan: $(PNR_DIR)/$(cts_previous).odb
	@$(CHECK_LISTED)

check-final: CHECK_STAGES := final
check-final: $(PNR_DIR)/final.odb
	@$(CHECK_LISTED)

# The bad case turns a macro, moves a pin and a register and cuts a chain, and each must be reported.
check-floorplan-bad: $(PNR_DIR)/place.odb
	@mkdir -p $(PNR_DIR)/logs
	@if (export CHECK_CASE=tests/cases/floorplan_bad.tcl; $(CHECK_FLOORPLAN)) > $(PNR_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan passed the bad case"; exit 1; fi
	@for rule in $$(sed -n 's/^# expect: //p' tests/cases/floorplan_bad.tcl); do \
	  grep -q "^FAIL $$rule" $(PNR_DIR)/logs/check_floorplan_bad.log || { echo "check-floorplan missed $$rule"; exit 1; }; done
	@echo "check-floorplan failed the bad case as expected"

# MODEL AND BENCH
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
ECO_CONFIG := signoff/$(DESIGN)_eco1.toml

.PHONY: cases model-test bench early signoff ci
cases:
	python3 model/make_cases.py

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# ODD-BIN CASE
# The committed case must be what its generator writes, byte for byte. The bad case edits one line of a copy.
ODD_BINS_DIR := $(BUILD)/cases/odd_bins
ODD_BINS_GENERATOR := tests/lp_compare/odd_bins.py

.PHONY: odd-bins-case odd-bins-case-bad

# Argument: the copy of the case to compare
define odd_bins_compare
	rm -rf $(ODD_BINS_DIR)/written && mkdir -p $(ODD_BINS_DIR)/written \
	  && python3 $(ODD_BINS_GENERATOR) $(ODD_BINS_DIR)/written > /dev/null \
	  && diff -r $(1) $(ODD_BINS_DIR)/written/odd_bins
endef

odd-bins-case:
	@mkdir -p $(ODD_BINS_DIR)
	@$(call odd_bins_compare,tests/cases/odd_bins) > $(ODD_BINS_DIR)/compare.log 2>&1 \
	  || { head -20 $(ODD_BINS_DIR)/compare.log; echo "$@: tests/cases/odd_bins is not what $(ODD_BINS_GENERATOR) writes"; exit 1; }
	@echo "$@: $(ODD_BINS_GENERATOR) writes tests/cases/odd_bins again byte for byte"

odd-bins-case-bad:
	@rm -rf $(ODD_BINS_DIR)/edited && mkdir -p $(ODD_BINS_DIR)/edited
	@cp -r tests/cases/odd_bins $(ODD_BINS_DIR)/edited/
	@sed -i '3y/0123456789abcdef/123456789abcdef0/' $(ODD_BINS_DIR)/edited/odd_bins/expect.hex
	@! cmp -s tests/cases/odd_bins/expect.hex $(ODD_BINS_DIR)/edited/odd_bins/expect.hex \
	  || { echo "$@: the edit changed nothing"; exit 1; }
	@if $(call odd_bins_compare,$(ODD_BINS_DIR)/edited/odd_bins) > $(ODD_BINS_DIR)/compare_bad.log 2>&1; then \
	  echo "$@: the edited copy compared equal"; exit 1; fi
	@grep -q '^diff -r .*expect.hex' $(ODD_BINS_DIR)/compare_bad.log \
	  || { cat $(ODD_BINS_DIR)/compare_bad.log; echo "$@: expect.hex was not named"; exit 1; }
	@echo "$@: the edited copy differs in expect.hex, as expected"

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# EARLY SIGN-OFF ON THE PLACED DESIGN
early: $(PNR_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/place.def --out $(BUILD)/signoff/early

# CONTINUOUS INTEGRATION
# The odd-bin case against its generator, then through global placement, with the floorplan, SLVT and four-state reset
# checks and their bad cases, equivalence of the placed netlist and the early constraint check.
# The speed grade follows through global placement on release 1.0's floorplan, with the floorplan comparison and its
# bad case, its bench, equivalence of its placed netlist and its early check.
# Release 1.3 follows the same way, with its side-by-side comparison against release 1.1, the gate check, their bad
# cases and the checks of its mutant survivors, and release 1.4 through its spare stage, with the spare check and its
# bad cases. Release 1.4's design file is release 1.3's, whose bench has run by then. Release 1.5 adds its bench on
# its copy. Every bench case also runs with the RTL's assertions on the RTL of every release, with two bad cases (a
# broken consequent, and no reset of the applied hold). Every sign-off configuration's [frozen] start must have a
# target that make signoff builds before the run, with a bad case.
# Release 2.0 follows through its spare stage, with the floorplan check, equivalence of its placed netlist, its early
# check, its RTL assertions at two lanes with the slow-solver case, and its bench with the odd-bin case, the gate and
# bank check, the comparison with its ungated reference and its mutants, each with its bad case. Releases 1.6 and 2.1
# follow release 1.4's and release 2.0's way, on their reference floorplans, and their benches' tests of the mends
# must fail on release 1.5's and release 2.0's function.
ci: model-test odd-bins-case odd-bins-case-bad bench eco1-bench
	$(MAKE) assertions assertions-bad eco2-hold-reset-bad odd-bins-releases odd-bins-releases-bad
	$(MAKE) saturation-releases saturation-releases-bad signoff-references signoff-references-bad
	$(MAKE) place check-floorplan check-floorplan-bad check-slvt check-slvt-bad check-reset check-reset-bad
	$(MAKE) equiv-placed PLACED_NETLIST=$(PNR_DIR)/$(DESIGN).place.v
	$(MAKE) early
	$(MAKE) sg1250-ci
	$(MAKE) lp-ci lp-compare lp-compare-bad lp-gate-check lp-gate-check-bad lp-mutants
	$(MAKE) spare-ci
	$(MAKE) eco2-bench
	$(MAKE) 2l-ci
	$(MAKE) r16-ci
	$(MAKE) r21-ci

# SIGN-OFF
# Release 1.0, the speed grade 1250, the low-power release 1.3, release 1.4 with spare cells, the two-lane release
# 2.0, and releases 1.6 and 2.1 with the enable and reset mends, each with the project's own checks and the sign-off
# command, one run at a time, and the assertion check on every release's RTL. The released layouts, hand-offs and
# synthesized netlists are held against their digests at the end. Every part runs whatever the others' verdicts; any
# failing fails. SIGNOFF_ARGS=--record renews runs/signoff.csv from the runs.
# Release 1.1's ECO on release 1.0's routed database is built to its final DEF only, the [frozen] start of releases
# 1.2 to 1.4, without its checks, views and sign-off run. Release 1.5's metal-only ECO is not built, since release
# 1.6 replaces it; its scripts stay in eco/, flow/, mk/ and scripts/ (README).

# FROZEN REFERENCES
# Each layout that a sign-off configuration's [frozen] section takes as its start, with the target that builds it.
# Release 1.1's final DEF is the slot's reference for releases 1.2 to 1.4, release 1.4's for release 1.6 (and
# release 1.5), release 2.0's for release 2.1, and release 1.0's for release 1.1.
FROZEN_REFERENCES := build/pnr/final.def=final build/eco1/pnr/final.def=eco1-reference \
  build/spare/pnr/final.def=spare-layout build/2l/pnr/final.def=2l-layout
SIGNOFF_CONFIGS := $(SIGNOFF_CONFIG) $(SG_CONFIG) $(LP_CONFIG) $(SPARE_CONFIG) $(L2_CONFIG) $(R16_CONFIG) $(R21_CONFIG)

# Arguments: the configuration, the output folder. Builds the layout that the configuration's [frozen] section names,
# by the target listed above, and then runs the sign-off command; a start that no target builds fails before the run.
signoff_run = { reference=$$(python3 scripts/frozen_reference.py $(1) $(FROZEN_REFERENCES)) \
  && { test -z "$$reference" || { $(MAKE) --no-print-directory $${reference\#* } && test -s $${reference%% *}; } \
    || { echo "make signoff: $${reference\#* } did not write $${reference%% *}, the [frozen] start of $(1)"; false; }; } \
  && signoff run $(1) $(SIGNOFF_ARGS) --out $(2); }

# Every configuration in signoff/ must name a [frozen] start that a listed target builds, and each listed target must
# be a rule of this Makefile (from make's rule database, so that no recipe runs). The bad case names a start that no
# target builds and must fail.
.PHONY: signoff-references signoff-references-bad

signoff-references:
	@status=0; for config in $(wildcard signoff/$(DESIGN)*.toml); do \
	  case $$config in *.limits.toml|*.common.toml) continue;; esac; \
	  reference=$$(python3 scripts/frozen_reference.py $$config $(FROZEN_REFERENCES)) || { status=1; continue; }; \
	  echo "$$config: $${reference:-no [frozen] section}"; done; \
	  rules=$$($(MAKE) --no-print-directory -pq signoff-references-none 2>/dev/null | sed -n 's/^\([A-Za-z0-9_.-]*\):.*/\1/p'); \
	  test -n "$$rules" || { echo "signoff-references: make printed no rule database"; exit 1; }; \
	  for pair in $(FROZEN_REFERENCES); do target=$${pair#*=}; \
	    echo "$$rules" | grep -qx -- "$$target" || { echo "signoff-references: $$target is not a rule"; status=1; }; done; \
	  for config in $(SIGNOFF_CONFIGS); do test -f $$config || { echo "signoff-references: $$config is missing"; status=1; }; done; \
	  test $$status = 0 && echo "signoff-references: every [frozen] start has a target, and make signoff builds it before its run"

signoff-references-bad:
	@if python3 scripts/frozen_reference.py tests/cases/frozen_start_unbuilt.toml $(FROZEN_REFERENCES) \
	    > $(BUILD)/frozen_start_unbuilt.log 2>&1; then \
	  echo "signoff-references-bad: a start that no target builds passed"; exit 1; fi
	@grep -q 'no target builds its \[frozen\] start build/eco9/pnr/final.def' $(BUILD)/frozen_start_unbuilt.log \
	  || { cat $(BUILD)/frozen_start_unbuilt.log; echo "signoff-references-bad: failed without naming the start"; exit 1; }
	@echo "signoff-references-bad: the start that no target builds failed, as it should"

signoff: final gds picture views $(VIEWS_DIR)/$(DESIGN).lef
	@status=0; $(MAKE) -k checks check-floorplan check-final || status=1; \
	  $(MAKE) -k odd-bins-case odd-bins-case-bad assertions assertions-bad eco2-hold-reset-bad odd-bins-releases \
	    odd-bins-releases-bad saturation-releases saturation-releases-bad signoff-references signoff-references-bad \
	    || status=1; \
	  $(call signoff_run,$(SIGNOFF_CONFIG),$(BUILD)/signoff/$(DESIGN)) || status=1; \
	  $(MAKE) sg1250-layout && $(MAKE) -k sg1250-checks sg1250-reference-bad sg1250-handoff || status=1; \
	  $(call signoff_run,$(SG_CONFIG),$(SG_DIR)/signoff) || status=1; \
	  $(MAKE) lp-layout && $(MAKE) -k lp-checks lp-reference-bad lp-handoff lp-compare lp-compare-bad lp-gate-check \
	    lp-gate-check-bad lp-mutants || status=1; \
	  $(call signoff_run,$(LP_CONFIG),$(LP_DIR)/signoff) || status=1; \
	  $(MAKE) spare-layout && $(MAKE) -k spare-checks spare-reference-bad spare-handoff spare-equiv-final || status=1; \
	  $(call signoff_run,$(SPARE_CONFIG),$(SPARE_DIR)/signoff) || status=1; \
	  $(MAKE) 2l-layout && $(MAKE) -k 2l-checks 2l-check-floorplan 2l-check-spares 2l-check-spares-bad 2l-handoff \
	    2l-assertions 2l-order-assertion-bad 2l-solver-schedule 2l-bench 2l-bench-bad 2l-reference-bad 2l-gate-check \
	    2l-gate-check-bad 2l-compare 2l-compare-bad 2l-mutants 2l-mutants-bad || status=1; \
	  $(call signoff_run,$(L2_CONFIG),$(L2_DIR)/signoff) || status=1; \
	  $(MAKE) 2l-power || status=1; \
	  $(MAKE) r16-layout && $(MAKE) -k r16-checks r16-check-floorplan r16-reference-bad r16-check-spares \
	    r16-check-spares-bad r16-handoff r16-equiv-final r16-assertions resets-bench-before-1l || status=1; \
	  $(call signoff_run,$(R16_CONFIG),$(R16_DIR)/signoff) || status=1; \
	  $(MAKE) r21-layout && $(MAKE) -k r21-checks r21-check-floorplan r21-floorplan-reference-bad r21-check-spares \
	    r21-check-spares-bad r21-handoff r21-handoff-lef r21-assertions r21-order-assertion-bad r21-bench r21-bench-bad r21-gate-check \
	    r21-gate-check-bad r21-compare r21-compare-bad r21-mutants r21-mutants-bad resets-bench-before-2l || status=1; \
	  $(call signoff_run,$(R21_CONFIG),$(R21_DIR)/signoff) || status=1; \
	  $(MAKE) release-digests || status=1; \
	  test $$status = 0 || echo "make signoff: an own check or the sign-off command failed"; exit $$status
