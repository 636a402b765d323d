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

# SYNTHESIS
ECO2_SYNTH := $(ECO2_DIR)/synth
ECO2_NETLIST := $(ECO2_SYNTH)/$(DESIGN).synth.v
ECO2_SUBMAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(ECO2_SYNTH) SYNTH_FILES="$(ECO2_SOURCE)/rtl/*.sv" \
  EQUIV_DIR=$(ECO2_DIR)/equivalence

eco2-synth: $(ECO2_DIR)/design.json
	@$(ECO2_SUBMAKE) synth equiv-synth

eco2-netlist: $(ECO2_DIR)/design.json
	@$(ECO2_SUBMAKE) synth
