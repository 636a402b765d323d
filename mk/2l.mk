# RELEASE 2.0: TWO-LANE DERIVATIVE
# Release 1.5's function as RTL (release 1.5's source copy with ECO 2's patches) with two pair-search lanes, on an
# outline of its own. Its own patches (2l/*.patch) apply on top of release 1.5's copy; the earlier releases' copies
# and folders are not touched.
L2_DIR := $(BUILD)/2l
L2_SOURCE := $(L2_DIR)/source
L2_OWN_PATCHES := $(sort $(wildcard 2l/*.patch))
L2_PATCHES = $(ECO2_PATCHES) $(L2_OWN_PATCHES)
L2_CONFIG := signoff/$(DESIGN)_2l.toml

.PHONY: 2l-source 2l-synth 2l-netlist

2l-source: $(L2_DIR)/design.json

$(L2_DIR)/source.sha256: FORCE
	$(call content_stamp,$(ECO_COPIED) $(wildcard model/*.py) $(L2_PATCHES) $(ECO2_MODEL_PATCH) scripts/eco_design.py,)

$(L2_DIR)/design.json: $(L2_DIR)/source.sha256
	@rm -rf $(L2_SOURCE) && mkdir -p $(L2_SOURCE)
	@cp -r rtl tb model $(L2_SOURCE)/
	@for patch in $(L2_PATCHES) $(ECO2_MODEL_PATCH); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(L2_SOURCE) < $$patch || { echo "2l: $$patch does not apply"; exit 1; }; done
	@python3 scripts/eco_design.py design.json $(L2_SOURCE) $(if $(ECO2_MODEL_PATCH),--model) > $@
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
