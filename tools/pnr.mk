# Place and route with laypnr, eight threads, one session a stage. A stage fails
# where the constraints name an object that does not exist (STA-0349, STA-0363,
# STA-0366 and the lists left empty by them).
PNR_TOOL := laypnr
PNR_THREADS := 8
PNR_SETTINGS = $(PNR_TOOL) $(shell $(PNR_TOOL) --version 2>/dev/null | head -1) threads $(PNR_THREADS)

define pnr_stage
	@mkdir -p $(PNR_DIR)/logs
	@echo "$(PNR_TOOL): $(1)"
	@FLOW_DIR=$(CURDIR)/flow RESULTS_DIR=$(CURDIR)/$(PNR_DIR) DESIGN_NAME=$(DESIGN) NETLIST=$(NETLIST) SDC_FILES="$(FLOW_SDC)" \
	  $(if $(2),PREVIOUS_DB=$(CURDIR)/$(PNR_DIR)/$(2).odb) \
	  $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(PNR_DIR)/logs/$(1).log; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .*( not found\.| does nothing)' $(PNR_DIR)/logs/$(1).log; then \
	  echo "$(PNR_TOOL): $(1): a constraint matches nothing"; rm -f $(PNR_DIR)/$(1).odb; exit 1; fi
endef
