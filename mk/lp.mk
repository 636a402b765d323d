# LOW-POWER RELEASE 1.3
# Release 1.1's function at release 1.0's clk_adc period with gated macro clocks, on release 1.1's outline, keep-out,
# pins and pin order: a new synthesis and layout in a folder of its own. Its source is release 1.0's RTL and bench
# with ECO 1's patches, and then its own patches (lp/*.patch, one a unit). ECO 1's and the speed grade's copies,
# patch lists and folders are not touched.
LP_DIR := $(BUILD)/lp
LP_SOURCE := $(LP_DIR)/source
LP_OWN_PATCHES := $(sort $(wildcard lp/*.patch))
LP_PATCHES = $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(LP_OWN_PATCHES)
LP_CONFIG := signoff/$(DESIGN)_lp.toml

.PHONY: lp-source lp-synth lp-place lp-layout lp-reference-bad lp-checks lp-handoff lp-bench lp-early lp-equiv-placed \
  lp-signoff lp-ci lp-power

lp-source: $(LP_DIR)/design.json

$(LP_DIR)/source.sha256: FORCE
	$(call content_stamp,$(ECO_COPIED) $(LP_PATCHES) scripts/eco_design.py,)

# The copy's design file names the patched RTL and bench, and keeps the release's cases, model and specification.
$(LP_DIR)/design.json: $(LP_DIR)/source.sha256
	@rm -rf $(LP_SOURCE) && mkdir -p $(LP_SOURCE)
	@cp -r rtl tb $(LP_SOURCE)/
	@for patch in $(LP_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(LP_SOURCE) < $$patch || { echo "lp: $$patch does not apply"; exit 1; }; done
	@python3 scripts/eco_design.py design.json $(LP_SOURCE) > $@
	@echo "lp: $(LP_PATCHES) applied to $(LP_SOURCE)"

# SYNTHESIS
# The release's synthesis script on the copy.
LP_SYNTH := $(LP_DIR)/synth
LP_NETLIST := $(LP_SYNTH)/$(DESIGN).synth.v
LP_SUBMAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(LP_SYNTH) SYNTH_FILES="$(LP_SOURCE)/rtl/*.sv" \
  EQUIV_DIR=$(LP_DIR)/equivalence

lp-synth: $(LP_DIR)/design.json
	@$(LP_SUBMAKE) synth equiv-synth

# REFERENCE FLOORPLAN
# Die, keep-out, macros, clock root fence and pins come from release 1.0's floorplan, which release 1.1 kept.
LP_REFERENCE_DEF := $(BUILD)/pnr/floorplan.def
LP_REFERENCE := $(LP_DIR)/floorplan_reference.tcl

$(LP_REFERENCE): $(BUILD)/pnr/floorplan.odb scripts/floorplan_reference.py
	@mkdir -p $(@D)
	python3 scripts/floorplan_reference.py tcl $(LP_REFERENCE_DEF) > $@.new && mv $@.new $@

# LAYOUT
# The release's stages in the release's folder. The floorplan is compared with the reference before placement starts
# (Makefile, FLOORPLAN_REFERENCE_DEF).
LP_PNR := $(LP_DIR)/pnr
LP_LAYOUT_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(LP_PNR) NETLIST=$(LP_NETLIST) VIEWS_DIR=$(LP_DIR)/views \
  HANDOFF_DIR=$(LP_DIR)/handoff FLOORPLAN_REFERENCE=$(LP_REFERENCE) FLOORPLAN_REFERENCE_DEF=$(LP_REFERENCE_DEF)

lp-place: lp-synth $(LP_REFERENCE)
	@$(LP_LAYOUT_MAKE) place

lp-layout: lp-synth $(LP_REFERENCE)
	@$(LP_LAYOUT_MAKE) final gds views $(LP_DIR)/views/$(DESIGN).lef $(LP_PNR)/place.png $(LP_PNR)/final.png

# A copy of the release's floorplan with one pin moved by a site must fail the comparison, naming that pin.
lp-reference-bad: lp-place
	@mkdir -p $(LP_DIR)/checks
	@python3 $(SG_REFERENCE_BAD_CASE) $(LP_PNR)/floorplan.def > $(LP_DIR)/checks/floorplan_pin_moved.def
	@if python3 scripts/floorplan_reference.py compare $(LP_REFERENCE_DEF) $(LP_DIR)/checks/floorplan_pin_moved.def \
	  > $(LP_DIR)/checks/floorplan_pin_moved.log 2>&1; then \
	  cat $(LP_DIR)/checks/floorplan_pin_moved.log; echo "lp-reference-bad: the moved pin passed"; exit 1; fi
	@pin=$$(sed -n 's/^# expect: //p' $(SG_REFERENCE_BAD_CASE)); grep "^FAIL pin $$pin differs" $(LP_DIR)/checks/floorplan_pin_moved.log \
	  | cut -c1-120 || { cat $(LP_DIR)/checks/floorplan_pin_moved.log; echo "lp-reference-bad: $$pin not named"; exit 1; }
	@echo "lp-reference-bad: the floorplan comparison failed the moved pin as expected"

# OWN CHECKS
# The release's checks on release 1.3's layout, netlist, views and RTL copy.
LP_CHECKS_MAKE = $(LP_LAYOUT_MAKE) CHECKS_PNR_DIR=$(LP_PNR) CHECKS_DIR=$(LP_DIR)/checks CHECKS_NETLIST=$(LP_NETLIST) \
  XCHECK_DIR=$(LP_DIR)/checks/reset XCHECK_RTL="$(wildcard $(LP_SOURCE)/rtl/*.sv) $(wildcard rtl/models/*.sv)" \
  FFT_CHECK_DESIGN=$(LP_DIR)/design.json \
  FFT_CHECK_RTL="tests/cell_models.sv $(wildcard $(LP_SOURCE)/rtl/*.sv) $(wildcard rtl/models/*.sv)"
LP_CHECKS := check-reset check-slvt check-slvt-final check-clocks-cts check-clocks-final crossing-report check-keepout \
  check-scan check-views check-fft-done check-floorplan check-final

lp-checks: lp-layout
	@$(LP_CHECKS_MAKE) -k $(LP_CHECKS)

# HAND-OFF
# Release 1.1's hand-off files plus the crossing report; the abstract must equal release 1.1's byte for byte.
lp-handoff: lp-layout
	@$(LP_CHECKS_MAKE) crossing-report handoff-views
	cp $(LP_DIR)/checks/crossings.rst $(LP_DIR)/handoff/crossings.rst
	$(call lef_as_release_1_1,$(LP_DIR)/handoff/$(DESIGN).lef,lp-handoff)

# BENCH AND EARLY CHECKS
lp-bench: $(LP_DIR)/design.json
	signoff run $(LP_CONFIG) -j 8 --only lock,design,bench --out $(LP_DIR)/signoff_bench

lp-equiv-placed: lp-place
	@$(LP_SUBMAKE) equiv-placed PLACED_NETLIST=$(LP_PNR)/$(DESIGN).place.v

lp-early: lp-place
	signoff run $(LP_CONFIG) --early $(LP_PNR)/place.def --out $(LP_DIR)/signoff_early

# Through global placement, with the floorplan comparison and its bad case, the floorplan check, equivalence of the
# placed netlist and the early constraint check.
lp-ci: lp-bench lp-place lp-reference-bad
	@$(LP_LAYOUT_MAKE) check-floorplan
	@$(MAKE) --no-print-directory lp-equiv-placed
	@$(MAKE) --no-print-directory lp-early

# SIGN-OFF
lp-signoff:
	signoff run $(LP_CONFIG) $(SIGNOFF_ARGS) --out $(LP_DIR)/signoff

# POWER
# Release 1.3's sign-off power beside release 1.1's, by category, unit and macro, from the two sign-off folders.
lp-power:
	@mkdir -p $(LP_DIR)
	python3 scripts/power_breakdown.py $(ECO_DIR)/signoff $(LP_DIR)/signoff > $(LP_DIR)/power_breakdown.rst.new
	@mv $(LP_DIR)/power_breakdown.rst.new $(LP_DIR)/power_breakdown.rst && echo "lp-power: $(LP_DIR)/power_breakdown.rst"
