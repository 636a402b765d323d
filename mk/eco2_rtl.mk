# RELEASE 1.5: NEW REGISTERS
# The four registers of the HOLD bit, each with its clock. The patched synthesized netlist must hold them beside
# release 1.3's registers, and the ECO binds each to a spare flop.
ECO2_NEW_REGISTERS := u_ahb_regs.hold:hclk u_ahb_regs.config_bus[63]:hclk u_frame_seq.staged[63]:clk_d2 \
  u_frame_seq.hold:clk_d2
ECO2_COMPARE_ARGS = $(addprefix --lib ,$(SYNTH_LIBS)) \
  $(foreach register,$(ECO2_NEW_REGISTERS),--new '$(firstword $(subst :, ,$(register)))')
ECO2_MAP_ARGS = $(foreach register,$(ECO2_NEW_REGISTERS),--expect '$(register)')

.PHONY: eco2-registers eco2-registers-bad eco2-equiv-map eco2-equiv-map-case eco2-equiv-map-bad

# REGISTER COMPARISON
# Flip-flops and latches of the patched netlist against release 1.3's, by instance name.
eco2-registers: lp-synth $(ECO2_DIR)/design.json
	@$(ECO2_SUBMAKE) synth
	@python3 scripts/compare_registers.py $(LP_NETLIST) $(ECO2_NETLIST) $(ECO2_COMPARE_ARGS)

# The case adds a fifth register to a copy of the patched netlist and removes one, and both must be named.
ECO2_REGISTERS_BAD_CASE := tests/cases/eco2_register_added.py
ECO2_REGISTERS_BAD := $(ECO2_DIR)/checks/register_added

eco2-registers-bad: lp-synth $(ECO2_DIR)/design.json
	@$(ECO2_SUBMAKE) synth
	@mkdir -p $(dir $(ECO2_REGISTERS_BAD))
	@python3 $(ECO2_REGISTERS_BAD_CASE) $(ECO2_NETLIST) $(ECO2_REGISTERS_BAD).v
	@if python3 scripts/compare_registers.py $(LP_NETLIST) $(ECO2_REGISTERS_BAD).v $(ECO2_COMPARE_ARGS) \
	  > $(ECO2_REGISTERS_BAD).log 2>&1; then \
	  cat $(ECO2_REGISTERS_BAD).log; echo "eco2-registers-bad: the comparison passed the bad case"; exit 1; fi
	@grep -E '^(FAIL|REGISTERS)' $(ECO2_REGISTERS_BAD).log
	@sed -n 's/^# expect: //p' $(ECO2_REGISTERS_BAD_CASE) | while read -r name; do \
	  grep -qxF -e "FAIL register only in the patched netlist: $$name" -e "FAIL register only in the base netlist: $$name" \
	    $(ECO2_REGISTERS_BAD).log || { echo "eco2-registers-bad: $$name not named"; exit 1; }; done
	@echo "eco2-registers-bad: the comparison failed the bad case as expected"

# EQUIVALENCE OVER THE REGISTER MAP
# Each used spare flop of the final netlist takes the name of its register as synthesized. The copy is compared
# register by register with the patched synthesized netlist, which proves the map, and then with the patched RTL as a
# placed netlist is. Run by hand: it is no longer part of make ci or make signoff, because the sign-off's equiv check
# makes the same comparison and it leaves the same accumulator bits undecided.
ECO2_MAP_NETLIST ?= $(ECO2_DIR)/pnr/$(DESIGN).final.v
ECO2_REGISTER_MAP ?= $(ECO2_DIR)/pnr/reports/register_map.txt
ECO2_MAP_DIR ?= $(ECO2_DIR)/equivalence_map

eco2-equiv-map: $(ECO2_DIR)/design.json
	@$(ECO2_SUBMAKE) synth
	@for file in $(ECO2_MAP_NETLIST) $(ECO2_REGISTER_MAP); do \
	  test -r $$file || { echo "eco2-equiv-map: cannot read $$file"; exit 1; }; done
	@rm -rf $(ECO2_MAP_DIR) && mkdir -p $(ECO2_MAP_DIR)
	@python3 scripts/rename_spares.py $(ECO2_MAP_NETLIST) $(ECO2_REGISTER_MAP) $(ECO2_NETLIST) $(ECO2_MAP_DIR)/renamed.v \
	  $(ECO2_MAP_ARGS)
	@$(ECO2_SUBMAKE) EQUIV_DIR=$(ECO2_MAP_DIR) equiv-paired PAIRED_NETLIST=$(ECO2_MAP_DIR)/renamed.v \
	  PAIRED_REFERENCE=$(ECO2_NETLIST)
	@$(ECO2_SUBMAKE) EQUIV_DIR=$(ECO2_MAP_DIR) equiv-placed PLACED_NETLIST=$(ECO2_MAP_DIR)/renamed.v
	@echo "eco2-equiv-map: $(ECO2_MAP_NETLIST) equals the patched netlist register by register and the patched RTL"

# Until the ECO has a layout, the map is tried on a stand-in that the case writes from the patched netlist: each new
# register bound to a spare flop, one of them with QN giving its value. The right map must pass, and a map with two
# entries swapped must fail at the paired comparison, naming both registers.
ECO2_MAP_CASE := tests/cases/eco2_register_map.txt
ECO2_MAP_BAD_CASE := tests/cases/eco2_register_map_swapped.txt
ECO2_SPARE_NETLIST := $(ECO2_DIR)/checks/spare_netlist.v

$(ECO2_SPARE_NETLIST): $(ECO2_NETLIST) $(ECO2_MAP_CASE) tests/cases/eco2_spare_netlist.py scripts/netlist.py
	@mkdir -p $(@D)
	@python3 tests/cases/eco2_spare_netlist.py $(ECO2_NETLIST) $(ECO2_MAP_CASE) $@.new && mv $@.new $@

eco2-equiv-map-case: $(ECO2_DIR)/design.json
	@$(ECO2_SUBMAKE) synth
	@$(MAKE) --no-print-directory $(ECO2_SPARE_NETLIST)
	@$(MAKE) --no-print-directory eco2-equiv-map ECO2_MAP_NETLIST=$(ECO2_SPARE_NETLIST) ECO2_REGISTER_MAP=$(ECO2_MAP_CASE) \
	  ECO2_MAP_DIR=$(ECO2_DIR)/equivalence_map_case

eco2-equiv-map-bad: $(ECO2_DIR)/design.json
	@$(ECO2_SUBMAKE) synth
	@$(MAKE) --no-print-directory $(ECO2_SPARE_NETLIST)
	@if $(MAKE) --no-print-directory eco2-equiv-map ECO2_MAP_NETLIST=$(ECO2_SPARE_NETLIST) \
	  ECO2_REGISTER_MAP=$(ECO2_MAP_BAD_CASE) ECO2_MAP_DIR=$(ECO2_DIR)/equivalence_map_bad \
	  > $(ECO2_DIR)/checks/equiv_map_bad.log 2>&1; then \
	  cat $(ECO2_DIR)/checks/equiv_map_bad.log; echo "eco2-equiv-map-bad: the swapped map passed"; exit 1; fi
	@grep -E '^(rename|equiv-paired)' $(ECO2_DIR)/checks/equiv_map_bad.log | cut -c1-160
	@sed -n 's/^# expect: //p' $(ECO2_MAP_BAD_CASE) | while read -r register; do \
	  grep '^equiv-paired: points that differ: ' $(ECO2_DIR)/checks/equiv_map_bad.log | grep -qF " $$register\$$" \
	    || { echo "eco2-equiv-map-bad: $$register not named"; exit 1; }; done
	@echo "eco2-equiv-map-bad: the paired comparison failed the swapped map as expected"
