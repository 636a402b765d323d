SCAN_SIM_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_SIM_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(SCAN_SIM_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_TT_nldm_211120.lib.gz \
  INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))
SCAN_SIM_CLOCK_GATE := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/cell_models_layout.sv
SCAN_SIM_MACROS := $(wildcard rtl/models/fakeram7_*.sv)
SCAN_SIM_BENCH := scripts/scan_shift_tb.sv

# Argument: the folder with netlist.v and chains.svh. gatesyn writes no model for clock
# gates (UTIL-014), so the ICG comes from the platform's model file, and its low-Vt twin,
# which the platform lacks, from tests/cell_models_layout.sv, each given with -v so that
# poppy takes only the cells still missing. The exit code is kept for the caller.
define scan_simulation
	@test -n "$(SCAN_SIM_MACROS)" || { echo "check-scan: no macro models"; exit 1; }
	@gatesyn models $(addprefix --lib ,$(SCAN_SIM_LIBS)) -o $(1)/cells.v > $(1)/models.log 2>&1 \
	  || { tail -3 $(1)/models.log; exit 1; }
	@status=0; timeout 1200 poppy sim --top scan_shift_tb -nospecify -I $(1) $(addprefix -v ,$(SCAN_SIM_CLOCK_GATE)) $(SCAN_SIM_BENCH) \
	  $(1)/netlist.v $(1)/cells.v $(SCAN_SIM_MACROS) > $(1)/shift.log 2>&1 || status=$$?; echo $$status > $(1)/shift.status
endef
