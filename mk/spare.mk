# RELEASE 1.4: SPARE CELLS
# Release 1.3's synthesized netlist, the same file, laid out again on release 1.0's floorplan with spare groups added
# between placement and the clock tree. Its function, source copy and synthesis are release 1.3's.
SPARE_DIR := $(BUILD)/spare
SPARE_PNR := $(SPARE_DIR)/pnr
SPARE_CONFIG := signoff/$(DESIGN)_spare.toml
SPARE_MAP := $(SPARE_DIR)/checks/spare_map.rst

.PHONY: spare-design spare-place spare-layout spare-reference-bad spare-checks spare-handoff spare-bench spare-early \
  spare-equiv-placed spare-equiv-final spare-signoff spare-ci check-spares check-spares-bad

# The design file names release 1.3's copy of the RTL and bench.
spare-design: $(SPARE_DIR)/design.json

$(SPARE_DIR)/design.json: $(LP_DIR)/design.json
	@mkdir -p $(@D)
	cp $< $@

# LAYOUT
SPARE_LAYOUT_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(SPARE_PNR) NETLIST=$(LP_NETLIST) VIEWS_DIR=$(SPARE_DIR)/views \
  HANDOFF_DIR=$(SPARE_DIR)/handoff FLOORPLAN_REFERENCE=$(LP_REFERENCE) FLOORPLAN_REFERENCE_DEF=$(LP_REFERENCE_DEF) SPARES=1

spare-place: lp-synth $(LP_REFERENCE)
	@$(SPARE_LAYOUT_MAKE) spare $(SPARE_PNR)/spare.png

spare-layout: lp-synth $(LP_REFERENCE)
	@$(SPARE_LAYOUT_MAKE) final gds views $(SPARE_DIR)/views/$(DESIGN).lef $(SPARE_PNR)/place.png $(SPARE_PNR)/final.png

# A copy of the floorplan with one pin moved by a site must fail the comparison, naming that pin.
spare-reference-bad: spare-place
	@mkdir -p $(SPARE_DIR)/checks
	@python3 $(SG_REFERENCE_BAD_CASE) $(SPARE_PNR)/floorplan.def > $(SPARE_DIR)/checks/floorplan_pin_moved.def
	@if python3 scripts/floorplan_reference.py compare $(LP_REFERENCE_DEF) $(SPARE_DIR)/checks/floorplan_pin_moved.def \
	  > $(SPARE_DIR)/checks/floorplan_pin_moved.log 2>&1; then \
	  cat $(SPARE_DIR)/checks/floorplan_pin_moved.log; echo "spare-reference-bad: the moved pin passed"; exit 1; fi
	@pin=$$(sed -n 's/^# expect: //p' $(SG_REFERENCE_BAD_CASE)); grep "^FAIL pin $$pin differs" $(SPARE_DIR)/checks/floorplan_pin_moved.log \
	  | cut -c1-120 || { cat $(SPARE_DIR)/checks/floorplan_pin_moved.log; echo "spare-reference-bad: $$pin not named"; exit 1; }
	@echo "spare-reference-bad: the floorplan comparison failed the moved pin as expected"

# OWN CHECKS
# Release 1.3's checks on release 1.4's layout, with the placed stage judged after the spares are in.
SPARE_CHECKS_MAKE = $(SPARE_LAYOUT_MAKE) CHECKS_PNR_DIR=$(SPARE_PNR) CHECKS_DIR=$(SPARE_DIR)/checks \
  CHECKS_NETLIST=$(LP_NETLIST) XCHECK_DIR=$(SPARE_DIR)/checks/reset \
  XCHECK_RTL="$(wildcard $(LP_SOURCE)/rtl/*.sv) $(wildcard rtl/models/*.sv)" FFT_CHECK_DESIGN=$(SPARE_DIR)/design.json \
  FFT_CHECK_RTL="tests/cell_models.sv $(wildcard $(LP_SOURCE)/rtl/*.sv) $(wildcard rtl/models/*.sv)"

spare-checks: spare-layout spare-design
	@$(SPARE_CHECKS_MAKE) -k $(LP_CHECKS) check-spares check-spares-bad

# SPARE CHECK
# The spare map and its rules on a layout of the release. The leaf distances are the stub lengths whose delay takes
# each domain's skew margin (floorplan notes, section Spare cells).
SPARE_STAGE ?= final
SPARE_LEAF_DISTANCE := clk_adc=172 clk_d2=196 clk_d4=189 hclk=203
SPARE_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,64x256 128x64 256x32,$(PLATFORM_DIR)/lef/fakeram7_$(macro).lef)
SPARE_BAD_CASES := tests/cases/spare_group_removed.py tests/cases/spare_input_open.py
spare_check = timeout 600 python3 scripts/check_spares.py $(1) --lef $(SPARE_LEFS) \
  --groups $(SPARE_PNR)/reports/spare_groups.txt --scan-chains $(SPARE_PNR)/reports/scan_chains.txt \
  --leaf-distance $(SPARE_LEAF_DISTANCE) --map $(2)

check-spares: $(SPARE_PNR)/$(SPARE_STAGE).odb
	@mkdir -p $(SPARE_DIR)/checks
	@$(call spare_check,$(SPARE_PNR)/$(SPARE_STAGE).def,$(SPARE_DIR)/checks/spare_map_$(SPARE_STAGE).rst) \
	  > $(SPARE_DIR)/checks/spares_$(SPARE_STAGE).log 2>&1; status=$$?; \
	  grep -E '^(layout|counted|listed|PASS|FAIL|check_spares)' $(SPARE_DIR)/checks/spares_$(SPARE_STAGE).log; \
	  test $$status = 0 || { echo "check-spares: failed, see $(SPARE_DIR)/checks/spares_$(SPARE_STAGE).log"; exit 1; }
	@test "$(SPARE_STAGE)" != final || cp $(SPARE_DIR)/checks/spare_map_final.rst $(SPARE_MAP)

# One group removed and one spare input cut from its tie net, each in a copy of the layout's DEF: the check must
# fail each on the rule that the case names.
check-spares-bad: $(SPARE_PNR)/$(SPARE_STAGE).odb
	@mkdir -p $(SPARE_DIR)/checks/bad
	@for case in $(SPARE_BAD_CASES); do name=$$(basename $$case .py); \
	  python3 $$case $(SPARE_PNR)/$(SPARE_STAGE).def > $(SPARE_DIR)/checks/bad/$$name.def || exit 1; \
	  if $(call spare_check,$(SPARE_DIR)/checks/bad/$$name.def,$(SPARE_DIR)/checks/bad/$$name.rst) \
	    > $(SPARE_DIR)/checks/bad/$$name.log 2>&1; then echo "check-spares-bad: $$name passed"; exit 1; fi; \
	  rule=$$(sed -n 's/^# expect: //p' $$case); grep "^FAIL $$rule:" $(SPARE_DIR)/checks/bad/$$name.log \
	    || { tail -5 $(SPARE_DIR)/checks/bad/$$name.log; echo "check-spares-bad: $$name did not fail $$rule"; exit 1; }; \
	done
	@echo "check-spares-bad: both damaged layouts failed the spare check as expected"

# HAND-OFF
# Release 1.3's hand-off files plus the spare map; the abstract must equal release 1.1's byte for byte.
spare-handoff: spare-layout
	@$(SPARE_CHECKS_MAKE) crossing-report check-spares handoff-views
	cp $(SPARE_DIR)/checks/crossings.rst $(SPARE_MAP) $(SPARE_DIR)/handoff/
	$(call lef_as_release_1_1,$(SPARE_DIR)/handoff/$(DESIGN).lef,spare-handoff)

# BENCH AND EARLY CHECKS
spare-bench: spare-design
	signoff run $(SPARE_CONFIG) -j 8 --only lock,design,bench --out $(SPARE_DIR)/signoff_bench

spare-equiv-placed: spare-place
	@$(LP_SUBMAKE) EQUIV_DIR=$(SPARE_DIR)/equivalence equiv-placed PLACED_NETLIST=$(SPARE_PNR)/$(DESIGN).spare.v

spare-early: spare-place spare-design
	signoff run $(SPARE_CONFIG) --early $(SPARE_PNR)/spare.def --out $(SPARE_DIR)/signoff_early

# Through the spare stage, with the floorplan comparison and its bad case, the floorplan check on the placed design
# with its spares, the spare check and its bad cases, equivalence of the netlist with the spares and the early check.
spare-ci: spare-place spare-reference-bad
	@$(SPARE_CHECKS_MAKE) check-floorplan
	@$(MAKE) --no-print-directory spare-equiv-placed spare-early
	@$(MAKE) --no-print-directory SPARE_STAGE=spare check-spares check-spares-bad

# SIGN-OFF
spare-signoff: spare-design
	signoff run $(SPARE_CONFIG) $(SIGNOFF_ARGS) --out $(SPARE_DIR)/signoff

# The final netlist, with the spares and the trees, against release 1.3's RTL.
spare-equiv-final: spare-layout
	@$(LP_SUBMAKE) EQUIV_DIR=$(SPARE_DIR)/equivalence_final equiv-placed PLACED_NETLIST=$(SPARE_PNR)/$(DESIGN).final.v

# USED SPARES ON A TEST LAYOUT
# Until a metal ECO's layout exists, the checks of used spares run on a copy of release 1.4's final DEF in which
# tests/cases/spare_use_layout.py binds four spare flops and a gate and writes their binding and register map. The
# new connections have no wires, so the copy is timed with estimated parasitics, and so is release 1.4's layout where
# the two are compared.
SPARE_USE_DIR := $(BUILD)/spare_use
SPARE_USE_PNR := $(SPARE_USE_DIR)/pnr
SPARE_USE_BINDING := $(SPARE_USE_PNR)/reports/spare_binding.txt
SPARE_USE_REGISTERS := $(SPARE_USE_PNR)/reports/register_map.txt
SPARE_USE_BAD := $(SPARE_USE_DIR)/checks/bad
SPARE_USE_CLOCK_CASE := tests/cases/register_map_clock_bad.py
SPARE_USE_CHAIN_CASE := tests/cases/register_map_chain_bad.py
SPARE_USE_MAKE = $(MAKE) --no-print-directory -o $(SPARE_USE_PNR)/final.odb CHECKS_PNR_DIR=$(SPARE_USE_PNR) \
  CHECKS_DIR=$(SPARE_USE_DIR)/checks CHECKS_SPEF= SPARE_BINDING=$(SPARE_USE_BINDING) REGISTER_MAP=$(SPARE_USE_REGISTERS)
# Arguments: register map, log.
spare_use_floorplan = FLOW_DIR=$(CURDIR)/flow CHECK_DEF=$(SPARE_USE_PNR)/final.def CHECK_STAGE=final \
  SPARE_BINDING=$(SPARE_USE_BINDING) REGISTER_MAP=$(1) $(CHECKS_OPENROAD) scripts/check_floorplan.tcl > $(2) 2>&1

.PHONY: spare-use-layout spare-use-checks spare-use-leaves spare-use-clocks-bad spare-use-chains-bad spare-use-inputs-bad

spare-use-layout: $(SPARE_USE_PNR)/final.def

$(SPARE_USE_PNR)/final.def: tests/cases/spare_use_layout.py $(SPARE_PNR)/final.def $(SPARE_MAP)
	@rm -rf $(SPARE_USE_PNR)
	python3 tests/cases/spare_use_layout.py $(SPARE_PNR)/final.def $(SPARE_MAP) $(SPARE_USE_PNR)

# The clock check and crossing report at every corner, the final floorplan check with its chain check, and the scan
# chains with their shift simulation.
spare-use-checks: spare-use-layout
	@$(SPARE_USE_MAKE) crossing-report check-scan
	@$(call clock_verdict,$(SPARE_USE_DIR)/checks/clocks/final,$(CHECKS_CORNERS))
	@$(call spare_use_floorplan,$(SPARE_USE_REGISTERS),$(SPARE_USE_DIR)/checks/floorplan_final.log); status=$$?; \
	  grep -E '^(PASS|FAIL|check_floorplan)' $(SPARE_USE_DIR)/checks/floorplan_final.log \
	  || tail -3 $(SPARE_USE_DIR)/checks/floorplan_final.log; exit $$status

spare-use-leaves: spare-use-layout
	@$(SPARE_USE_MAKE) clock-leaves LEAVES_BEFORE_SPEF= LEAVES_AFTER_DEF=$(SPARE_USE_PNR)/final.def

# A tied spare flop mapped as a register and a register mapped to the wrong domain, at the slow corner.
spare-use-clocks-bad: spare-use-layout
	@python3 $(SPARE_USE_CLOCK_CASE) $(SPARE_USE_BINDING) $(SPARE_USE_REGISTERS) $(SPARE_USE_BAD)
	$(call clock_sessions,$(SPARE_USE_PNR)/final.def,,ss,$(SPARE_USE_BAD)/clocks,,SPARE_BINDING=$(SPARE_USE_BAD)/spare_binding.txt \
	  REGISTER_MAP=$(SPARE_USE_BAD)/register_map.txt)
	@if ( $(call clock_verdict,$(SPARE_USE_BAD)/clocks,ss) ) > /dev/null; then \
	  echo "spare-use-clocks-bad: the clock check passed the bad case"; exit 1; fi
	@grep -q '^check_clocks ss:' $(SPARE_USE_BAD)/clocks/ss.log || { echo "spare-use-clocks-bad: the run did not finish"; exit 1; }
	@grep '^FAIL' $(SPARE_USE_BAD)/clocks/ss.log
	@sed -n 's/^# expect: //p' $(SPARE_USE_CLOCK_CASE) | while read -r fault; do \
	  grep '^FAIL spare_registers:' $(SPARE_USE_BAD)/clocks/ss.log | grep -qF "$$fault" \
	    || { echo "spare-use-clocks-bad: no spare_registers fault '$$fault'"; exit 1; }; done
	@echo "spare-use-clocks-bad: the clock check failed the bad case as expected"

# An unscanned spare flop left out of the register map and a chained flop listed in it must fail the chain check,
# and the chained one the trace of the chains too.
spare-use-chains-bad: spare-use-layout
	@mkdir -p $(SPARE_USE_BAD)
	@python3 $(SPARE_USE_CHAIN_CASE) $(SPARE_USE_REGISTERS) $(SPARE_USE_BAD)/register_map_chain.txt
	@if $(call spare_use_floorplan,$(SPARE_USE_BAD)/register_map_chain.txt,$(SPARE_USE_BAD)/floorplan_chain.log); then \
	  echo "spare-use-chains-bad: the chain check passed the bad case"; exit 1; fi
	@grep -q '^check_floorplan final:' $(SPARE_USE_BAD)/floorplan_chain.log \
	  || { tail -3 $(SPARE_USE_BAD)/floorplan_chain.log; echo "spare-use-chains-bad: the run did not finish"; exit 1; }
	@grep '^FAIL' $(SPARE_USE_BAD)/floorplan_chain.log
	@sed -n 's/^# expect: //p' $(SPARE_USE_CHAIN_CASE) | while read -r fault; do \
	  grep '^FAIL scan_register_map:' $(SPARE_USE_BAD)/floorplan_chain.log | grep -qF "$$fault" \
	    || { echo "spare-use-chains-bad: no scan_register_map fault '$$fault'"; exit 1; }; done
	@if FLOW_DIR=$(CURDIR)/flow SCAN_DEF=$(SPARE_USE_PNR)/final.def SCAN_OUT=$(SPARE_USE_BAD)/scan \
	  SPARE_BINDING=$(SPARE_USE_BINDING) REGISTER_MAP=$(SPARE_USE_BAD)/register_map_chain.txt \
	  $(CHECKS_OPENROAD) scripts/scan_chains.tcl > $(SPARE_USE_BAD)/scan_chain.log 2>&1; then \
	  echo "spare-use-chains-bad: the chain trace passed the bad case"; exit 1; fi
	@grep '^FAIL scan_trace: .*u_solver.update on .* is in a chain' $(SPARE_USE_BAD)/scan_chain.log \
	  || { tail -3 $(SPARE_USE_BAD)/scan_chain.log; echo "spare-use-chains-bad: the trace did not name the chained register"; exit 1; }
	@echo "spare-use-chains-bad: the chain check and the trace failed the bad case as expected"

# A register map with a line of six fields must stop the chain check, and a listing whose arrivals of one corner end
# early must stop as well.
SPARE_USE_UNREAD_CASE := tests/cases/register_map_unread.txt
SPARE_USE_CUT_CASE := tests/cases/arrivals_cut.py

spare-use-inputs-bad: spare-use-layout
	@mkdir -p $(SPARE_USE_BAD)
	@if $(call spare_use_floorplan,$(SPARE_USE_UNREAD_CASE),$(SPARE_USE_BAD)/floorplan_unread.log); then \
	  echo "spare-use-inputs-bad: the chain check read the malformed register map"; exit 1; fi
	@grep 'spare use: .* line 3 not read' $(SPARE_USE_BAD)/floorplan_unread.log \
	  || { tail -3 $(SPARE_USE_BAD)/floorplan_unread.log; echo "spare-use-inputs-bad: no message on the malformed line"; exit 1; }
	@test -r $(SPARE_USE_DIR)/checks/clock_leaves/after/ss.arrivals || { echo "spare-use-inputs-bad: run make spare-use-leaves first"; exit 1; }
	@python3 $(SPARE_USE_CUT_CASE) $(SPARE_USE_DIR)/checks/clock_leaves/after ss $(SPARE_USE_BAD)/arrivals_cut
	@if python3 scripts/clock_leaves.py --before $(SPARE_USE_DIR)/checks/clock_leaves/before --after $(SPARE_USE_BAD)/arrivals_cut \
	  --corners $(CHECKS_CORNERS) --binding $(SPARE_USE_BINDING) --register-map $(SPARE_USE_REGISTERS) \
	  > $(SPARE_USE_BAD)/arrivals_cut.rst 2> $(SPARE_USE_BAD)/arrivals_cut.log; then \
	  echo "spare-use-inputs-bad: the listing took the cut arrivals"; exit 1; fi
	@expected=$$(sed -n 's/^# expect: //p' $(SPARE_USE_CUT_CASE)); grep -F "$$expected" $(SPARE_USE_BAD)/arrivals_cut.log \
	  || { cat $(SPARE_USE_BAD)/arrivals_cut.log; echo "spare-use-inputs-bad: the listing did not say '$$expected'"; exit 1; }
	@echo "spare-use-inputs-bad: both inputs were refused as expected"
