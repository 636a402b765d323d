# Nothing is taken from the top Makefile, and every variable here can be set on make's command line.
# PLACED_NETLIST, for equiv-placed, names the netlist that the layout flow writes once the scan chains are stitched.

SYNTH_TOP := hopak_mmt
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).synth.v
SYNTH_SDC := constraints/func.sdc
SYNTH_THREADS := 8
SYNTH_EFFORT ?= high
# SYNTH_SCRIPT: tools/synth.tcl, or tools/synth_record.tcl, which runs it unchanged and then writes choices.txt, the
# record of how the operators were built. SYNTH_LIKE: an earlier build's record that synth_record.tcl follows.
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_LIKE ?=
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
EQUIV_DIR := build/eqcheck
PLACED_NETLIST ?=

# RTL
# The macros come from their Liberty views, so their simulation models stay out.
SYNTH_FILES := $(filter-out rtl/models/%,$(shell jq -r '.files[]' design.json 2>/dev/null))
SYNTH_INCLUDES := $(shell jq -r '.inc[]?' design.json 2>/dev/null)

SYNTH_LIBS := $(foreach vt,L R SL,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
    AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
    SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib)) \
  $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram7_64x256.lib fakeram7_128x64.lib fakeram7_256x32.lib)

SYNTH_INPUTS := design.json $(SYNTH_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/synth.mk \
  $(filter-out tools/synth.tcl,$(SYNTH_SCRIPT)) $(SYNTH_LIKE)
SYNTH_SETTINGS = $(shell gatesyn --version 2>&1) effort=$(SYNTH_EFFORT) threads=$(SYNTH_THREADS) \
  platform=$(PLATFORM_DIR) includes=$(SYNTH_INCLUDES)$(if $(CLK_ADC_PERIOD), period=$(CLK_ADC_PERIOD))
EQUIV_INPUTS := $(SYNTH_DIR)/inputs.sha256 $(SYNTH_NETLIST) tools/eqcheck.yaml.in
EQUIV_SETTINGS = $(shell eqcheck --version 2>&1)

.PHONY: synth synth-timing equiv-synth equiv-placed equiv-synth-bad synth-inputs-changed

# CONTENT STAMPS
# A stamp holds the hash of its inputs and is written again, so made newer, only when that hash changes.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sha256: synth-inputs-changed $(SYNTH_LIKE)
	@test -n "$(SYNTH_FILES)" || { echo "synth: design.json lists no RTL files" >&2; exit 1; }
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(EQUIV_DIR)/synth.sha256: synth-inputs-changed $(EQUIV_INPUTS)
	$(call content_stamp,$(EQUIV_INPUTS),$(EQUIV_SETTINGS))

$(EQUIV_DIR)/placed.sha256: synth-inputs-changed $(EQUIV_INPUTS) $(PLACED_NETLIST) tools/remove_ports.py
	@test -n "$(PLACED_NETLIST)" || { echo "equiv-placed: set PLACED_NETLIST" >&2; exit 1; }
	$(call content_stamp,$(EQUIV_INPUTS) $(PLACED_NETLIST) tools/remove_ports.py,$(EQUIV_SETTINGS))

# SYNTHESIS
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/timing.txt

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "gatesyn: $(SYNTH_TOP), effort $(SYNTH_EFFORT)"
	@SYNTH_DIR=$(SYNTH_DIR) SYNTH_FILES="$(SYNTH_FILES)" SYNTH_INCLUDES="$(SYNTH_INCLUDES)" SYNTH_SDC=$(SYNTH_SDC) \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_LIKE=$(SYNTH_LIKE) \
	  gatesyn $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(SYNTH_DIR)/synth.log | head -20; exit 1; }
	@grep -E 'FLOW-04[0-2]|FLOW-063|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/count.txt

# Ideal clocks and no wires, in the layout tool, which also shows that it reads the constraints.
synth-timing: $(SYNTH_DIR)/timing.txt

$(SYNTH_DIR)/timing.txt: $(SYNTH_NETLIST) tools/synth_timing.tcl
	@SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_SDC=$(SYNTH_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  laypnr -threads $(SYNTH_THREADS) -no_splash -exit tools/synth_timing.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	@grep -v -E '^(read |\[INFO|Warning 1212)' $@.log > $@

# EQUIVALENCE
# eqcheck refuses paths through a link and inputs in its own folder, so each job runs in the real folder under
# build/eqcheck with its inputs in in/. Arguments: job name, options of the reference, held inputs, and the command
# that writes in/net.v.
define equiv_setup
	@rm -rf $(EQUIV_DIR)/$(1) $(EQUIV_DIR)/$(1).pass && mkdir -p $(EQUIV_DIR)/$(1)/in
	@gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -I,$(SYNTH_INCLUDES)) \
	  $(2) --findings $(EQUIV_DIR)/$(1)/in/ref.findings -o $(EQUIV_DIR)/$(1)/in/ref.v $(SYNTH_FILES) \
	  > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)/ref.log; exit 1; }
	@$(4)
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/$(1)/in/stages
	@sed -e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBS),'$(lib)',)|; s|,]|]|" -e "s|@CONSTANTS@|$(3)|" \
	  tools/eqcheck.yaml.in > $(EQUIV_DIR)/$(1)/job.yaml
	@echo "eqcheck: $(1)"
endef

# Only exit 0 is a pass, and only a pass writes the .pass file.
equiv_run = cd $$(realpath $(EQUIV_DIR)/$(1)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep -h 'Verdict' eqcheck.out || tail -5 eqcheck.out; exit $$status; }

equiv-synth: $(EQUIV_DIR)/synth.pass

$(EQUIV_DIR)/synth.pass: $(EQUIV_DIR)/synth.sha256
	$(call equiv_setup,synth,,,cp $(SYNTH_NETLIST) $(EQUIV_DIR)/synth/in/net.v)
	@$(call equiv_run,synth)
	@touch $@

# Scan is compared in functional mode: scan_en is held at 0 and the scan outputs leave both designs.
equiv-placed: $(EQUIV_DIR)/placed.pass

$(EQUIV_DIR)/placed.pass: $(EQUIV_DIR)/placed.sha256
	$(call equiv_setup,placed,--remove-port scan_out,constants: {scan_en: 0},\
	  python3 tools/remove_ports.py $(SYNTH_TOP) $(PLACED_NETLIST) $(EQUIV_DIR)/placed/in/net.v scan_out)
	@$(call equiv_run,placed)
	@touch $@

# The job must fail on a netlist in which the first two-input AND has become an OR.
EQUIV_BAD_EDIT := 0,/ AND2x2_ASAP7_75t_\(L\|R\|SL\) /s// OR2x2_ASAP7_75t_\1 /

equiv-synth-bad: $(SYNTH_NETLIST)
	$(call equiv_setup,synth_bad,,,sed '$(EQUIV_BAD_EDIT)' $(SYNTH_NETLIST) > $(EQUIV_DIR)/synth_bad/in/net.v)
	@! cmp -s $(SYNTH_NETLIST) $(EQUIV_DIR)/synth_bad/in/net.v || { echo "equiv-synth-bad: no AND2 to change" >&2; exit 1; }
	@status=0; ( $(call equiv_run,synth_bad) ) || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "equiv-synth-bad: not equivalent, as expected"; \
	  else echo "equiv-synth-bad: exit $$status where 1 was expected" >&2; exit 1; fi
