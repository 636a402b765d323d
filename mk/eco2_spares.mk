# RELEASE 1.5: SPARES IN USE AND MASK LIST
# The spare check on the layout of the metal-only change, with the ECO stage's binding and register map, and the
# list of GDS layers that differ from release 1.4's. Release 1.4's group and chain reports and its spare map are the
# base, so release 1.4's check-spares must have run.
ECO2_SPARE_PNR ?= $(ECO2_DIR)/pnr
ECO2_SPARE_DEF ?= $(ECO2_SPARE_PNR)/final.def
ECO2_SPARE_REPORTS ?= $(ECO2_SPARE_PNR)/reports
ECO2_SPARE_BINDING ?= $(ECO2_SPARE_REPORTS)/spare_binding.txt
ECO2_SPARE_REGISTERS ?= $(ECO2_SPARE_REPORTS)/register_map.txt
ECO2_SPARE_CHECKS ?= $(ECO2_DIR)/checks
ECO2_SPARE_LOG = $(ECO2_SPARE_CHECKS)/spares.log
ECO2_SPARE_MAP = $(ECO2_SPARE_CHECKS)/spare_map.rst
ECO2_SPARE_BASE ?= $(SPARE_PNR)
ECO2_SPARE_BASE_MAP ?= $(SPARE_DIR)/checks/spare_map_final.rst
ECO2_SPARE_BAD_CASES := tests/cases/spare_binding_tied.py tests/cases/spare_binding_unlisted.py \
  tests/cases/spare_binding_domain.py tests/cases/spare_moved.py
ECO2_SPARE_CASE := $(ECO2_DIR)/spare_case

.PHONY: eco2-check-spares eco2-check-spares-bad eco2-spares-case eco2-masks eco2-masks-bad eco2-masks-case

eco2_spare_check = timeout 600 python3 scripts/check_spares.py $(1) --lef $(SPARE_LEFS) \
  --groups $(ECO2_SPARE_BASE)/reports/spare_groups.txt --scan-chains $(ECO2_SPARE_BASE)/reports/scan_chains.txt \
  --leaf-distance $(SPARE_LEAF_DISTANCE) --base-map $(ECO2_SPARE_BASE_MAP) --binding $(2) --registers $(3) --map $(4)

# SPARE CHECK
eco2-check-spares:
	@mkdir -p $(ECO2_SPARE_CHECKS)
	@$(call eco2_spare_check,$(ECO2_SPARE_DEF),$(ECO2_SPARE_BINDING),$(ECO2_SPARE_REGISTERS),$(ECO2_SPARE_MAP)) \
	  > $(ECO2_SPARE_LOG) 2>&1; status=$$?; \
	  grep -E '^(layout|counted|listed|bound|reach|PASS|FAIL|check_spares)' $(ECO2_SPARE_LOG); \
	  test $$status = 0 || { echo "eco2-check-spares: failed, see $(ECO2_SPARE_LOG)"; exit 1; }

# Each case damages a copy of the binding, the register map or the DEF, and the check must fail it on the rule
# that the case names.
eco2-check-spares-bad:
	@for case in $(ECO2_SPARE_BAD_CASES); do name=$$(basename $$case .py); folder=$(ECO2_SPARE_CHECKS)/bad/$$name; \
	  rm -rf $$folder; python3 $$case $(ECO2_SPARE_DEF) $(ECO2_SPARE_BINDING) $(ECO2_SPARE_REGISTERS) $$folder || exit 1; \
	  layout=$(ECO2_SPARE_DEF); test ! -f $$folder/final.def || layout=$$folder/final.def; \
	  if $(call eco2_spare_check,$$layout,$$folder/spare_binding.txt,$$folder/register_map.txt,$$folder/map.rst) \
	    > $$folder/spares.log 2>&1; then echo "eco2-check-spares-bad: $$name passed"; exit 1; fi; \
	  rule=$$(sed -n 's/^# expect: //p' $$case); line=$$(grep "^FAIL $$rule:" $$folder/spares.log) \
	    || { tail -5 $$folder/spares.log; echo "eco2-check-spares-bad: $$name did not fail $$rule"; exit 1; }; \
	  echo "$$line" | cut -c1-200; \
	done
	@echo "eco2-check-spares-bad: every damaged case failed the spare check as expected"

# Until the ECO stage has made a layout, a copy of release 1.4's final DEF with a few spares connected stands in
# for it, and both targets above run on that copy.
eco2-spares-case:
	@mkdir -p $(ECO2_SPARE_CASE)
	python3 tests/cases/spare_binding_layout.py $(ECO2_SPARE_BASE)/final.def --lef $(SPARE_LEFS) \
	  --base-map $(ECO2_SPARE_BASE_MAP) --out $(ECO2_SPARE_CASE)
	@$(MAKE) --no-print-directory ECO2_SPARE_PNR=$(ECO2_SPARE_CASE) ECO2_SPARE_CHECKS=$(ECO2_SPARE_CASE)/checks \
	  eco2-check-spares eco2-check-spares-bad

# MASK LIST
# The table of GDS layers that differ from release 1.4's, marked as base or metal layers. A base layer that differs
# fails, since release 1.5 is made on the metal and via masks alone.
ECO2_MASK_BASE ?= $(SPARE_PNR)/$(DESIGN).gds
ECO2_MASK_GDS ?= $(ECO2_SPARE_PNR)/$(DESIGN).gds
ECO2_MASK_BAD_BASE ?= $(LP_PNR)/$(DESIGN).gds
ECO2_MASK_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyp
ECO2_MASK_CASE := tests/cases/mask_metal_edit.py
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
mask_list = timeout 900 $(KLAYOUT_PYTHON) scripts/mask_layers.py $(1) $(2) --layers $(ECO2_MASK_LAYERS) --threads 4 \
  --out $(3) > $(3:.txt=.log) 2>&1

eco2-masks:
	@mkdir -p $(ECO2_SPARE_CHECKS)
	@$(call mask_list,$(ECO2_MASK_BASE),$(ECO2_MASK_GDS),$(ECO2_SPARE_CHECKS)/mask_list.txt); status=$$?; \
	  grep -E '^(read|mask_layers|PASS|FAIL)' $(ECO2_SPARE_CHECKS)/mask_list.log; \
	  test $$status = 0 || { echo "eco2-masks: failed, see $(ECO2_SPARE_CHECKS)/mask_list.log"; exit 1; }

# Release 1.3 against release 1.4, whose spare cells and clock buffers change the base layers, must fail naming them.
eco2-masks-bad:
	@mkdir -p $(ECO2_SPARE_CHECKS)/bad
	@$(call mask_list,$(ECO2_MASK_BAD_BASE),$(ECO2_MASK_BASE),$(ECO2_SPARE_CHECKS)/bad/mask_list_1_3.txt); status=$$?; \
	  test $$status = 1 || { tail -3 $(ECO2_SPARE_CHECKS)/bad/mask_list_1_3.log; \
	    echo "eco2-masks-bad: exit $$status where 1 was expected"; exit 1; }
	@line=$$(grep -E '^FAIL base layers differ: [0-9]+/[0-9]+ ' $(ECO2_SPARE_CHECKS)/bad/mask_list_1_3.log) \
	  || { echo "eco2-masks-bad: no base layer named"; exit 1; }; echo "$$line" | cut -c1-200
	@echo "eco2-masks-bad: release 1.3 against release 1.4 failed on base layers as expected"

# A copy of release 1.4's GDS with a wire and a via moved on metal layers must pass, with exactly those layers listed.
eco2-masks-case:
	@mkdir -p $(ECO2_SPARE_CHECKS)/case
	@$(KLAYOUT_PYTHON) $(ECO2_MASK_CASE) $(ECO2_MASK_BASE) $(ECO2_SPARE_CHECKS)/case/metal_edit.gds \
	  > $(ECO2_SPARE_CHECKS)/case/expected.txt
	@$(call mask_list,$(ECO2_MASK_BASE),$(ECO2_SPARE_CHECKS)/case/metal_edit.gds,$(ECO2_SPARE_CHECKS)/case/mask_list.txt) \
	  || { tail -3 $(ECO2_SPARE_CHECKS)/case/mask_list.log; echo "eco2-masks-case: the metal edit failed"; exit 1; }
	@listed=$$(awk '$$3 == "yes" {print $$1}' $(ECO2_SPARE_CHECKS)/case/mask_list.txt | sort | tr '\n' ' '); \
	  expected=$$(tr ' ' '\n' < $(ECO2_SPARE_CHECKS)/case/expected.txt | sort | tr '\n' ' '); \
	  test "$$listed" = "$$expected" || { echo "eco2-masks-case: listed $$listed, expected $$expected"; exit 1; }
	@grep -E '^(mask_layers|PASS)' $(ECO2_SPARE_CHECKS)/case/mask_list.log
	@echo "eco2-masks-case: the metal edit passed with its layers listed"
