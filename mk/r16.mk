# RELEASE 1.6: RELEASE 1.5 WITH THE ENABLE AND RESET MENDS
# Release 1.5's source copy with the mends (resets/*.patch), synthesized and laid out again from the RTL in release
# 1.1's slot: release 1.0's floorplan, with the spare groups added between placement and the clock tree as in
# release 1.4. Release 1.5's copy, folders and layout are not touched.
RESETS_PATCHES := $(sort $(wildcard resets/*.patch))
# Releases 1.6 and 2.1 also time the reset synchronizers' clear arcs, in the layout, the views and sign-off.
RESETS_LAYOUT_SETTINGS := RESET_SDC=constraints/resets/clear_arcs.sdc
R16_DIR := $(BUILD)/r16
R16_SOURCE := $(R16_DIR)/source
R16_PATCHES = $(ECO2_PATCHES) $(R16_LATER_PATCHES)
R16_LATER_PATCHES = $(RESETS_PATCHES)
R16_CONFIG := signoff/$(DESIGN)_r16.toml

.PHONY: r16-source r16-synth r16-netlist

r16-source: $(R16_DIR)/design.json

$(R16_DIR)/source.sha256: FORCE
	$(call content_stamp,$(ECO_COPIED) $(wildcard model/*.py) $(R16_PATCHES) $(ECO2_MODEL_PATCH) scripts/eco_design.py,)

$(R16_DIR)/design.json: $(R16_DIR)/source.sha256
	@rm -rf $(R16_SOURCE) && mkdir -p $(R16_SOURCE)
	@cp -r rtl tb model $(R16_SOURCE)/
	@for patch in $(R16_PATCHES) $(ECO2_MODEL_PATCH); do \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(R16_SOURCE) < $$patch || { echo "r16: $$patch does not apply"; exit 1; }; done
	@python3 scripts/eco_design.py design.json $(R16_SOURCE) $(if $(ECO2_MODEL_PATCH),--model) > $@
	@echo "r16: $(R16_PATCHES) $(ECO2_MODEL_PATCH) applied to $(R16_SOURCE)"

# SYNTHESIS
# Release 1.3's settings; the record of the operators is written beside the netlist, for a later ECO to follow.
R16_SYNTH := $(R16_DIR)/synth
R16_NETLIST := $(R16_SYNTH)/$(DESIGN).synth.v
R16_SUBMAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(R16_SYNTH) SYNTH_FILES="$(R16_SOURCE)/rtl/*.sv" \
  EQUIV_DIR=$(R16_DIR)/equivalence SYNTH_SCRIPT=tools/synth_record.tcl SYNTH_LIKE=

r16-synth: $(R16_DIR)/design.json
	@$(R16_SUBMAKE) synth equiv-synth

r16-netlist: $(R16_DIR)/design.json
	@$(R16_SUBMAKE) synth

# LAYOUT
R16_PNR := $(R16_DIR)/pnr
R16_LAYOUT_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(R16_PNR) NETLIST=$(R16_NETLIST) VIEWS_DIR=$(R16_DIR)/views \
  HANDOFF_DIR=$(R16_DIR)/handoff FLOORPLAN_REFERENCE=$(LP_REFERENCE) FLOORPLAN_REFERENCE_DEF=$(LP_REFERENCE_DEF) \
  SPARES=1 $(RESETS_LAYOUT_SETTINGS)

.PHONY: r16-floorplan r16-place r16-cts r16-route r16-layout

r16-floorplan: r16-netlist $(LP_REFERENCE)
	@$(R16_LAYOUT_MAKE) floorplan

r16-place: r16-netlist $(LP_REFERENCE)
	@$(R16_LAYOUT_MAKE) spare $(R16_PNR)/place.png $(R16_PNR)/spare.png

r16-cts: r16-netlist $(LP_REFERENCE)
	@$(R16_LAYOUT_MAKE) cts

r16-route: r16-netlist $(LP_REFERENCE)
	@$(R16_LAYOUT_MAKE) route

r16-layout: r16-netlist $(LP_REFERENCE)
	@$(R16_LAYOUT_MAKE) final gds views $(R16_DIR)/views/$(DESIGN).lef $(R16_PNR)/place.png $(R16_PNR)/final.png

# A copy of the floorplan with one pin moved by a site must fail the comparison, naming that pin.
r16-reference-bad: r16-place
	@mkdir -p $(R16_DIR)/checks
	@python3 $(SG_REFERENCE_BAD_CASE) $(R16_PNR)/floorplan.def > $(R16_DIR)/checks/floorplan_pin_moved.def
	@if python3 scripts/floorplan_reference.py compare $(LP_REFERENCE_DEF) $(R16_DIR)/checks/floorplan_pin_moved.def \
	  > $(R16_DIR)/checks/floorplan_pin_moved.log 2>&1; then \
	  cat $(R16_DIR)/checks/floorplan_pin_moved.log; echo "r16-reference-bad: the moved pin passed"; exit 1; fi
	@pin=$$(sed -n 's/^# expect: //p' $(SG_REFERENCE_BAD_CASE)); grep "^FAIL pin $$pin differs" $(R16_DIR)/checks/floorplan_pin_moved.log \
	  | cut -c1-120 || { cat $(R16_DIR)/checks/floorplan_pin_moved.log; echo "r16-reference-bad: $$pin not named"; exit 1; }
	@echo "r16-reference-bad: the floorplan comparison failed the moved pin as expected"

# OWN CHECKS
# Release 1.4's checks on release 1.6's layout, netlist, views and RTL copy.
R16_CHECKS_MAKE = $(R16_LAYOUT_MAKE) CHECKS_PNR_DIR=$(R16_PNR) CHECKS_DIR=$(R16_DIR)/checks CHECKS_NETLIST=$(R16_NETLIST) \
  XCHECK_DIR=$(R16_DIR)/checks/reset XCHECK_RTL="$(wildcard $(R16_SOURCE)/rtl/*.sv) $(wildcard rtl/models/*.sv)" \
  FFT_CHECK_DESIGN=$(R16_DIR)/design.json \
  FFT_CHECK_RTL="tests/cell_models.sv $(wildcard $(R16_SOURCE)/rtl/*.sv) $(wildcard rtl/models/*.sv)"

.PHONY: r16-checks r16-check-floorplan r16-check-spares r16-check-spares-bad r16-handoff r16-equiv-placed \
  r16-equiv-final r16-early r16-bench r16-assertions r16-ci r16-signoff

r16-check-floorplan: r16-place
	@$(R16_CHECKS_MAKE) check-floorplan

r16-checks: r16-layout
	@$(R16_CHECKS_MAKE) -k $(LP_CHECKS)

# SPARE CHECK
# Release 1.4's spare map and rules on a layout of the release, with its two bad cases.
R16_SPARE_STAGE ?= final
r16_spare_check = timeout 600 python3 scripts/check_spares.py $(1) --lef $(SPARE_LEFS) \
  --groups $(R16_PNR)/reports/spare_groups.txt --scan-chains $(R16_PNR)/reports/scan_chains.txt \
  --leaf-distance $(SPARE_LEAF_DISTANCE) --map $(2)

r16-check-spares: $(R16_PNR)/$(R16_SPARE_STAGE).odb
	@mkdir -p $(R16_DIR)/checks
	@$(call r16_spare_check,$(R16_PNR)/$(R16_SPARE_STAGE).def,$(R16_DIR)/checks/spare_map_$(R16_SPARE_STAGE).rst) \
	  > $(R16_DIR)/checks/spares_$(R16_SPARE_STAGE).log 2>&1; status=$$?; \
	  grep -E '^(layout|counted|listed|PASS|FAIL|check_spares)' $(R16_DIR)/checks/spares_$(R16_SPARE_STAGE).log; \
	  test $$status = 0 || { echo "r16-check-spares: failed, see $(R16_DIR)/checks/spares_$(R16_SPARE_STAGE).log"; exit 1; }

r16-check-spares-bad: $(R16_PNR)/$(R16_SPARE_STAGE).odb
	@mkdir -p $(R16_DIR)/checks/bad
	@for case in $(SPARE_BAD_CASES); do name=$$(basename $$case .py); \
	  python3 $$case $(R16_PNR)/$(R16_SPARE_STAGE).def > $(R16_DIR)/checks/bad/$$name.def || exit 1; \
	  if $(call r16_spare_check,$(R16_DIR)/checks/bad/$$name.def,$(R16_DIR)/checks/bad/$$name.rst) \
	    > $(R16_DIR)/checks/bad/$$name.log 2>&1; then echo "r16-check-spares-bad: $$name passed"; exit 1; fi; \
	  rule=$$(sed -n 's/^# expect: //p' $$case); grep "^FAIL $$rule:" $(R16_DIR)/checks/bad/$$name.log \
	    || { tail -5 $(R16_DIR)/checks/bad/$$name.log; echo "r16-check-spares-bad: $$name did not fail $$rule"; exit 1; }; \
	done

# HAND-OFF
# Release 1.4's hand-off files, the crossing report and the spare map. The abstract must equal release 1.4's byte for
# byte, since the release takes the same slot.
r16-handoff: r16-layout
	@$(R16_CHECKS_MAKE) crossing-report handoff-views
	@$(MAKE) --no-print-directory r16-check-spares
	cp $(R16_DIR)/checks/crossings.rst $(R16_DIR)/checks/spare_map_final.rst $(R16_DIR)/handoff/
	@cmp $(R16_DIR)/handoff/$(DESIGN).lef $(SPARE_DIR)/views/$(DESIGN).lef \
	  && echo "r16-handoff: the LEF equals release 1.4's" || { echo "r16-handoff: the LEF differs from release 1.4's"; exit 1; }

# EQUIVALENCE, EARLY CHECK AND BENCH
r16-equiv-placed: r16-place
	@$(R16_SUBMAKE) equiv-placed PLACED_NETLIST=$(R16_PNR)/$(DESIGN).spare.v

r16-equiv-final: r16-layout
	@$(R16_SUBMAKE) EQUIV_DIR=$(R16_DIR)/equivalence_final equiv-placed PLACED_NETLIST=$(R16_PNR)/$(DESIGN).final.v

r16-early: r16-place
	signoff run $(R16_CONFIG) --early $(R16_PNR)/spare.def --out $(R16_DIR)/signoff_early

r16-bench: $(R16_DIR)/design.json
	signoff run $(R16_CONFIG) -j 8 --only lock,design,bench --out $(R16_DIR)/signoff_bench

R16_ASSERTIONS_COPY = release_1.6,$(R16_DIR)/design.json,$(R16_SOURCE)

r16-assertions: r16-source
	$(call assertions_check,$(R16_DIR)/assertions,$(R16_ASSERTIONS_COPY))

# Through the spare stage, with the floorplan comparison and its bad case, the floorplan and spare checks,
# equivalence of the placed netlist and the early check, then the bench with its tests of the mends on the copy and
# on release 1.5's function, and the RTL's assertions.
r16-ci: r16-place r16-reference-bad
	@$(R16_CHECKS_MAKE) check-floorplan
	@$(MAKE) --no-print-directory r16-equiv-placed r16-early
	@$(MAKE) --no-print-directory R16_SPARE_STAGE=spare r16-check-spares r16-check-spares-bad
	@$(MAKE) --no-print-directory r16-bench r16-assertions resets-bench-before-1l

# SIGN-OFF
r16-signoff:
	signoff run $(R16_CONFIG) $(SIGNOFF_ARGS) --out $(R16_DIR)/signoff
