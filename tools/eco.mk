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
