# RELEASE 1.5: METAL-ONLY ECO 2, COEFFICIENT HOLD
# Release 1.3's source copy with its own patches (eco/hold_*.patch), synthesized as the reference for equivalence,
# and laid out as a metal-only change of release 1.4's routed database that uses its spare cells.
ECO2_DIR := $(BUILD)/eco2
ECO2_SOURCE := $(ECO2_DIR)/source
ECO2_CONFIG := signoff/$(DESIGN)_eco2.toml
ECO2_RTL_PATCH := eco/hold_rtl.patch
ECO2_BENCH_PATCH := $(wildcard eco/hold_bench.patch)
ECO2_MODEL_PATCH := $(wildcard eco/hold_model.patch)
ECO2_PATCHES = $(LP_PATCHES) $(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCH)

.PHONY: eco2-source eco2-synth eco2-netlist

eco2-source: $(ECO2_DIR)/design.json

$(ECO2_DIR)/source.sha256: FORCE
	$(call content_stamp,$(ECO_COPIED) $(wildcard model/*.py) $(ECO2_PATCHES) $(ECO2_MODEL_PATCH) scripts/eco_design.py,)

# The copy holds the RTL, bench and model; its design file names all three and keeps the release's cases and macro
# models.
$(ECO2_DIR)/design.json: $(ECO2_DIR)/source.sha256
	@rm -rf $(ECO2_SOURCE) && mkdir -p $(ECO2_SOURCE)
	@cp -r rtl tb model $(ECO2_SOURCE)/
	@for patch in $(ECO2_PATCHES) $(ECO2_MODEL_PATCH); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SOURCE) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; done
	@python3 scripts/eco_design.py design.json $(ECO2_SOURCE) $(if $(ECO2_MODEL_PATCH),--model) > $@
	@echo "eco2: $(ECO2_PATCHES) $(ECO2_MODEL_PATCH) applied to $(ECO2_SOURCE)"

# RECORD OF RELEASE 1.3'S OPERATORS
# Release 1.3's synthesis script runs unchanged on release 1.3's copy, in a folder of its own, and then writes the
# record of how each operator was built and which polarity each register took (choices.txt). The step fails unless
# its netlist equals release 1.3's, both as built here and by its release digest, so that the record is the one of
# the netlist that release 1.3's layout holds.
ECO2_LP_RECORD := $(ECO2_DIR)/lp_record
ECO2_LIKE := $(ECO2_LP_RECORD)/choices.txt
ECO2_LP_DIGEST_NAME := build/lp/synth/$(DESIGN).synth.v

.PHONY: eco2-lp-record

eco2-lp-record: $(ECO2_LIKE)

# The sub-makes are told the script and record outright, since a make that builds release 1.5's netlist hands its own
# on to them.
$(ECO2_LIKE): $(LP_DIR)/design.json FORCE
	@$(LP_SUBMAKE) SYNTH_SCRIPT=tools/synth.tcl SYNTH_LIKE= synth
	@$(MAKE) --no-print-directory SYNTH_DIR=$(ECO2_LP_RECORD) SYNTH_FILES="$(LP_SOURCE)/rtl/*.sv" \
	  SYNTH_SCRIPT=tools/synth_record.tcl SYNTH_LIKE= synth
	@test -s $@ || { echo "eco2-lp-record: no record in $@"; exit 1; }
	@built=$$(sha256sum < $(LP_NETLIST) | cut -d' ' -f1); \
	  recorded=$$(awk '$$2 == "$(ECO2_LP_DIGEST_NAME)" {print $$1}' runs/release_digests.sha256); \
	  again=$$(sha256sum < $(ECO2_LP_RECORD)/$(DESIGN).synth.v | cut -d' ' -f1); \
	  test -n "$$recorded" || { echo "eco2-lp-record: runs/release_digests.sha256 holds no $(ECO2_LP_DIGEST_NAME)"; exit 1; }; \
	  echo "eco2-lp-record: release 1.3 $$recorded, built $$built, with the record $$again"; \
	  test "$$again" = "$$built" -a "$$again" = "$$recorded" \
	    || { echo "eco2-lp-record: the netlist written with the record differs from release 1.3's"; exit 1; }

# SYNTHESIS
# The patched copy with release 1.3's settings, following release 1.3's record.
ECO2_SYNTH := $(ECO2_DIR)/synth
ECO2_NETLIST := $(ECO2_SYNTH)/$(DESIGN).synth.v
ECO2_SUBMAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(ECO2_SYNTH) SYNTH_FILES="$(ECO2_SOURCE)/rtl/*.sv" \
  EQUIV_DIR=$(ECO2_DIR)/equivalence SYNTH_SCRIPT=tools/synth_record.tcl SYNTH_LIKE=$(ECO2_LIKE)

eco2-synth: $(ECO2_DIR)/design.json
	@$(ECO2_SUBMAKE) synth equiv-synth

eco2-netlist: $(ECO2_DIR)/design.json
	@$(ECO2_SUBMAKE) synth

# METAL ECO
# On release 1.4's routed database, in a folder of its own. The ECO netlist is bound to unused spares of release
# 1.4's spare map, and the stage runs again when the content of the database, the netlist or a script changes. Every
# hclk register is readable on hrdata, so no hclk leaf is free of port registers, and hclk flops may take any ungated
# leaf.
ECO2_PNR := $(ECO2_DIR)/pnr
ECO2_START := $(SPARE_PNR)/final.odb
ECO2_NETLIST_ECO := eco/hold_eco.v
ECO2_BASE_MAP := $(SPARE_DIR)/checks/spare_map_final.rst
ECO2_PORT_LEAVES := hclk
# The groups of release 1.5's first layout, whose masks already change: a cell takes another group only where none of
# these has a free cell of its type.
ECO2_GROUPS := spare_g48 spare_g49 spare_g56 spare_g64 spare_g72 spare_g73
eco2_stage_inputs = $(ECO2_START) $(ECO2_PNR)/cone.tcl $(ECO2_PNR)/binding.tcl $(SDC_SOURCES) $(SETUP) flow/metal_eco.tcl

.PHONY: eco2-bind eco2-patch eco2-layout

$(ECO2_BASE_MAP): $(SPARE_PNR)/final.odb
	@$(MAKE) --no-print-directory SPARE_STAGE=final check-spares

$(ECO2_PNR)/cone.tcl: $(ECO2_NETLIST_ECO) scripts/eco_netlist.py
	@mkdir -p $(@D)
	python3 scripts/eco_netlist.py $< > $@.new && mv $@.new $@

$(ECO2_PNR)/binding.tcl: $(ECO2_NETLIST_ECO) $(ECO2_START) $(ECO2_BASE_MAP) scripts/eco_bind.py scripts/check_spares.py
	@mkdir -p $(ECO2_PNR)/reports
	python3 scripts/eco_bind.py --eco $(ECO2_NETLIST_ECO) --def $(SPARE_PNR)/final.def --map $(ECO2_BASE_MAP) \
	  --lef $(SPARE_LEFS) --leaf-distance $(SPARE_LEAF_DISTANCE) --port-leaves $(ECO2_PORT_LEAVES) --prefer-groups $(ECO2_GROUPS) --tcl $@.new \
	  --binding $(ECO2_PNR)/reports/spare_binding.txt --registers $(ECO2_PNR)/reports/register_map.txt \
	  > $(ECO2_PNR)/reports/binding.log || { cat $(ECO2_PNR)/reports/binding.log; exit 1; }
	@tail -1 $(ECO2_PNR)/reports/binding.log && mv $@.new $@

eco2-bind: $(ECO2_PNR)/binding.tcl

$(ECO2_PNR)/eco.inputs: $(ECO2_START) $(ECO2_PNR)/cone.tcl $(ECO2_PNR)/binding.tcl FORCE
	$(call content_stamp,$(eco2_stage_inputs),$(PNR_SETTINGS))

$(ECO2_PNR)/eco.odb: $(ECO2_PNR)/eco.inputs
	$(call metal_eco_session,$(ECO2_PNR),$(ECO2_START),)
	@mkdir -p $(ECO2_PNR)/reports && cp $(SPARE_PNR)/reports/scan_chains.txt $(SPARE_PNR)/reports/spare_groups.txt $(ECO2_PNR)/reports/

eco2-patch: $(ECO2_PNR)/eco.odb

# FINAL, GDS AND VIEWS
ECO2_LAYOUT_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(ECO2_PNR) NETLIST=$(ECO2_NETLIST) VIEWS_DIR=$(ECO2_DIR)/views \
  HANDOFF_DIR=$(ECO2_DIR)/handoff PICTURE_SPARE_BINDING=$(ECO2_PNR)/reports/spare_binding.txt -o $(ECO2_PNR)/eco.odb

eco2-layout: eco2-patch
	@$(ECO2_LAYOUT_MAKE) final gds views $(ECO2_DIR)/views/$(DESIGN).lef $(ECO2_PNR)/final.png

# OWN CHECKS
# Release 1.3's checks on release 1.5's layout, netlist, views and RTL copy, with the binding and register map, so that
# only unused spares are skipped and the four new registers are measured in their domains. The clock tree check after
# the tree stage and the floorplan check of the placed design are left out, because the ECO keeps release 1.4's tree
# and placement, which [frozen] base_layers holds.
ECO2_BINDING := $(ECO2_PNR)/reports/spare_binding.txt
ECO2_REGISTER_MAP := $(ECO2_PNR)/reports/register_map.txt
ECO2_CHECKS_MAKE = $(ECO2_LAYOUT_MAKE) CHECKS_PNR_DIR=$(ECO2_PNR) CHECKS_DIR=$(ECO2_DIR)/checks \
  CHECKS_NETLIST=$(ECO2_NETLIST) XCHECK_DIR=$(ECO2_DIR)/checks/reset \
  XCHECK_RTL="$(wildcard $(ECO2_SOURCE)/rtl/*.sv) $(wildcard rtl/models/*.sv)" FFT_CHECK_DESIGN=$(ECO2_DIR)/design.json \
  FFT_CHECK_RTL="tests/cell_models.sv $(wildcard $(ECO2_SOURCE)/rtl/*.sv) $(wildcard rtl/models/*.sv)" \
  SPARE_BINDING=$(ECO2_BINDING) REGISTER_MAP=$(ECO2_REGISTER_MAP)
ECO2_CHECKS := check-reset check-slvt check-slvt-final check-clocks-final crossing-report check-keepout check-scan \
  check-views check-fft-done check-final

.PHONY: eco2-checks eco2-clock-leaves eco2-crossing-entry eco2-handoff eco2-bind-bad

eco2-checks: eco2-layout eco2-netlist
	@$(ECO2_CHECKS_MAKE) -k $(ECO2_CHECKS)

# Latency of the touched leaves and of the crossing registers on release 1.4's and release 1.5's final layouts.
eco2-clock-leaves: eco2-layout
	@$(ECO2_CHECKS_MAKE) clock-leaves LEAVES_AFTER_DEF=$(ECO2_PNR)/final.def LEAVES_AFTER_SPEF=$(ECO2_PNR)/$(DESIGN).spef

# REROUTED NETS
# Release 1.4's and release 1.5's final DEFs, net by net: only the nets that the stage touched may change, and each
# clock leaf keeps every wire segment but one. A copy with one held net's segment moved must fail, naming that net.
ECO2_REROUTE_CASE := tests/cases/reroute_neighbour_moved.py
eco2_reroute = timeout 300 python3 scripts/reroute_check.py --start $(SPARE_PNR)/final.def --eco $(1) \
  --nets $(ECO2_PNR)/reports/metal_eco_nets.txt --report $(2)

.PHONY: eco2-reroute eco2-reroute-bad

eco2-reroute: eco2-layout
	@mkdir -p $(ECO2_DIR)/checks
	@$(call eco2_reroute,$(ECO2_PNR)/final.def,$(ECO2_DIR)/checks/reroute.txt) | grep -v '^touched'

eco2-reroute-bad: eco2-layout
	@mkdir -p $(ECO2_DIR)/checks/bad
	@net=$$(python3 $(ECO2_REROUTE_CASE) $(ECO2_PNR)/final.def $(ECO2_DIR)/checks/bad/neighbour_moved.def) \
	  || { echo "eco2-reroute-bad: the case could not be written"; exit 1; }; \
	  if $(call eco2_reroute,$(ECO2_DIR)/checks/bad/neighbour_moved.def,$(ECO2_DIR)/checks/bad/reroute.txt) > /dev/null; \
	  then echo "eco2-reroute-bad: the moved net passed"; exit 1; fi; \
	  grep "^FAIL held $$net:" $(ECO2_DIR)/checks/bad/reroute.txt \
	  || { echo "eco2-reroute-bad: $$net not named"; exit 1; }; \
	  echo "eco2-reroute-bad: the check failed the moved net $$net as expected"

# The configuration crossing entry must name the spare that the register map gives the held-bus bit.
eco2-crossing-entry: $(ECO2_PNR)/eco.odb
	@spare=$$(awk '$$1 == "register" && $$2 == "u_ahb_regs.config_bus[63]" {print $$3}' $(ECO2_REGISTER_MAP)); \
	  test -n "$$spare" || { echo "eco2-crossing-entry: the register map has no held-bus bit"; exit 1; }; \
	  grep -q "^from = \[\"$$spare\"\]" $(ECO2_CONFIG) \
	  || { echo "eco2-crossing-entry: $(ECO2_CONFIG) does not name $$spare"; exit 1; }; \
	  echo "eco2-crossing-entry: the configuration crossing names $$spare"

# HAND-OFF
# Release 1.4's hand-off files with the new spare map and the mask list; the abstract must equal release 1.1's.
eco2-handoff: eco2-layout
	@$(ECO2_CHECKS_MAKE) crossing-report handoff-views
	@$(MAKE) --no-print-directory eco2-check-spares eco2-masks
	cp $(ECO2_DIR)/checks/crossings.rst $(ECO2_DIR)/checks/spare_map.rst $(ECO2_DIR)/checks/mask_list.txt \
	  $(ECO2_BINDING) $(ECO2_REGISTER_MAP) $(ECO2_DIR)/handoff/
	@cmp $(ECO2_DIR)/handoff/$(DESIGN).lef $(ECO_DIR)/views/$(DESIGN).lef \
	  && echo "eco2-handoff: the LEF equals release 1.1's" || { echo "eco2-handoff: the LEF differs from release 1.1's"; exit 1; }

# BAD ECO NETLISTS
# On the layout of the spare stage, which CI builds: a netlist that reads a net the design does not hold, and one that
# needs more AOI22 cells than there are spares, must each stop the binding with its message.
ECO2_BIND_BAD := $(ECO2_DIR)/bind_bad
ECO2_BIND_CASES := tests/cases/eco_netlist_unknown_net.v tests/cases/eco_netlist_no_spare.v \
  tests/cases/eco_netlist_complement.v

eco2-bind-bad:
	@$(MAKE) --no-print-directory SPARE_STAGE=spare check-spares > /dev/null
	@mkdir -p $(ECO2_BIND_BAD)
	@for case in $(ECO2_BIND_CASES); do name=$$(basename $$case .v); \
	  if python3 scripts/eco_bind.py --eco $$case --def $(SPARE_PNR)/spare.def --map $(SPARE_DIR)/checks/spare_map_spare.rst \
	    --lef $(SPARE_LEFS) --leaf-distance $(SPARE_LEAF_DISTANCE) --port-leaves $(ECO2_PORT_LEAVES) \
	    --tcl $(ECO2_BIND_BAD)/$$name.tcl --binding $(ECO2_BIND_BAD)/$$name.binding \
	    --registers $(ECO2_BIND_BAD)/$$name.registers > $(ECO2_BIND_BAD)/$$name.log 2>&1; then \
	    echo "eco2-bind-bad: $$name was bound"; exit 1; fi; \
	  message=$$(sed -n 's/^\/\/ expect: //p' $$case); grep -F "$$message" $(ECO2_BIND_BAD)/$$name.log \
	    || { cat $(ECO2_BIND_BAD)/$$name.log; echo "eco2-bind-bad: $$name did not stop with '$$message'"; exit 1; }; done
	@echo "eco2-bind-bad: every bad netlist stopped the binding as expected"

# CONTINUOUS INTEGRATION
# Everything of release 1.5 that runs without a routed database.
.PHONY: eco2-ci

eco2-ci: eco2-source
	@$(MAKE) --no-print-directory eco2-bench eco2-registers eco2-registers-bad eco2-bind-bad
