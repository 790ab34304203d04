# Scan chains, after placement

.PHONY: scan test-scan-shift test-scan-shift-bad

# Stitch the chains and write their list and the netlist
$(BUILD)/scan/inputs.sha: $(BUILD)/place/ptd.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/place/ptd.odb flow/setup.tcl flow/scan.tcl $(TOOLS)

$(BUILD)/scan/ptd.odb: $(BUILD)/scan/inputs.sha
	$(call run_stage,scan,STAGE_DIR=$(BUILD)/scan PLACE_DIR=$(BUILD)/place \
	  $(OPENROAD) flow/scan.tcl)
	@cat $(BUILD)/scan/scan.rpt

scan: $(BUILD)/scan/ptd.odb

# Shift a pattern through every chain of a netlist
# The stage writes the netlist and the chain list with its database.
# SCAN_NETLIST can name a later netlist of the same chains, such as the
# routed one.
SCAN_NETLIST ?= $(BUILD)/scan/ptd.v

test-scan-shift: $(BUILD)/scan/ptd.odb
	scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(BUILD)/scan/chains.txt

# Break one chain in a copy of the netlist, which the shift must fail
test-scan-shift-bad: $(BUILD)/scan/ptd.odb
	scripts/scan_shift.py --bad --netlist $(SCAN_NETLIST) --chains $(BUILD)/scan/chains.txt
