# Place and route with laypnr, eight threads, one session a stage. A stage fails
# where the constraints name an object that does not exist (STA-0349, STA-0363,
# STA-0366 and the lists left empty by them).
PNR_TOOL := laypnr
PNR_THREADS := 8
# A layout at another clk_adc period, or on a reference floorplan, names them in its stamps; release 1.0's stay as they were.
PNR_SETTINGS = $(PNR_TOOL) $(shell $(PNR_TOOL) --version 2>/dev/null | head -1) threads $(PNR_THREADS)$(if $(CLK_ADC_PERIOD), \
  period $(CLK_ADC_PERIOD))$(if $(FLOORPLAN_REFERENCE), reference $(FLOORPLAN_REFERENCE))$(if $(FLOORPLAN_DIE), die $(FLOORPLAN_DIE))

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

# HAND-OFF VIEWS
# One laypnr session a corner for the timing views, and one a mode for the flat constraints.
# Arguments: script, corner, mode or empty, constraint files, log name.
define pnr_view
	@mkdir -p $(PNR_DIR)/logs $(VIEWS_DIR)
	@echo "$(PNR_TOOL): $(5)"
	@FLOW_DIR=$(CURDIR)/flow RESULTS_DIR=$(CURDIR)/$(PNR_DIR) DESIGN_NAME=$(DESIGN) NETLIST=$(NETLIST) SDC_FILES="$(4)" \
	  PREVIOUS_DB=$(CURDIR)/$(PNR_DIR)/final.odb VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) \
	  $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit flow/$(1).tcl > $(PNR_DIR)/logs/$(5).log 2>&1 \
	  || { tail -20 $(PNR_DIR)/logs/$(5).log; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .*( not found\.| does nothing)' $(PNR_DIR)/logs/$(5).log; then \
	  echo "$(PNR_TOOL): $(5): a constraint matches nothing"; exit 1; fi
endef
