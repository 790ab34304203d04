# Clock trees, routing, finish, hand-off views and sign-off

.PHONY: cts route eco finish views clock-report test-clock-report routed-image signoff \
  check-floorplan-final

CORNERS := slow fast

# Clock trees and timing repair
# The tree is built and balanced in live mode, its clk_mem side in replay
# mode and its sclk branches in shift mode. Setup and hold are then
# repaired in every mode at both corners, one session each: setup at the
# slow corner first, then hold at the fast corner.
CTS_REPAIRS := 1_live_slow 2_replay_slow 3_shift_slow 4_live_fast 5_replay_fast 6_shift_fast

$(BUILD)/cts/inputs.sha: $(BUILD)/scan/ptd.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/scan/ptd.odb flow/setup.tcl flow/clock_tree.tcl flow/cts.tcl flow/route_layers.tcl \
	  $(foreach mode,$(MODES),constraints/ptd_$(mode).sdc) $(TOOLS)

$(BUILD)/cts/ptd.odb: $(BUILD)/cts/inputs.sha
	@mkdir -p $(BUILD)/cts
	@echo "== cts"
	@rm -f $@
	@start=$$(date +%s); cts_run() { \
	  name=$$1; shift; \
	  echo "   $$name"; \
	  if ! env STAGE_DIR=$(BUILD)/cts "$$@" $(OPENROAD) flow/cts.tcl > $(BUILD)/cts/$$name.log 2>&1; then \
	    tail -40 $(BUILD)/cts/$$name.log; echo "cts failed, see $(BUILD)/cts/$$name.log"; exit 1; \
	  fi; }; \
	cts_run tree CTS_STEP=tree IN_ODB=$(BUILD)/scan/ptd.odb SDC_FILE=constraints/ptd_live.sdc && \
	cts_run replay CTS_STEP=replay IN_ODB=$(BUILD)/cts/ptd_tree.odb SDC_FILE=constraints/ptd_replay.sdc && \
	cts_run shift CTS_STEP=shift IN_ODB=$(BUILD)/cts/ptd_balanced.odb SDC_FILE=constraints/ptd_shift.sdc && \
	input=$(BUILD)/cts/ptd_shift_balanced.odb && \
	for run in $(CTS_REPAIRS); do \
	  mode_corner=$${run#*_}; mode=$${mode_corner%_*}; corner=$${mode_corner#*_}; \
	  cts_run repair_$$run CTS_STEP=repair MODE=$$mode CORNER=$$corner IN_ODB=$$input \
	    OUT_ODB=$(BUILD)/cts/ptd_repair_$$run.odb SDC_FILE=constraints/ptd_$$mode.sdc || exit 1; \
	  grep -h "^$$mode $$corner" $(BUILD)/cts/repair_$$run.log | tail -1 | sed 's/^/   /'; \
	  input=$(BUILD)/cts/ptd_repair_$$run.odb; \
	done && \
	cp $$input $@ && \
	echo "cts done in $$(( $$(date +%s) - start )) s" | tee $(BUILD)/cts/time.txt

cts: $(BUILD)/cts/ptd.odb

# Routing
$(BUILD)/route/inputs.sha: $(BUILD)/cts/ptd.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/cts/ptd.odb flow/setup.tcl flow/clock_tree.tcl flow/route.tcl flow/route_layers.tcl \
	  constraints/ptd_live.sdc $(TOOLS)

$(BUILD)/route/ptd.odb: $(BUILD)/route/inputs.sha
	$(call run_stage,route,STAGE_DIR=$(BUILD)/route CTS_DIR=$(BUILD)/cts \
	  SDC_MAIN=constraints/ptd_live.sdc $(OPENROAD) flow/route.tcl)
	@cat $(BUILD)/route/route.rpt

route: $(BUILD)/route/ptd.odb

# Timing ECO on the extracted, routed design
# The design rules, setup and hold are repaired in live mode at the slow
# corner, then hold at the fast corner in the live and shift modes, one
# session each, and then once more all at the slow corner, for what the
# fast sessions and the rerouting moved. A fast session whose mode misses
# nothing passes the database on unchanged. Replay times the same CCLK
# paths as live, one leg later on both ends, so it has no session of its
# own. The sessions in CLOCK_BALANCE_RUNS pad the CCLK leaves again on
# the extracted routes, which moves hold: after the fourth session of the
# third pass hold stood at -0.110 ns (slow, at SRAM tag inputs). Two fast
# sessions and a slow one that pads nothing follow it.
ECO_RUNS ?= 1_live_slow 2_live_fast 3_shift_fast 4_live_slow 5_live_fast 6_shift_fast 7_live_slow
CLOCK_BALANCE_RUNS ?= 1_live_slow 4_live_slow

$(BUILD)/eco/inputs.sha: $(BUILD)/route/ptd.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/route/ptd.odb flow/setup.tcl flow/clock_tree.tcl flow/eco.tcl flow/views.tcl flow/route_layers.tcl \
	  $(foreach mode,$(MODES),constraints/ptd_$(mode).sdc) "ECO_RUNS=$(ECO_RUNS)" \
	  "CLOCK_BALANCE_RUNS=$(CLOCK_BALANCE_RUNS)" $(TOOLS)

$(BUILD)/eco/ptd.odb: $(BUILD)/eco/inputs.sha
	@mkdir -p $(BUILD)/eco
	@echo "== eco"
	@rm -f $@ $(BUILD)/eco/eco.txt
	@start=$$(date +%s); input=$(BUILD)/route/ptd.odb; \
	for run in $(ECO_RUNS); do \
	  mode_corner=$${run#*_}; mode=$${mode_corner%_*}; corner=$${mode_corner#*_}; \
	  echo "   $$run"; \
	  mkdir -p $(BUILD)/eco/$$run; \
	  if ! STAGE_DIR=$(BUILD)/eco RUN=$$run MODE=$$mode CORNER=$$corner IN_ODB=$$input \
	    CLOCK_BALANCE="$(CLOCK_BALANCE_RUNS)" \
	    OUT_ODB=$(BUILD)/eco/$$run/ptd.odb SDC_FILE=constraints/ptd_$$mode.sdc \
	    $(OPENROAD) flow/eco.tcl > $(BUILD)/eco/$$run.log 2>&1; then \
	    tail -40 $(BUILD)/eco/$$run.log; echo "eco failed, see $(BUILD)/eco/$$run.log"; exit 1; \
	  fi; \
	  sed 's/^/   /' $(BUILD)/eco/eco_$$run.txt | tee -a $(BUILD)/eco/eco.txt; \
	  input=$(BUILD)/eco/$$run/ptd.odb; \
	done; \
	cp $$input $@ && \
	echo "eco done in $$(( $$(date +%s) - start )) s" | tee $(BUILD)/eco/time.txt

eco: $(BUILD)/eco/ptd.odb

# Fill, final database, netlist and GDS
$(BUILD)/final/inputs.sha: $(BUILD)/eco/ptd.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/eco/ptd.odb flow/setup.tcl flow/finish.tcl $(TOOLS)

$(BUILD)/final/ptd.odb: $(BUILD)/final/inputs.sha
	$(call run_stage,final,STAGE_DIR=$(BUILD)/final ROUTE_DIR=$(BUILD)/eco \
	  PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) flow/finish.tcl)

finish: $(BUILD)/final/ptd.odb

# Hand-off views and the timing of the extracted design
# Each corner's Liberty view and each mode's timing come from a session of
# their own, so that no view mixes the corners. The kit's extraction rules
# give one SPEF, which serves both corners.
VIEW_FILES := $(BUILD)/views/ptd.lef $(BUILD)/views/ptd.v $(BUILD)/views/ptd.spef \
  $(foreach corner,$(CORNERS),$(BUILD)/views/ptd_$(corner).lib) \
  $(foreach mode,$(MODES),$(BUILD)/views/ptd_$(mode).sdc)
VIEW_PARTS := abstract parasitics $(foreach corner,$(CORNERS),liberty_$(corner)) \
  $(foreach mode,$(MODES),constraints_$(mode) $(foreach corner,$(CORNERS),timing_$(mode)_$(corner)))

$(BUILD)/views/inputs.sha: $(BUILD)/final/ptd.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/final/ptd.odb flow/setup.tcl flow/views.tcl \
	  $(foreach mode,$(MODES),constraints/ptd_$(mode).sdc) $(TOOLS)

$(BUILD)/views/done.txt: $(BUILD)/views/inputs.sha
	@mkdir -p $(BUILD)/views
	@rm -f $@
	@echo "== views"
	@start=$$(date +%s); \
	for part in $(VIEW_PARTS); do \
	  echo "   $$part"; \
	  if ! STAGE_DIR=$(BUILD)/views FINAL_DIR=$(BUILD)/final PART=$$part \
	    $(OPENROAD) flow/views.tcl > $(BUILD)/views/$$part.log 2>&1; then \
	    tail -30 $(BUILD)/views/$$part.log; echo "views failed, see $(BUILD)/views/$$part.log"; exit 1; \
	  fi; \
	done; \
	for file in $(VIEW_FILES); do \
	  [ -s $$file ] || { echo "views: $$file is missing"; exit 1; }; \
	done; \
	cat $(BUILD)/views/timing_*.txt > $@; \
	cat $@; \
	echo "views done in $$(( $$(date +%s) - start )) s" | tee $(BUILD)/views/time.txt

views: $(BUILD)/views/done.txt

# Clock check on the routed, extracted design
$(BUILD)/clock/clock_report.txt: $(BUILD)/views/done.txt scripts/clock_report.sh scripts/clock_report.tcl
	scripts/clock_report.sh $(BUILD)/final/ptd.odb $(BUILD)/clock $(BUILD)/views/ptd.spef

clock-report: $(BUILD)/clock/clock_report.txt

# Show the clock check failing on a tightened limit
# The skew limit drops to 10 ps, which no tree of this size meets, and the
# check must fail on exactly that item.
test-clock-report: $(BUILD)/views/done.txt
	@mkdir -p $(BUILD)/clock_test
	@if SKEW_LIMIT=0.01 scripts/clock_report.sh $(BUILD)/final/ptd.odb $(BUILD)/clock_test \
	  $(BUILD)/views/ptd.spef > $(BUILD)/clock_test/run.log 2>&1; then \
	  cat $(BUILD)/clock_test/run.log; echo "FAIL: the clock check passed a 10 ps skew limit"; exit 1; \
	fi
	@grep '^FAIL .*skew' $(BUILD)/clock_test/run.log || \
	  { cat $(BUILD)/clock_test/run.log; echo "FAIL: the clock check failed, but not on skew"; exit 1; }
	@echo "PASS: the clock check failed the tightened skew limit"

# Picture of the routed design, which the finish stage draws
runs/ptd_routed.png: $(BUILD)/final/ptd.odb
	cp $(BUILD)/final/ptd_routed.png $@

routed-image: runs/ptd_routed.png

# Sign-off
# Every stage is built from the checkout, each one again where its inputs
# changed, then the sign-off command runs whole, then the project's own
# checks. Each check runs even when one before it fails, and the target
# fails if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS := test-reset-xcheck test-clock-switch test-scan-shift clock-report check-floorplan-final

# Hold the final database to the floorplan and scan targets
# The notch, pin sides, macros, layers and the eight chains are read from
# the routed and filled layout; the starting utilization from the
# floorplan's database.
check-floorplan-final: $(BUILD)/final/ptd.odb
	@echo "== floorplan and scan check of the final database"
	@CHECK_DB=$(BUILD)/final/ptd.odb $(CHECK_FLOORPLAN)

signoff:
	$(MAKE) synth floorplan pdn global_place place scan cts route eco finish views
	@status=0; \
	echo "== signoff run"; \
	signoff run signoff/ptd.toml --out build/signoff/ptd $(SIGNOFF_ARGS) || status=1; \
	for target in $(SIGNOFF_CHECKS); do \
	  echo "== $$target"; \
	  $(MAKE) $$target SCAN_NETLIST=$(BUILD)/final/ptd.v || { echo "FAIL $$target"; status=1; }; \
	done; \
	exit $$status
