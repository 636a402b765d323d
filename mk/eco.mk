# ECO 1: TWO-CYCLE COEFFICIENT LOAD STROBE
# Release 1.0's RTL, bench and flow stay as they are. The patches in eco/ are applied to a copy under ECO_DIR, which
# is synthesized by the release's own script and then copied cone by cone into release 1.0's routed database.
ECO_DIR := $(BUILD)/eco1
ECO_SOURCE := $(ECO_DIR)/source
ECO_RTL_PATCH := eco/coef_load_rtl.patch
ECO_BENCH_PATCH := eco/coef_load_bench.patch
ECO_PATCHES = $(ECO_RTL_PATCH) $(wildcard $(ECO_BENCH_PATCH))
ECO_COPIED := $(wildcard rtl/*.sv tb/*.sv) design.json

.PHONY: eco1-source

eco1-source: $(ECO_DIR)/design.json

$(ECO_DIR)/source.sha256: FORCE
	$(call content_stamp,$(ECO_COPIED) $(ECO_PATCHES) scripts/eco_design.py,)

# The copy's design file names the patched RTL and bench, and keeps the release's cases, model and specification.
$(ECO_DIR)/design.json: $(ECO_DIR)/source.sha256
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; done
	@python3 scripts/eco_design.py design.json $(ECO_SOURCE) > $@
	@echo "eco1: $(ECO_PATCHES) applied to $(ECO_SOURCE)"

# SYNTHESIS OF THE COPY
# The release's synthesis script and settings, on the patched RTL, in a folder of its own.
ECO_SYNTH := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(DESIGN).synth.v
ECO_SUBMAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH) SYNTH_FILES="$(ECO_SOURCE)/rtl/*.sv" EQUIV_DIR=$(ECO_DIR)/equivalence

.PHONY: eco1 eco1-synth eco1-netlist eco1-patch eco1-layout eco1-registers-bad

eco1-synth: $(ECO_DIR)/design.json
	@$(ECO_SUBMAKE) synth equiv-synth

eco1-netlist: $(ECO_DIR)/design.json
	@$(ECO_SUBMAKE) synth

# CONE COPY
# On release 1.0's routed database, into a folder of its own. The stage runs again when
# the content of the release's database, the patched netlist or a script changes.
ECO_PNR := $(ECO_DIR)/pnr
ECO_START := $(BUILD)/pnr/final.odb
ECO_REGISTER := u_coef_out.coef_load$$_DFF_P_
ECO_SCRIPTS := eco/coef_load_cone.tcl eco/coef_load.tcl
eco1_patch_inputs = $(ECO_START) $(ECO_NETLIST) $(SDC_SOURCES) $(SETUP) $(ECO_SCRIPTS)

$(ECO_PNR)/route.inputs: $(ECO_START) FORCE
	$(call content_stamp,$(eco1_patch_inputs),$(PNR_SETTINGS))

$(ECO_PNR)/route.odb: $(ECO_PNR)/route.inputs
	$(call eco_session,eco/coef_load_cone.tcl,cone,NETLIST=$(ECO_NETLIST) SDC_FILES=)
	$(call eco_session,eco/coef_load.tcl,patch,PREVIOUS_DB=$(CURDIR)/$(ECO_START) SDC_FILES="$(FLOW_SDC)")
	@mkdir -p $(ECO_PNR)/reports && cp $(PNR_DIR)/reports/scan_chains.txt $(ECO_PNR)/reports/

eco1-patch: $(ECO_PNR)/route.odb

# TIMING REPAIR, FINAL, GDS AND VIEWS
# The release's own stages, pointed at the ECO's folders.
ECO_LAYOUT_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR) NETLIST=$(ECO_NETLIST) VIEWS_DIR=$(ECO_DIR)/views \
  HANDOFF_DIR=$(ECO_DIR)/handoff -o $(ECO_PNR)/route.odb

eco1-layout: eco1-synth
	@$(MAKE) --no-print-directory $(ECO_PNR)/route.odb
	@$(ECO_LAYOUT_MAKE) final gds views $(ECO_DIR)/views/$(DESIGN).lef $(ECO_PNR)/final.png

eco1: eco1-layout

# Release 1.1's final DEF alone, without its GDS, views or picture: the [frozen] start of releases 1.2 to 1.4
# (Makefile, FROZEN REFERENCES), which make signoff builds before their sign-off runs.
.PHONY: eco1-reference
eco1-reference: eco1-netlist
	@$(MAKE) --no-print-directory $(ECO_PNR)/route.odb
	@$(ECO_LAYOUT_MAKE) final

# REGISTER COMPARISON TEST
# The case's copy holds the strobe by a conditional assignment, and the ECO must stop at the
# register comparison and write no database.
ECO1_BAD_DIR := $(BUILD)/eco1_registers_bad
ECO1_BAD_PATCH := tests/cases/eco_register_renamed.patch
ECO1_BAD_MAKE = $(MAKE) --no-print-directory ECO_DIR=$(ECO1_BAD_DIR) ECO_RTL_PATCH=$(ECO1_BAD_PATCH) ECO_BENCH_PATCH=

eco1-registers-bad: $(ECO_START)
	@rm -rf $(ECO1_BAD_DIR)
	@$(ECO1_BAD_MAKE) eco1-netlist
	@if $(ECO1_BAD_MAKE) $(ECO1_BAD_DIR)/pnr/route.odb > $(ECO1_BAD_DIR)/eco.log 2>&1; then \
	  echo "eco1-registers-bad: the ECO ran on the renamed register"; exit 1; fi
	@grep '^ECO register' $(ECO1_BAD_DIR)/eco.log
	@grep -q '^ECO register only in the patched netlist: u_coef_out.coef_load\$$_DFFE_PP_' $(ECO1_BAD_DIR)/eco.log \
	  && grep -q 'the register lists differ' $(ECO1_BAD_DIR)/eco.log \
	  || { tail -5 $(ECO1_BAD_DIR)/eco.log; echo "eco1-registers-bad: the ECO did not stop at the register comparison"; exit 1; }
	@test ! -e $(ECO1_BAD_DIR)/pnr/route.odb || { echo "eco1-registers-bad: a database was written"; exit 1; }
	@echo "eco1-registers-bad: the ECO stopped at the register comparison as expected"

# OWN CHECKS ON THE ECO LAYOUT
# The release's checks, pointed at the ECO's layout, netlist, views and patched RTL. The clock
# tree check after the tree stage and the floorplan check of the placed design are left out,
# because the ECO keeps the release's tree and placement; [frozen] in sign-off holds them.
ECO_CHECKS_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR) NETLIST=$(ECO_NETLIST) VIEWS_DIR=$(ECO_DIR)/views \
  CHECKS_PNR_DIR=$(ECO_PNR) CHECKS_DIR=$(ECO_DIR)/checks CHECKS_NETLIST=$(ECO_NETLIST) XCHECK_DIR=$(ECO_DIR)/checks/reset \
  XCHECK_RTL="$(wildcard $(ECO_SOURCE)/rtl/*.sv) $(wildcard rtl/models/*.sv)" FFT_CHECK_DESIGN=$(ECO_DIR)/design.json \
  FFT_CHECK_RTL="tests/cell_models.sv $(wildcard $(ECO_SOURCE)/rtl/*.sv) $(wildcard rtl/models/*.sv)" -o $(ECO_PNR)/route.odb
ECO_CHECKS := check-reset check-slvt check-slvt-final check-clocks-final crossing-report check-keepout check-scan check-views \
  check-fft-done check-final

.PHONY: eco1-checks eco1-handoff

eco1-checks: eco1-layout
	@$(ECO_CHECKS_MAKE) -k $(ECO_CHECKS)

eco1-handoff: eco1-layout
	@$(ECO_LAYOUT_MAKE) handoff-views

# STROBE TIMING BEFORE AND AFTER
# Worst setup and hold into the strobe's register and at the pin, for release 1.0 and the ECO, one session a corner.
ECO_TIMING := $(ECO_DIR)/checks/coef_load_timing.txt

.PHONY: eco1-timing

eco1-timing: eco1-layout
	@mkdir -p $(ECO_DIR)/checks/timing
	@for layout in release:$(BUILD)/pnr eco1:$(ECO_PNR); do for corner in ss tt ff; do \
	  ( FLOW_DIR=$(CURDIR)/flow CHECK_CORNER=$$corner CHECK_DEF=$${layout#*:}/final.def CHECK_SDC=$(CHECKS_SDC) \
	    CHECK_SPEF=$${layout#*:}/$(DESIGN).spef $(CHECKS_OPENROAD) scripts/coef_load_timing.tcl \
	    > $(ECO_DIR)/checks/timing/$${layout%%:*}_$$corner.log 2>&1 ) & done; done; wait
	@for layout in release eco1; do for corner in ss tt ff; do \
	  sed -n "s/^TIMING /$$layout /p" $(ECO_DIR)/checks/timing/$${layout}_$$corner.log; done; done > $(ECO_TIMING)
	@cat $(ECO_TIMING)
	@test $$(wc -l < $(ECO_TIMING)) = 24 || { echo "eco1-timing: $$(wc -l < $(ECO_TIMING)) of 24 figures"; exit 1; }

# RELEASE 1.0 HAND-OFF AFTER THE ECO
# Every file of a hand-off against a reference folder, by SHA-256, and the GDS by its shapes,
# since the GDS writer stamps the date into every cell. Any difference fails.
HANDOFF_REFERENCE ?=

.PHONY: handoff-compare

handoff-compare:
	@test -n "$(HANDOFF_REFERENCE)" && test -d "$(HANDOFF_REFERENCE)" || { echo "handoff-compare: set HANDOFF_REFERENCE to a hand-off folder"; exit 1; }
	@test -d "$(HANDOFF_DIR)" || { echo "handoff-compare: no $(HANDOFF_DIR)"; exit 1; }
	@status=0; for file in $$(cd $(HANDOFF_REFERENCE) && ls); do \
	  if [ "$${file##*.}" = gds ]; then \
	    strmcmp $(HANDOFF_DIR)/$$file $(HANDOFF_REFERENCE)/$$file > $(BUILD)/handoff_strmcmp.log 2>&1 \
	      && echo "same shapes $$file" || { echo "differs $$file"; status=1; }; \
	  elif cmp -s $(HANDOFF_DIR)/$$file $(HANDOFF_REFERENCE)/$$file; then \
	    echo "same $$(sha256sum $(HANDOFF_DIR)/$$file | cut -c1-16) $$file"; \
	  else echo "differs $$file"; status=1; fi; done; \
	  test "$$(ls $(HANDOFF_DIR))" = "$$(ls $(HANDOFF_REFERENCE))" || { echo "handoff-compare: the file lists differ"; status=1; }; \
	  exit $$status

# RELEASES UNCHANGED
# Against the digests in runs/release_digests.sha256: the final DEFs of releases 1.0 to 1.4, 2.0, 1.6 and 2.1, every
# file of the hand-offs of releases 1.2 to 1.4, 2.0, 1.6 and 2.1 but the GDS (whose writer stamps the date; it is
# streamed from the DEF), and the synthesized netlists of releases 1.0 to 1.3, 2.0, 1.6 and 2.1. Run 8's clean build
# gave releases 1.0 and 1.1, run 9's release 1.2, run 10's release 1.3 and the netlists, run 11's release 1.4, run
# 16's release 2.0, and the build of runs 17 and 18 releases 2.1 and 1.6. Release 1.1's final DEF and netlist are
# built by make signoff as the [frozen] start of releases 1.2 to 1.4; its hand-off is not built, and its lines stay
# in the file, since its LEF is the reference of the slot. Any difference fails.
RELEASE_DIGESTS_NOT_BUILT := build/eco1/handoff/
RELEASE_1_1_LEF := build/eco1/handoff/$(DESIGN).lef

.PHONY: release-digests

release-digests:
	@mkdir -p $(BUILD)
	@grep -v ' $(RELEASE_DIGESTS_NOT_BUILT)' runs/release_digests.sha256 > $(BUILD)/release_digests_built.sha256
	@sha256sum -c --strict $(BUILD)/release_digests_built.sha256
	@echo "release-digests: the layouts and synthesized netlists of releases 1.0 to 1.4, 2.0, 1.6 and 2.1 and the hand-offs of releases 1.2 to 1.4, 2.0, 1.6 and 2.1 are unchanged"

# Arguments: the LEF, the target's name. The abstract of a release in release 1.1's slot must equal release 1.1's,
# by the digest that run 8 recorded.
define lef_as_release_1_1
	@recorded=$$(awk '$$2 == "$(RELEASE_1_1_LEF)" {print $$1}' runs/release_digests.sha256); \
	  test -n "$$recorded" || { echo "$(2): runs/release_digests.sha256 holds no $(RELEASE_1_1_LEF)"; exit 1; }; \
	  if test "$$(sha256sum < $(1) | cut -d' ' -f1)" = "$$recorded"; then echo "$(2): the LEF equals release 1.1's, by its digest"; \
	  else echo "$(2): the LEF differs from release 1.1's"; exit 1; fi
endef
