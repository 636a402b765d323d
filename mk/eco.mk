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
