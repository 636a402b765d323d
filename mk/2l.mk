# RELEASE 2.0: TWO-LANE DERIVATIVE
# Release 1.5's function as RTL (release 1.5's source copy with ECO 2's patches) with two pair-search lanes, on an
# outline of its own. Its own patches (2l/*.patch) apply on top of release 1.5's copy; the earlier releases' copies
# and folders are not touched.
L2_DIR := $(BUILD)/2l
L2_SOURCE := $(L2_DIR)/source
L2_OWN_PATCHES := $(sort $(wildcard 2l/*.patch))
L2_PATCHES = $(ECO2_PATCHES) $(L2_OWN_PATCHES) $(L2_LATER_PATCHES)
L2_CONFIG := signoff/$(DESIGN)_2l.toml
L2_RELEASE := release_2.0

# Release 2.1 runs these rules in a folder of its own, with its patches after release 2.0's (mk/r21.mk).
L2_LATER_PATCHES :=

.PHONY: 2l-source 2l-synth 2l-netlist

2l-source: $(L2_DIR)/design.json

$(L2_DIR)/source.sha256: FORCE
	$(call content_stamp,$(ECO_COPIED) $(wildcard model/*.py) $(L2_PATCHES) $(ECO2_MODEL_PATCH) scripts/eco_design.py,$(L2_FOLDED_RUN))

# Lane 1 takes only odd bins, and every other bench case has its tones on even bins, so the folded run takes the
# odd-bin case after its own, from reset (2l/04_bench_cases_in_turn.patch). The bench keeps twelve runs.
L2_FOLDED_RUN := +test=folded +case=folded,odd_bins

$(L2_DIR)/design.json: $(L2_DIR)/source.sha256
	@rm -rf $(L2_SOURCE) && mkdir -p $(L2_SOURCE)
	@cp -r rtl tb model $(L2_SOURCE)/
	@for patch in $(L2_PATCHES) $(ECO2_MODEL_PATCH); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(L2_SOURCE) < $$patch || { echo "2l: $$patch does not apply"; exit 1; }; done
	@python3 scripts/eco_design.py design.json $(L2_SOURCE) $(if $(ECO2_MODEL_PATCH),--model) \
	  --run "+test=folded" "$(L2_FOLDED_RUN)" > $@
	@echo "2l: $(L2_PATCHES) $(ECO2_MODEL_PATCH) applied to $(L2_SOURCE)"

# SYNTHESIS
# Release 1.3's settings; the record of the operators is written beside the netlist, for a later ECO to follow.
L2_SYNTH := $(L2_DIR)/synth
L2_NETLIST := $(L2_SYNTH)/$(DESIGN).synth.v
L2_SUBMAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(L2_SYNTH) SYNTH_FILES="$(L2_SOURCE)/rtl/*.sv" \
  EQUIV_DIR=$(L2_DIR)/equivalence SYNTH_SCRIPT=tools/synth_record.tcl SYNTH_LIKE=

2l-synth: $(L2_DIR)/design.json
	@$(L2_SUBMAKE) synth equiv-synth

2l-netlist: $(L2_DIR)/design.json
	@$(L2_SUBMAKE) synth

# LAYOUT
# Release 1.0's floorplan, pin, grid, spare and clock scripts on the release's own outline, with the spare groups
# added between placement and the clock tree as in release 1.4.
L2_PNR := $(L2_DIR)/pnr
# The floorplan sized the die from the first two-lane synthesis at 53.03 %, and the first placement met it (floorplan
# notes, section Release 2.0 outline), so it is fixed here. FLOORPLAN_DIE=derive sizes it again from the netlist.
L2_DIE ?= 224.370 149.580
L2_LAYOUT_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(L2_PNR) NETLIST=$(L2_NETLIST) VIEWS_DIR=$(L2_DIR)/views \
  HANDOFF_DIR=$(L2_DIR)/handoff FLOORPLAN_DIE="$(L2_DIE)" RELEASE_SETTINGS=flow/settings_2l.tcl SPARES=1

.PHONY: 2l-floorplan 2l-place 2l-cts 2l-route 2l-layout

2l-floorplan: 2l-netlist
	@$(L2_LAYOUT_MAKE) floorplan

2l-place: 2l-netlist
	@$(L2_LAYOUT_MAKE) spare $(L2_PNR)/place.png $(L2_PNR)/spare.png $(L2_PNR)/place_lanes.png $(L2_PNR)/place_density.png

2l-cts: 2l-netlist
	@$(L2_LAYOUT_MAKE) cts

2l-route: 2l-netlist
	@$(L2_LAYOUT_MAKE) route

2l-layout: 2l-netlist
	@$(L2_LAYOUT_MAKE) final gds views $(L2_DIR)/views/$(DESIGN).lef $(L2_PNR)/place.png $(L2_PNR)/final.png

# OWN CHECKS
# Release 1.4's checks on release 2.0's layout, netlist, views and RTL copy, the spare check included.
L2_CHECKS_MAKE = $(L2_LAYOUT_MAKE) CHECKS_PNR_DIR=$(L2_PNR) CHECKS_DIR=$(L2_DIR)/checks CHECKS_NETLIST=$(L2_NETLIST) \
  XCHECK_DIR=$(L2_DIR)/checks/reset XCHECK_RTL="$(wildcard $(L2_SOURCE)/rtl/*.sv) $(wildcard rtl/models/*.sv)" \
  FFT_CHECK_DESIGN=$(L2_DIR)/design.json \
  FFT_CHECK_RTL="tests/cell_models.sv $(wildcard $(L2_SOURCE)/rtl/*.sv) $(wildcard rtl/models/*.sv)"
L2_CHECKS := check-reset check-slvt check-slvt-final check-clocks-cts check-clocks-final crossing-report check-keepout \
  check-scan check-views check-fft-done check-floorplan check-final

.PHONY: 2l-checks 2l-check-floorplan

2l-check-floorplan: 2l-place
	@$(L2_CHECKS_MAKE) check-floorplan

2l-checks: 2l-layout
	@$(L2_CHECKS_MAKE) -k $(L2_CHECKS)

# PICTURES
# The placed design with each pair-search lane in a colour of its own, and its cell density in 5 um bins.
L2_LANES := ^u_pair_search[./]u_lane0[./]=pair-search lane 0;^u_pair_search[./]gen_second_lane[./]=pair-search lane 1

$(L2_PNR)/place_lanes.png: $(L2_PNR)/spare.odb flow/picture.py
	PICTURE_LEFS="$(GDS_LEFS)" PICTURE_DEF=$(L2_PNR)/spare.def PICTURE=$@ PICTURE_HIGHLIGHT='$(L2_LANES)' \
	  klayout -zz -r flow/picture.py > $(L2_PNR)/logs/place_lanes_picture.log 2>&1 \
	  || { tail -5 $(L2_PNR)/logs/place_lanes_picture.log; exit 1; }

$(L2_PNR)/place_density.png: $(L2_PNR)/spare.odb flow/picture.py
	PICTURE_LEFS="$(GDS_LEFS)" PICTURE_DEF=$(L2_PNR)/spare.def PICTURE=$@ PICTURE_DENSITY=5 \
	  klayout -zz -r flow/picture.py > $(L2_PNR)/logs/place_density_picture.log 2>&1 \
	  || { tail -5 $(L2_PNR)/logs/place_density_picture.log; exit 1; }

# SPARE CHECK
# Release 1.4's spare map and rules on release 2.0's final layout, with its two bad cases.
L2_SPARE_MAP := $(L2_DIR)/checks/spare_map_final.rst
l2_spare_check = timeout 600 python3 scripts/check_spares.py $(1) --lef $(SPARE_LEFS) \
  --groups $(L2_PNR)/reports/spare_groups.txt --scan-chains $(L2_PNR)/reports/scan_chains.txt \
  --leaf-distance $(SPARE_LEAF_DISTANCE) --map $(2)

.PHONY: 2l-check-spares 2l-check-spares-bad 2l-handoff 2l-equiv-placed 2l-early 2l-ci 2l-signoff

2l-check-spares: 2l-layout
	@mkdir -p $(L2_DIR)/checks
	@$(call l2_spare_check,$(L2_PNR)/final.def,$(L2_SPARE_MAP)) > $(L2_DIR)/checks/spares_final.log 2>&1; status=$$?; \
	  grep -E '^(layout|counted|listed|PASS|FAIL|check_spares)' $(L2_DIR)/checks/spares_final.log; \
	  test $$status = 0 || { echo "2l-check-spares: failed, see $(L2_DIR)/checks/spares_final.log"; exit 1; }

2l-check-spares-bad: 2l-layout
	@mkdir -p $(L2_DIR)/checks/bad
	@for case in $(SPARE_BAD_CASES); do name=$$(basename $$case .py); \
	  python3 $$case $(L2_PNR)/final.def > $(L2_DIR)/checks/bad/$$name.def || exit 1; \
	  if $(call l2_spare_check,$(L2_DIR)/checks/bad/$$name.def,$(L2_DIR)/checks/bad/$$name.rst) \
	    > $(L2_DIR)/checks/bad/$$name.log 2>&1; then echo "2l-check-spares-bad: $$name passed"; exit 1; fi; \
	  rule=$$(sed -n 's/^# expect: //p' $$case); grep "^FAIL $$rule:" $(L2_DIR)/checks/bad/$$name.log \
	    || { tail -5 $(L2_DIR)/checks/bad/$$name.log; echo "2l-check-spares-bad: $$name did not fail $$rule"; exit 1; }; \
	done

# HAND-OFF
# Release 1.0's hand-off files, the crossing report and the spare map, in the release's own folder.
2l-handoff: 2l-layout
	@$(L2_CHECKS_MAKE) crossing-report handoff-views
	@$(MAKE) --no-print-directory 2l-check-spares
	cp $(L2_DIR)/checks/crossings.rst $(L2_SPARE_MAP) $(L2_DIR)/handoff/

# EARLY CHECKS AND CONTINUOUS INTEGRATION
2l-equiv-placed: 2l-place
	@$(L2_SUBMAKE) equiv-placed PLACED_NETLIST=$(L2_PNR)/$(DESIGN).spare.v

2l-early: 2l-place
	signoff run $(L2_CONFIG) --early $(L2_PNR)/spare.def --out $(L2_DIR)/signoff_early

# Through the spare stage, with the floorplan check, equivalence of the placed netlist, the early constraint check,
# the RTL assertions at two lanes with the slow-solver case, and the two-lane bench, gate check, comparison and
# mutants with their bad cases.
2l-ci: 2l-place
	@$(L2_CHECKS_MAKE) check-floorplan
	@$(MAKE) --no-print-directory 2l-equiv-placed 2l-early 2l-assertions 2l-order-assertion-bad
	@$(MAKE) --no-print-directory 2l-bench 2l-bench-bad 2l-reference-bad 2l-gate-check 2l-gate-check-bad 2l-compare \
	  2l-compare-bad 2l-mutants 2l-mutants-bad

# SIGN-OFF
2l-signoff:
	signoff run $(L2_CONFIG) $(SIGNOFF_ARGS) --out $(L2_DIR)/signoff

# POWER
# Release 2.0's sign-off power beside release 1.3's, by category, unit and macro, from the two sign-off folders.
.PHONY: 2l-power

2l-power:
	@mkdir -p $(L2_DIR)
	python3 scripts/power_breakdown.py $(LP_DIR)/signoff $(L2_DIR)/signoff --limits signoff/$(DESIGN)_2l.limits.toml --no-estimate \
	  > $(L2_DIR)/power_breakdown.rst.new
	@mv $(L2_DIR)/power_breakdown.rst.new $(L2_DIR)/power_breakdown.rst && echo "2l-power: $(L2_DIR)/power_breakdown.rst"
