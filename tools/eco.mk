# ECO 1 in the router, one session to read the patched cone and one to copy it into the release's routed database.
# Arguments: script, log name, further environment. A session fails where the constraints match nothing.
define eco_session
	@mkdir -p $(ECO_PNR)/logs
	@echo "$(PNR_TOOL): eco1 $(2)"
	@FLOW_DIR=$(CURDIR)/flow RESULTS_DIR=$(CURDIR)/$(ECO_PNR) DESIGN_NAME=$(DESIGN) ECO_REGISTER='$(ECO_REGISTER)' \
	  ECO_CONE=$(ECO_PNR)/cone.tcl $(3) \
	  $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit $(1) > $(ECO_PNR)/logs/$(2).log 2>&1 \
	  || { grep -E '^(ECO|Error)' $(ECO_PNR)/logs/$(2).log | tail -20; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .*( not found\.| does nothing)' $(ECO_PNR)/logs/$(2).log; then \
	  echo "$(PNR_TOOL): eco1 $(2): a constraint matches nothing"; exit 1; fi
	@grep -E '^ECO [a-z ]*:' $(ECO_PNR)/logs/$(2).log
endef

# Metal ECO in the router on a routed database: the ECO netlist and its binding in, eco.odb out.
# Arguments: folder, start database, further environment.
define metal_eco_session
	@mkdir -p $(1)/logs
	@echo "$(PNR_TOOL): metal ECO"
	@FLOW_DIR=$(CURDIR)/flow RESULTS_DIR=$(CURDIR)/$(1) DESIGN_NAME=$(DESIGN) PREVIOUS_DB=$(CURDIR)/$(2) \
	  SDC_FILES="$(FLOW_SDC)" ECO_CONE=$(1)/cone.tcl ECO_BINDING=$(1)/binding.tcl $(3) \
	  $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit flow/metal_eco.tcl > $(1)/logs/metal_eco.log 2>&1 \
	  || { grep -E '^(ECO|Error|\[ERROR)' $(1)/logs/metal_eco.log | tail -20; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .*( not found\.| does nothing)' $(1)/logs/metal_eco.log; then \
	  echo "$(PNR_TOOL): metal ECO: a constraint matches nothing"; exit 1; fi
	@grep -E '^ECO [a-z ]*[:0-9]' $(1)/logs/metal_eco.log | grep -v '^ECO \(connect\|move\):'
endef
