# REGISTERS PAIRED BY NAME
# PAIRED_NETLIST against PAIRED_REFERENCE, a synthesized netlist of the same RTL, register by register in functional
# mode. A comparison with the RTL pairs no register by name, so only this job proves a map of renamed registers.
PAIRED_NETLIST ?=
PAIRED_REFERENCE ?= $(SYNTH_NETLIST)

.PHONY: equiv-paired

# Both copies lose the scan outputs, and the candidate's scan inputs are tied low. They are unread with scan_en held,
# but eqcheck leaves every point behind a scan lockup latch open, because the latch has no partner. On a failure the
# points that differ are listed for the caller.
equiv-paired:
	@test -n "$(PAIRED_NETLIST)" || { echo "equiv-paired: set PAIRED_NETLIST" >&2; exit 1; }
	@rm -rf $(EQUIV_DIR)/paired && mkdir -p $(EQUIV_DIR)/paired/in
	@python3 tools/remove_ports.py $(SYNTH_TOP) $(PAIRED_REFERENCE) $(EQUIV_DIR)/paired/in/ref.v scan_out
	@python3 tools/remove_ports.py $(SYNTH_TOP) $(PAIRED_NETLIST) $(EQUIV_DIR)/paired/with_scan.v scan_out
	@sed -E "s/\.SI\([^()]*\)/.SI(1'b0)/g" $(EQUIV_DIR)/paired/with_scan.v > $(EQUIV_DIR)/paired/in/net.v
	@rm $(EQUIV_DIR)/paired/with_scan.v
	@sed -e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBS),'$(lib)',)|; s|,]|]|" tools/eqcheck_paired.yaml.in \
	  > $(EQUIV_DIR)/paired/job.yaml
	@echo "eqcheck: paired, $(PAIRED_NETLIST) against $(PAIRED_REFERENCE)"
	@status=0; ( $(call equiv_run,paired) ) || status=$$?; \
	  test $$status = 0 || sed -n 's/.*diagnosis: points that differ[^:]*: /equiv-paired: points that differ: /p' \
	    $(EQUIV_DIR)/paired/eqcheck.out; \
	  exit $$status
