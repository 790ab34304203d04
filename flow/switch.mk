# Clock switch test on the RTL and on the final netlist

.PHONY: switch-sdf test-switch-rtl test-switch-rtl-bad test-switch-netlist test-switch-netlist-slow \
  test-switch-netlist-typical test-switch-netlist-fast test-switch-netlist-bad

# The netlist targets read the final database, netlist and DEF and the
# extracted parasitics of whatever pass left them in $(BUILD), and depend on
# no flow stage, so that they never start a rebuild of the layout.
SWITCH_DIR := $(BUILD)/switch_netlist
SWITCH_TEST := scripts/switch_netlist.sh
SWITCH_CASES ?= replay_to_live,live_to_replay,stopped_high,stopped_low,restart,back_and_forth,core_reset,other_resets

# Write the SDF of the final design at both corners, one session each
# The slow corner takes the maximum RC parasitics and the fast one the
# minimum, where the views have them.
switch-sdf:
	@for corner in slow fast; do \
	  mkdir -p $(SWITCH_DIR); \
	  spef=$(BUILD)/views/ptd.spef; \
	  rc=rcmax; [ $$corner = fast ] && rc=rcmin; \
	  [ -f $(BUILD)/views/ptd_$$rc.spef ] && spef=$(BUILD)/views/ptd_$$rc.spef; \
	  echo "== sdf, $$corner corner, $$spef"; \
	  CORNER=$$corner OUT_DIR=$(SWITCH_DIR) FINAL_DB=$(BUILD)/final/ptd.odb SPEF=$$spef \
	    $(OPENROAD) flow/sdf.tcl > $(SWITCH_DIR)/sdf_$$corner.log 2>&1 \
	    || { tail -20 $(SWITCH_DIR)/sdf_$$corner.log; echo "sdf failed, see $(SWITCH_DIR)/sdf_$$corner.log"; exit 1; }; \
	done

# Run the switch cases on the RTL, zero delay
test-switch-rtl:
	$(SWITCH_TEST) rtl --out $(SWITCH_DIR)/rtl --cases $(SWITCH_CASES)

# Run the switch cases on each deliberate bug of the clock switch unit bench
test-switch-rtl-bad:
	$(SWITCH_TEST) rtl-bad --out $(SWITCH_DIR)/rtl_bad --cases $(SWITCH_CASES)

# Run the switch cases on the final netlist with SDF delays
test-switch-netlist:
	$(SWITCH_TEST) netlist --build $(BUILD) --out $(SWITCH_DIR) --corners "slow fast" --cases $(SWITCH_CASES)

test-switch-netlist-slow:
	$(SWITCH_TEST) netlist --build $(BUILD) --out $(SWITCH_DIR) --corners slow --cases $(SWITCH_CASES)

test-switch-netlist-fast:
	$(SWITCH_TEST) netlist --build $(BUILD) --out $(SWITCH_DIR) --corners fast --cases $(SWITCH_CASES)

# The typical corner (nominal RC, late delays), beside the two that
# test-switch-netlist runs
test-switch-netlist-typical:
	$(SWITCH_TEST) netlist --build $(BUILD) --out $(SWITCH_DIR)/typical --corners typical --cases $(SWITCH_CASES)

# Plant each fault in a copy of the final netlist, which the test must fail
test-switch-netlist-bad:
	$(SWITCH_TEST) bad --build $(BUILD) --out $(SWITCH_DIR) --cases $(SWITCH_CASES)
