# RELEASE 2.1: RELEASE 2.0 WITH THE ENABLE AND RESET MENDS
# Release 2.0's rules (mk/2l*.mk) in a folder of its own, with the mends (resets/*.patch) after release 2.0's patches,
# laid out again from the RTL on release 2.0's outline. Release 2.0's copy, folders and layout are not touched.
R21_DIR := $(BUILD)/r21
R21_CONFIG := signoff/$(DESIGN)_r21.toml
R21_MAKE = $(MAKE) --no-print-directory L2_DIR=$(R21_DIR) L2_LATER_PATCHES="$(RESETS_PATCHES)" L2_CONFIG=$(R21_CONFIG) \
  L2_RELEASE=release_2.1 L2_ASSERTIONS_DIR=$(R21_DIR)/assertions L2_SCHEDULE_DIR=$(R21_DIR)/assertions_schedule \
  FLOORPLAN_REFERENCE=$(R21_REFERENCE) FLOORPLAN_REFERENCE_DEF=$(R21_REFERENCE_DEF) R21_INSIDE=1 \
  $(RESETS_LAYOUT_SETTINGS)

# REFERENCE FLOORPLAN
# Die, keep-out, macros, clock root fence and pins come from release 2.0's floorplan, which release 2.0's own rules
# build in its folder. The sub-makes of release 2.1 read the file and never build it, since release 2.0's rules run
# there on release 2.1's folder.
R21_REFERENCE_DEF := $(BUILD)/2l/pnr/floorplan.def
R21_REFERENCE := $(R21_DIR)/floorplan_reference.tcl

ifeq ($(R21_INSIDE),)
$(R21_REFERENCE): FORCE
	@$(MAKE) --no-print-directory 2l-floorplan
	@mkdir -p $(@D)
	@python3 scripts/floorplan_reference.py tcl $(R21_REFERENCE_DEF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endif

# Each r21-NAME runs release 2.0's 2l-NAME on the release's folder.
R21_RULES := source synth netlist floorplan place cts route layout checks check-floorplan check-spares check-spares-bad \
  handoff equiv-placed early signoff bench bench-bad assertions order-assertion-bad solver-schedule reference-bad \
  gate-check gate-check-bad compare compare-bad mutants mutants-bad

.PHONY: $(addprefix r21-,$(R21_RULES)) r21-ci r21-floorplan-reference-bad r21-handoff-lef

$(addprefix r21-,$(R21_RULES)): r21-%: $(R21_REFERENCE)
	@$(R21_MAKE) 2l-$*

# A copy of the release's floorplan with one pin moved by a site must fail the comparison, naming that pin.
R21_PIN_MOVED := $(R21_DIR)/checks/floorplan_pin_moved

r21-floorplan-reference-bad: r21-place
	@mkdir -p $(R21_DIR)/checks
	@python3 $(SG_REFERENCE_BAD_CASE) $(R21_DIR)/pnr/floorplan.def > $(R21_PIN_MOVED).def
	@if python3 scripts/floorplan_reference.py compare $(R21_REFERENCE_DEF) $(R21_PIN_MOVED).def > $(R21_PIN_MOVED).log 2>&1; then \
	  cat $(R21_PIN_MOVED).log; echo "$@: the moved pin passed"; exit 1; fi
	@pin=$$(sed -n 's/^# expect: //p' $(SG_REFERENCE_BAD_CASE)); grep "^FAIL pin $$pin differs" $(R21_PIN_MOVED).log \
	  | cut -c1-120 || { cat $(R21_PIN_MOVED).log; echo "$@: $$pin not named"; exit 1; }
	@echo "$@: the floorplan comparison failed the moved pin as expected"

# HAND-OFF ABSTRACT
# Release 2.1 takes release 2.0's slot, so its abstract must equal release 2.0's, by the recorded digest.
R21_SLOT_LEF := build/2l/handoff/$(DESIGN).lef

r21-handoff-lef: r21-handoff
	@recorded=$$(awk '$$2 == "$(R21_SLOT_LEF)" {print $$1}' runs/release_digests.sha256); \
	  test -n "$$recorded" || { echo "$@: runs/release_digests.sha256 holds no $(R21_SLOT_LEF)"; exit 1; }; \
	  if test "$$(sha256sum < $(R21_DIR)/handoff/$(DESIGN).lef | cut -d' ' -f1)" = "$$recorded"; then \
	  echo "$@: the LEF equals release 2.0's, by its digest"; else echo "$@: the LEF differs from release 2.0's"; exit 1; fi

# Release 2.0's continuous integration with the floorplan comparison's bad case, then the tests of the mends on
# release 2.0's function.
r21-ci: $(R21_REFERENCE)
	@$(R21_MAKE) 2l-ci
	@$(MAKE) --no-print-directory r21-floorplan-reference-bad
	@$(MAKE) --no-print-directory resets-bench-before-2l
