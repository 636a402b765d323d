# SPEED GRADE 1250
# Release 1.1's function at clk_adc 800 ps (1,250 MHz) on release 1.1's outline, keep-out, pins and pin order: a new
# synthesis and layout in a folder of its own. Its source is release 1.0's RTL and bench with ECO 1's patches, and
# then its own patches (sg1250/*.patch). ECO 1's copy, patch list and folder are not touched.
SG_DIR := $(BUILD)/sg1250
SG_PERIOD := 800
SG_SOURCE := $(SG_DIR)/source
SG_OWN_PATCHES := $(sort $(wildcard sg1250/*.patch))
SG_PATCHES = $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(SG_OWN_PATCHES)
SG_CONFIG := signoff/$(DESIGN)_1250.toml

.PHONY: sg1250-source sg1250-synth sg1250-place sg1250-layout sg1250-reference-bad sg1250-checks sg1250-timing \
  sg1250-handoff sg1250-bench sg1250-early sg1250-equiv-placed sg1250-opening sg1250-signoff sg1250-ci

sg1250-source: $(SG_DIR)/design.json

$(SG_DIR)/source.sha256: FORCE
	$(call content_stamp,$(ECO_COPIED) $(SG_PATCHES) scripts/eco_design.py,period $(SG_PERIOD))

# The copy's design file names the patched RTL and bench and gives clk_adc the speed grade's period.
$(SG_DIR)/design.json: $(SG_DIR)/source.sha256
	@rm -rf $(SG_SOURCE) && mkdir -p $(SG_SOURCE)
	@cp -r rtl tb $(SG_SOURCE)/
	@for patch in $(SG_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(SG_SOURCE) < $$patch || { echo "sg1250: $$patch does not apply"; exit 1; }; done
	@python3 scripts/eco_design.py design.json $(SG_SOURCE) $(SG_PERIOD) > $@
	@echo "sg1250: $(SG_PATCHES) applied to $(SG_SOURCE), clk_adc $(SG_PERIOD) ps"

# SYNTHESIS
# The release's synthesis script on the copy, with the constraints at the speed grade's period.
SG_SYNTH := $(SG_DIR)/synth
SG_NETLIST := $(SG_SYNTH)/$(DESIGN).synth.v
SG_SUBMAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(SG_SYNTH) SYNTH_FILES="$(SG_SOURCE)/rtl/*.sv" \
  EQUIV_DIR=$(SG_DIR)/equivalence CLK_ADC_PERIOD=$(SG_PERIOD)

sg1250-synth: $(SG_DIR)/design.json
	@$(SG_SUBMAKE) synth equiv-synth

# REFERENCE FLOORPLAN
# Die, keep-out, macros, clock root fence and pins come from release 1.0's floorplan, which release 1.1 kept.
SG_REFERENCE_DEF := $(BUILD)/pnr/floorplan.def
SG_REFERENCE := $(SG_DIR)/floorplan_reference.tcl

$(SG_REFERENCE): $(BUILD)/pnr/floorplan.odb scripts/floorplan_reference.py
	@mkdir -p $(@D)
	python3 scripts/floorplan_reference.py tcl $(SG_REFERENCE_DEF) > $@.new && mv $@.new $@

# LAYOUT
# The release's stages in the speed grade's folder. The floorplan is compared with the reference before placement
# starts (Makefile, FLOORPLAN_REFERENCE_DEF).
SG_PNR := $(SG_DIR)/pnr
SG_LAYOUT_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(SG_PNR) NETLIST=$(SG_NETLIST) VIEWS_DIR=$(SG_DIR)/views \
  HANDOFF_DIR=$(SG_DIR)/handoff CLK_ADC_PERIOD=$(SG_PERIOD) FLOORPLAN_REFERENCE=$(SG_REFERENCE) \
  FLOORPLAN_REFERENCE_DEF=$(SG_REFERENCE_DEF)

sg1250-place: sg1250-synth $(SG_REFERENCE)
	@$(SG_LAYOUT_MAKE) place

sg1250-layout: sg1250-synth $(SG_REFERENCE)
	@$(SG_LAYOUT_MAKE) final gds views $(SG_DIR)/views/$(DESIGN).lef $(SG_PNR)/place.png $(SG_PNR)/final.png

# A copy of the speed grade's floorplan with one pin moved by a site must fail the comparison, naming that pin.
SG_REFERENCE_BAD_CASE := tests/cases/floorplan_pin_moved.py

sg1250-reference-bad: sg1250-place
	@mkdir -p $(SG_DIR)/checks
	@python3 $(SG_REFERENCE_BAD_CASE) $(SG_PNR)/floorplan.def > $(SG_DIR)/checks/floorplan_pin_moved.def
	@if python3 scripts/floorplan_reference.py compare $(SG_REFERENCE_DEF) $(SG_DIR)/checks/floorplan_pin_moved.def \
	  > $(SG_DIR)/checks/floorplan_pin_moved.log 2>&1; then \
	  cat $(SG_DIR)/checks/floorplan_pin_moved.log; echo "sg1250-reference-bad: the moved pin passed"; exit 1; fi
	@pin=$$(sed -n 's/^# expect: //p' $(SG_REFERENCE_BAD_CASE)); grep "^FAIL pin $$pin differs" $(SG_DIR)/checks/floorplan_pin_moved.log \
	  | cut -c1-120 || { cat $(SG_DIR)/checks/floorplan_pin_moved.log; echo "sg1250-reference-bad: $$pin not named"; exit 1; }
	@echo "sg1250-reference-bad: the floorplan comparison failed the moved pin as expected"

# OWN CHECKS
# The release's checks on the speed grade's layout, netlist, views and RTL copy, with the constraints at its period.
SG_CHECKS_MAKE = $(SG_LAYOUT_MAKE) CHECKS_PNR_DIR=$(SG_PNR) CHECKS_DIR=$(SG_DIR)/checks CHECKS_NETLIST=$(SG_NETLIST) \
  XCHECK_DIR=$(SG_DIR)/checks/reset XCHECK_RTL="$(wildcard $(SG_SOURCE)/rtl/*.sv) $(wildcard rtl/models/*.sv)" \
  FFT_CHECK_DESIGN=$(SG_DIR)/design.json FFT_CHECK_PERIOD=$(shell python3 -c 'print($(SG_PERIOD) / 1000)') \
  FFT_CHECK_RTL="tests/cell_models.sv $(wildcard $(SG_SOURCE)/rtl/*.sv) $(wildcard rtl/models/*.sv)"
SG_CHECKS := check-reset check-slvt check-slvt-final check-clocks-cts check-clocks-final crossing-report check-keepout \
  check-scan check-views check-fft-done check-floorplan check-final

sg1250-checks: sg1250-layout
	@$(SG_CHECKS_MAKE) -k $(SG_CHECKS)

# HAND-OFF
# Release 1.1's hand-off files plus the crossing report; the abstract must equal release 1.1's byte for byte.
sg1250-handoff: sg1250-layout
	@$(SG_CHECKS_MAKE) crossing-report handoff-views
	cp $(SG_DIR)/checks/crossings.rst $(SG_DIR)/handoff/crossings.rst
	$(call lef_as_release_1_1,$(SG_DIR)/handoff/$(DESIGN).lef,sg1250-handoff)

# BENCH AND EARLY CHECKS
sg1250-bench: $(SG_DIR)/design.json
	signoff run $(SG_CONFIG) -j 8 --only lock,design,bench --out $(SG_DIR)/signoff_bench

sg1250-equiv-placed: sg1250-place
	@$(SG_SUBMAKE) equiv-placed PLACED_NETLIST=$(SG_PNR)/$(DESIGN).place.v

sg1250-early: sg1250-place
	signoff run $(SG_CONFIG) --early $(SG_PNR)/place.def --out $(SG_DIR)/signoff_early

# Through global placement, with the floorplan comparison and its bad case, equivalence of the placed netlist and
# the early constraint check.
sg1250-ci: sg1250-bench sg1250-place sg1250-reference-bad
	@$(MAKE) --no-print-directory sg1250-equiv-placed
	@$(MAKE) --no-print-directory sg1250-early

# OPENING TIMING
# Release 1.1's routed layout timed at the speed grade's period with the flow's parasitics: setup at SS, hold at SS
# and FF, in func and shift, one session a mode and corner. Failing endpoints are grouped by clocks and path class;
# setup endpoints within 100 ps of failing are listed too.
SG_OPENING := $(SG_DIR)/opening
SG_OPENING_LAYOUT ?= $(ECO_PNR)

sg1250-opening:
	@test -r $(SG_OPENING_LAYOUT)/final.def && test -r $(SG_OPENING_LAYOUT)/$(DESIGN).spef \
	  || { echo "sg1250-opening: no routed layout in $(SG_OPENING_LAYOUT)"; exit 1; }
	@rm -rf $(SG_OPENING) && mkdir -p $(SG_OPENING)
	@for run in func:ss func:ff shift:ss shift:ff; do \
	  ( CLK_ADC_PERIOD=$(SG_PERIOD) FLOW_DIR=$(CURDIR)/flow CHECK_DEF=$(SG_OPENING_LAYOUT)/final.def CHECK_MODE=$${run%%:*} \
	    CHECK_CORNER=$${run#*:} CHECK_SDC_DIR=constraints CHECK_SPEF=$(SG_OPENING_LAYOUT)/$(DESIGN).spef CHECK_NEAR=100 \
	    timeout 1800 $(CHECKS_OPENROAD) scripts/opening_timing.tcl > $(SG_OPENING)/$${run%%:*}_$${run#*:}.log 2>&1 ) & done; wait
	python3 scripts/opening_table.py "$(SG_OPENING_LAYOUT)/final.def at clk_adc $(SG_PERIOD) ps" 100 \
	  $(SG_OPENING)/func_ss.log $(SG_OPENING)/func_ff.log $(SG_OPENING)/shift_ss.log $(SG_OPENING)/shift_ff.log > $(SG_OPENING)/table.rst
	@cat $(SG_OPENING)/table.rst

# SIGN-OFF
sg1250-signoff:
	signoff run $(SG_CONFIG) $(SIGNOFF_ARGS) --out $(SG_DIR)/signoff
