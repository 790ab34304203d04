# Clock trees, routing, finish, hand-off views and sign-off

.PHONY: spare cts route eco closure drive phase finish views clock-report test-clock-report routed-image signoff \
  check-floorplan-final check-spares check-spares-stages test-check-spares-bad

CORNERS := slow fast

# Spare-cell groups, before the clock tree (PTD specification, Floorplan,
# Spare cells)
# The groups are placed by query from the placed units, fixed and marked
# dont-touch, and their flip-flops hang on their domains' root nets, so the
# tree stage builds through them.
$(BUILD)/spare/inputs.sha: $(BUILD)/scan/ptd.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/scan/ptd.odb flow/setup.tcl flow/clock_tree.tcl flow/spare.tcl flow/spare_rules.tcl flow/spare_plan.txt $(TOOLS)

$(BUILD)/spare/ptd.odb: $(BUILD)/spare/inputs.sha
	$(call run_stage,spare,STAGE_DIR=$(BUILD)/spare SCAN_DIR=$(BUILD)/scan SPARE_PLAN=flow/spare_plan.txt \
	  $(OPENROAD) flow/spare.tcl)
	@grep -v '^group ' $(BUILD)/spare/spare.rpt

spare: $(BUILD)/spare/ptd.odb

# Clock trees and timing repair
# The tree is built and balanced in live mode, its clk_mem side in replay
# mode and its sclk branches in shift mode. Setup and hold are then
# repaired in every mode at both corners, one session each: setup at the
# slow corner first, then hold at the fast corner.
CTS_REPAIRS := 1_live_slow 2_replay_slow 3_shift_slow 4_live_fast 5_replay_fast 6_shift_fast

$(BUILD)/cts/inputs.sha: $(BUILD)/spare/ptd.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/spare/ptd.odb flow/setup.tcl flow/clock_tree.tcl flow/cts.tcl flow/route_layers.tcl \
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
	cts_run tree CTS_STEP=tree IN_ODB=$(BUILD)/spare/ptd.odb SDC_FILE=constraints/ptd_live.sdc && \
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
	echo "cts done in $$(( $$(date +%s) - start )) s (THREADS=$(THREADS))" | tee $(BUILD)/cts/time.txt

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
# The first session repairs the design rules, setup and hold in live mode
# at the slow corner, after it has padded the early CCLK sinks into the
# clock window (CLOCK_BALANCE_RUNS). The live fast session repairs hold.
# The shift slow session first balances the sclk branches of the clk_mem
# and hclk trees against CCLK (SCLK_BALANCE_RUNS), which the tree stage
# matched on placement estimates only, and the shift fast session repairs
# hold after it. A last live slow session repairs what the fast sessions
# and the rerouting moved, and pads nothing. A fast session whose mode
# misses nothing passes the database on unchanged. Replay times the same
# CCLK paths as live, one leg later on both ends, so it has no session of
# its own. The third pass padded in two sessions, every leaf up to the
# latest one, and needed seven sessions to repair the hold that this moved.
ECO_RUNS ?= 1_live_slow 2_live_fast 3_shift_slow 4_shift_fast 5_live_slow
CLOCK_BALANCE_RUNS ?= 1_live_slow
SCLK_BALANCE_RUNS ?= 3_shift_slow

$(BUILD)/eco/inputs.sha: $(BUILD)/route/ptd.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/route/ptd.odb flow/setup.tcl flow/clock_tree.tcl flow/eco.tcl flow/extract.tcl flow/route_layers.tcl \
	  $(foreach mode,$(MODES),constraints/ptd_$(mode).sdc) "ECO_RUNS=$(ECO_RUNS)" \
	  "CLOCK_BALANCE_RUNS=$(CLOCK_BALANCE_RUNS)" "SCLK_BALANCE_RUNS=$(SCLK_BALANCE_RUNS)" $(TOOLS)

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
	    CLOCK_BALANCE="$(CLOCK_BALANCE_RUNS)" SCLK_BALANCE="$(SCLK_BALANCE_RUNS)" \
	    OUT_ODB=$(BUILD)/eco/$$run/ptd.odb SDC_FILE=constraints/ptd_$$mode.sdc \
	    $(OPENROAD) flow/eco.tcl > $(BUILD)/eco/$$run.log 2>&1; then \
	    tail -40 $(BUILD)/eco/$$run.log; echo "eco failed, see $(BUILD)/eco/$$run.log"; exit 1; \
	  fi; \
	  sed 's/^/   /' $(BUILD)/eco/eco_$$run.txt | tee -a $(BUILD)/eco/eco.txt; \
	  input=$(BUILD)/eco/$$run/ptd.odb; \
	done; \
	cp $$input $@ && \
	echo "eco done in $$(( $$(date +%s) - start )) s (THREADS=$(THREADS))" | tee $(BUILD)/eco/time.txt

eco: $(BUILD)/eco/ptd.odb

# Closure ECO on the ECO's database
# flow/closure.tcl delays the clock pins of the CCLK registers whose setup
# slack stays under 0.10 ns (slow, the extraction scaled to sign-off's
# maximum RC) by one or two pads each, where insertion, hold and the paths
# downstream allow it, and routes the pads. Fast sessions of flow/eco.tcl in live and shift mode then repair
# the hold that this moved. The fourth pass's ECO left -0.060 ns of setup
# at sign-off's maximum RC from a late walker leaf to an early cache leaf.
# A second skew session repairs on the routed pads: on the fourth pass the
# first one left -0.006 ns at cache 0's miss_line[14], whose clock had no
# room for a second pad, with the new nets still unrouted in its repair.
CLOSURE_SKEW_RUNS ?= 6_skew_live_slow 7_skew_live_slow
CLOSURE_HOLD_RUNS ?= 8_live_fast 9_shift_fast

$(BUILD)/closure/inputs.sha: $(BUILD)/eco/ptd.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/eco/ptd.odb flow/setup.tcl flow/clock_tree.tcl flow/closure.tcl flow/eco.tcl \
	  flow/extract.tcl flow/route_layers.tcl $(foreach mode,$(MODES),constraints/ptd_$(mode).sdc) \
	  "CLOSURE_SKEW_RUNS=$(CLOSURE_SKEW_RUNS)" "CLOSURE_HOLD_RUNS=$(CLOSURE_HOLD_RUNS)" $(TOOLS)

$(BUILD)/closure/ptd.odb: $(BUILD)/closure/inputs.sha
	@mkdir -p $(BUILD)/closure
	@echo "== closure"
	@rm -f $@ $(BUILD)/closure/closure.txt
	@start=$$(date +%s); input=$(BUILD)/eco/ptd.odb; \
	for run in $(CLOSURE_SKEW_RUNS); do \
	  echo "   $$run"; \
	  mkdir -p $(BUILD)/closure/$$run; \
	  if ! STAGE_DIR=$(BUILD)/closure RUN=$$run IN_ODB=$$input \
	    OUT_ODB=$(BUILD)/closure/$$run/ptd.odb SDC_FILE=constraints/ptd_live.sdc \
	    $(OPENROAD) flow/closure.tcl > $(BUILD)/closure/$$run.log 2>&1; then \
	    tail -40 $(BUILD)/closure/$$run.log; echo "closure failed, see $(BUILD)/closure/$$run.log"; exit 1; \
	  fi; \
	  sed 's/^/   /' $(BUILD)/closure/$$run.txt | tee -a $(BUILD)/closure/closure.txt; \
	  input=$(BUILD)/closure/$$run/ptd.odb; \
	done; \
	for run in $(CLOSURE_HOLD_RUNS); do \
	  mode_corner=$${run#*_}; mode=$${mode_corner%_*}; corner=$${mode_corner#*_}; \
	  echo "   $$run"; \
	  mkdir -p $(BUILD)/closure/$$run; \
	  if ! STAGE_DIR=$(BUILD)/closure RUN=$$run MODE=$$mode CORNER=$$corner IN_ODB=$$input \
	    OUT_ODB=$(BUILD)/closure/$$run/ptd.odb SDC_FILE=constraints/ptd_$$mode.sdc \
	    $(OPENROAD) flow/eco.tcl > $(BUILD)/closure/$$run.log 2>&1; then \
	    tail -40 $(BUILD)/closure/$$run.log; echo "closure failed, see $(BUILD)/closure/$$run.log"; exit 1; \
	  fi; \
	  sed 's/^/   /' $(BUILD)/closure/eco_$$run.txt | tee -a $(BUILD)/closure/closure.txt; \
	  input=$(BUILD)/closure/$$run/ptd.odb; \
	done; \
	cp $$input $@ && \
	echo "closure done in $$(( $$(date +%s) - start )) s (THREADS=$(THREADS))" | tee $(BUILD)/closure/time.txt

closure: $(BUILD)/closure/ptd.odb

# Buffer the weak drivers on the last setup misses
# flow/drive.tcl puts an sg13g2_buf_8 after each logic cell that drives
# 40 fF or more on a path under 0.05 ns of setup at the maximum RC (live,
# slow). On the fourth pass the closure stage left cache 0's miss_line[14]
# at -0.022 ns there, behind an sg13g2_a21oi_2 driving 0.068 pF.
$(BUILD)/drive/inputs.sha: $(BUILD)/closure/ptd.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/closure/ptd.odb flow/setup.tcl flow/drive.tcl flow/extract.tcl \
	  flow/route_layers.tcl constraints/ptd_live.sdc $(TOOLS)

$(BUILD)/drive/ptd.odb: $(BUILD)/drive/inputs.sha
	@mkdir -p $(BUILD)/drive/10_drive_live_slow
	@echo "== drive"
	@rm -f $@
	@start=$$(date +%s); \
	if ! STAGE_DIR=$(BUILD)/drive RUN=10_drive_live_slow IN_ODB=$(BUILD)/closure/ptd.odb \
	  OUT_ODB=$(BUILD)/drive/10_drive_live_slow/ptd.odb SDC_FILE=constraints/ptd_live.sdc \
	  $(OPENROAD) flow/drive.tcl > $(BUILD)/drive/10_drive_live_slow.log 2>&1; then \
	  tail -40 $(BUILD)/drive/10_drive_live_slow.log; echo "drive failed, see $(BUILD)/drive/10_drive_live_slow.log"; exit 1; \
	fi; \
	sed 's/^/   /' $(BUILD)/drive/10_drive_live_slow.txt; \
	cp $(BUILD)/drive/10_drive_live_slow/ptd.odb $@ && \
	echo "drive done in $$(( $$(date +%s) - start )) s (THREADS=$(THREADS))" | tee $(BUILD)/drive/time.txt

drive: $(BUILD)/drive/ptd.odb

# Even the CCLK phase at the typical corner
# flow/phase.tcl changes the sg13g2_buf_2 pads of a CCLK tap whose phase is
# under 4.202 ns at the typical corner (live, nominal RC), and whose falls
# come after its rises, to sg13g2_buf_1, and routes their nets again. On the
# fifth pass the byte queue's tap read 4.198 ns there.
$(BUILD)/phase/inputs.sha: $(BUILD)/drive/ptd.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/drive/ptd.odb flow/setup.tcl flow/typical.tcl flow/clock_tree.tcl \
	  flow/phase.tcl flow/extract.tcl flow/route_layers.tcl constraints/ptd_live.sdc $(TOOLS)

$(BUILD)/phase/ptd.odb: $(BUILD)/phase/inputs.sha
	@mkdir -p $(BUILD)/phase/11_phase_live_typical
	@echo "== phase"
	@rm -f $@
	@start=$$(date +%s); \
	if ! STAGE_DIR=$(BUILD)/phase RUN=11_phase_live_typical IN_ODB=$(BUILD)/drive/ptd.odb \
	  OUT_ODB=$(BUILD)/phase/11_phase_live_typical/ptd.odb SDC_FILE=constraints/ptd_live.sdc \
	  $(OPENROAD) flow/phase.tcl > $(BUILD)/phase/11_phase_live_typical.log 2>&1; then \
	  tail -40 $(BUILD)/phase/11_phase_live_typical.log; echo "phase failed, see $(BUILD)/phase/11_phase_live_typical.log"; exit 1; \
	fi; \
	sed 's/^/   /' $(BUILD)/phase/11_phase_live_typical.txt; \
	cp $(BUILD)/phase/11_phase_live_typical/ptd.odb $@ && \
	echo "phase done in $$(( $$(date +%s) - start )) s (THREADS=$(THREADS))" | tee $(BUILD)/phase/time.txt

phase: $(BUILD)/phase/ptd.odb

# Fill, final database, netlist and GDS
$(BUILD)/final/inputs.sha: $(BUILD)/phase/ptd.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/phase/ptd.odb flow/setup.tcl flow/finish.tcl $(TOOLS)

$(BUILD)/final/ptd.odb: $(BUILD)/final/inputs.sha
	$(call run_stage,final,STAGE_DIR=$(BUILD)/final ROUTE_DIR=$(BUILD)/phase \
	  PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) flow/finish.tcl)

finish: $(BUILD)/final/ptd.odb

# Hand-off views and the timing of the extracted design
# Each Liberty view and each timing run comes from an OpenROAD session of
# its own with one corner loaded, so that no view mixes the corners; up to
# VIEW_JOBS sessions run at once. The kit's extraction rules give the
# nominal RC corner. The SPEFs of the maximum and minimum RC corners scale
# its capacitance by the factors that sign-off uses for this kit.
VIEW_CORNERS := slow typical fast
VIEW_JOBS ?= 4
VIEW_THREADS ?= $(shell echo $$(( $(THREADS) / $(VIEW_JOBS) > 1 ? $(THREADS) / $(VIEW_JOBS) : 1 )))
RC_MAX_SCALE := 1.12
RC_MIN_SCALE := 0.88
HANDOFF := $(BUILD)/handoff
VIEW_LIBS := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),ptd_$(mode)_$(corner).lib))
VIEW_FILES := ptd.lef ptd.v ptd_rcmax.spef ptd_rcnom.spef ptd_rcmin.spef $(VIEW_LIBS) \
  $(foreach mode,$(MODES),ptd_$(mode).sdc)
VIEW_FIRST := abstract parasitics
VIEW_PARTS := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),liberty_$(mode)_$(corner)) \
  $(foreach corner,$(CORNERS),timing_$(mode)_$(corner)))
VIEW_RUN := STAGE_DIR=$(BUILD)/views FINAL_DIR=$(BUILD)/final HANDOFF_DIR=$(HANDOFF) \
  THREADS=$(VIEW_THREADS) RC_MAX_SCALE=$(RC_MAX_SCALE) RC_MIN_SCALE=$(RC_MIN_SCALE) \
  PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) flow/views.tcl

$(BUILD)/views/inputs.sha: $(BUILD)/final/ptd.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/final/ptd.odb $(BUILD)/final/ptd.gds flow/setup.tcl flow/typical.tcl flow/views.tcl \
	  $(foreach mode,$(MODES),constraints/ptd_$(mode).sdc) flow/live_pins.txt \
	  RC_MAX_SCALE=$(RC_MAX_SCALE) RC_MIN_SCALE=$(RC_MIN_SCALE) $(TOOLS)

# Run view parts, VIEW_JOBS at a time, each with its log and time
# A part that fails stops the parts not yet started.
define view_parts
	printf '%s\n' $(1) | xargs -P $(VIEW_JOBS) -n 1 sh -c ' \
	  begin=$$(date +%s); \
	  if PART=$$0 $(VIEW_RUN) > $(BUILD)/views/$$0.log 2>&1; then \
	    echo "$$0 $$(( $$(date +%s) - begin ))" | tee $(BUILD)/views/$$0.time | sed "s/^/   /; s/$$/ s/"; \
	  else \
	    tail -30 $(BUILD)/views/$$0.log; echo "views: $$0 failed, see $(BUILD)/views/$$0.log"; exit 255; \
	  fi'
endef

$(BUILD)/views/done.txt: $(BUILD)/views/inputs.sha
	@mkdir -p $(BUILD)/views
	@rm -f $@ $(BUILD)/views/*.time
	@echo "== views"
	@start=$$(date +%s); \
	$(call view_parts,$(VIEW_FIRST)) && \
	$(call view_parts,$(VIEW_PARTS)) || exit 1; \
	for file in $(VIEW_FILES); do \
	  [ -s $(BUILD)/views/$$file ] || { echo "views: $(BUILD)/views/$$file is missing"; exit 1; }; \
	done; \
	ln -f $(BUILD)/views/ptd_rcnom.spef $(BUILD)/views/ptd.spef && \
	$(call view_parts,handoff) && \
	cat $(BUILD)/views/timing_*.txt > $@ && \
	cat $@ && \
	echo "views done in $$(( $$(date +%s) - start )) s (THREADS=$(THREADS), $(VIEW_JOBS) sessions of $(VIEW_THREADS) threads at a time), sessions $$(cat $(BUILD)/views/*.time | \
	  awk '{ total += $$2 } END { print total }') s in all" | tee $(BUILD)/views/time.txt

views: $(BUILD)/views/done.txt

# Build the views twice more from the final database and compare them
# Two fresh builds, at THREADS 4 and 8 and in different environments, must
# give every hand-off file to the byte.
.PHONY: views-twice
views-twice: $(BUILD)/final/ptd.odb
	scripts/views_twice.sh $(BUILD)/final $(BUILD)/views_twice

.PHONY: handoff-commit check-liberty test-check-liberty-bad check-pin-order test-check-pin-order-bad

# Copy the small text views into the repository
# views/ holds the LEF, the Liberty models, the SDCs as timed, the pin order
# and the manifest of the run that made them.
COMMITTED_VIEWS := ptd.lef $(VIEW_LIBS) $(foreach mode,$(MODES),ptd_$(mode).sdc) ptd_live_pins.txt manifest.txt
COMMITTED_DIR ?= views

handoff-commit: $(BUILD)/views/done.txt
	@mkdir -p $(COMMITTED_DIR)
	@for file in $(COMMITTED_VIEWS); do cp $(HANDOFF)/$$file $(COMMITTED_DIR)/$$file || exit 1; done
	@cd $(COMMITTED_DIR) && wc -c $(COMMITTED_VIEWS)

# Hold each Liberty model to the flat block's timing
# Every mode at every corner, CHECK_JOBS pairs of sessions at a time.
CHECK_JOBS ?= 2

check-liberty: $(BUILD)/views/done.txt
	@echo "== Liberty models against the flat block"
	@CHECK_JOBS=$(CHECK_JOBS) THREADS=$(VIEW_THREADS) scripts/check_liberty.sh $(HANDOFF) \
	  $(BUILD)/final/ptd.odb $(BUILD)/check_liberty

# Show the Liberty check failing on a model of the wrong corner and mode
# The fast live model stands in for the slow live one, and the fast live
# model for the fast replay one; each must fail.
test-check-liberty-bad: $(BUILD)/views/done.txt
	@echo "== Liberty check on swapped models"
	@mkdir -p $(BUILD)/check_liberty_bad
	@if CHECK_JOBS=$(CHECK_JOBS) THREADS=$(VIEW_THREADS) LIB_live_slow=$(HANDOFF)/ptd_live_fast.lib \
	  LIB_replay_fast=$(HANDOFF)/ptd_live_fast.lib scripts/check_liberty.sh $(HANDOFF) \
	  $(BUILD)/final/ptd.odb $(BUILD)/check_liberty_bad live_slow replay_fast \
	  > $(BUILD)/check_liberty_bad/check.log 2>&1; then \
	  cat $(BUILD)/check_liberty_bad/check.log; echo "FAIL: the Liberty check passed swapped models"; exit 1; \
	fi
	@for pair in live_slow replay_fast; do \
	  grep "^FAIL $$pair: [0-9]* differences" $(BUILD)/check_liberty_bad/check.log || \
	    { cat $(BUILD)/check_liberty_bad/check.log; echo "FAIL: the $$pair model was not found to differ"; exit 1; }; \
	done
	@echo "PASS: the Liberty check failed the fast model at the slow corner and the live model in replay mode"

# Hold the live pin order to the LEF abstract
check-pin-order: $(BUILD)/views/done.txt
	@echo "== live pin order against the LEF abstract"
	@tail -n +2 $(HANDOFF)/ptd_live_pins.txt | cmp -s - flow/live_pins.txt || \
	  { echo "FAIL: $(HANDOFF)/ptd_live_pins.txt is not a copy of flow/live_pins.txt"; exit 1; }
	@python3 scripts/check_pin_order.py $(HANDOFF)/ptd_live_pins.txt $(HANDOFF)/ptd.lef

# Show the pin order check failing on two pins swapped and a pin on the wrong edge
test-check-pin-order-bad: $(BUILD)/views/done.txt
	@echo "== pin order check on a swapped and a misplaced pin"
	@mkdir -p $(BUILD)/check_pin_order_bad
	@awk '/^notch_east/ && ++east == 1 { held = $$0; next } { print } \
	  /^notch_east/ && east == 2 && held != "" { print held; held = "" }' flow/live_pins.txt \
	  > $(BUILD)/check_pin_order_bad/swapped.txt
	@awk '/^notch_south/ && !moved { $$1 = "notch_east"; moved = 1 } { print }' flow/live_pins.txt \
	  > $(BUILD)/check_pin_order_bad/misplaced.txt
	@for case in swapped:order misplaced:side; do \
	  file=$(BUILD)/check_pin_order_bad/$${case%:*}.txt; reason=$${case#*:}; \
	  if python3 scripts/check_pin_order.py $$file $(HANDOFF)/ptd.lef > $$file.log 2>&1; then \
	    cat $$file.log; echo "FAIL: the pin order check passed $$file"; exit 1; \
	  fi; \
	  grep "^FAIL $$reason:" $$file.log || \
	    { cat $$file.log; echo "FAIL: the pin order check failed $$file, but not on $$reason"; exit 1; }; \
	done
	@echo "PASS: the pin order check failed the swapped and the misplaced pin"

# Clock check on the routed, extracted design
$(BUILD)/clock/clock_report.txt: $(BUILD)/views/done.txt scripts/clock_report.sh scripts/clock_report.tcl
	scripts/clock_report.sh $(BUILD)/final/ptd.odb $(BUILD)/clock $(BUILD)/views

clock-report: $(BUILD)/clock/clock_report.txt

# Show the clock check failing on a tightened limit
# The skew limit drops to 10 ps, which no tree of this size meets, and the
# check must fail on exactly that item.
test-clock-report: $(BUILD)/views/done.txt
	@mkdir -p $(BUILD)/clock_test
	@if SKEW_LIMIT=0.01 scripts/clock_report.sh $(BUILD)/final/ptd.odb $(BUILD)/clock_test \
	  $(BUILD)/views > $(BUILD)/clock_test/run.log 2>&1; then \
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
SIGNOFF_CHECKS := test-reset-xcheck test-clock-switch test-scan-shift clock-report check-floorplan-final \
  check-spares test-check-spares-bad check-liberty check-pin-order test-switch-netlist

# Hold the final database to the floorplan and scan targets
# The notch, pin sides, macros, layers and the eight chains are read from
# the routed and filled layout; the starting utilization from the
# floorplan's database.
check-floorplan-final: $(BUILD)/final/ptd.odb
	@echo "== floorplan and scan check of the final database"
	@CHECK_DB=$(BUILD)/final/ptd.odb $(CHECK_FLOORPLAN)

# Hold the spare cells of the final database to the plan
SPARE_CHECK := openroad -no_init -exit scripts/check_spares.tcl

check-spares: $(BUILD)/final/ptd.odb
	@echo "== spare cells of the final database against the plan"
	@CHECK_DB=$(BUILD)/final/ptd.odb SPARE_DIR=$(BUILD)/spare SPARE_PLAN=flow/spare_plan.txt \
	  $(SPARE_CHECK)

# The same check on the database of every stage from the clock tree to the
# phase stage, so that a stage that sizes, moves or uses a spare cell is
# found where it does so, not only on the final database. It reads the
# stage databases where they stand and never rebuilds them.
SPARE_STAGES := cts route eco closure drive phase
check-spares-stages:
	@for stage in $(SPARE_STAGES); do \
	  echo "== spare cells of the $$stage stage's database against the plan"; \
	  test -f $(BUILD)/$$stage/ptd.odb || { echo "FAIL: no database of the $$stage stage"; exit 1; }; \
	  CHECK_DB=$(BUILD)/$$stage/ptd.odb SPARE_DIR=$(BUILD)/spare SPARE_PLAN=flow/spare_plan.txt $(SPARE_CHECK) || exit 1; \
	done

# Show the spare check failing on a plan that leaves the clock switch's
# region, and so its units, without a group, on a stage report that puts a
# spare flip-flop far from its domain
test-check-spares-bad: $(BUILD)/final/ptd.odb
	@echo "== spare check on a plan without the clock switch region"
	@mkdir -p $(BUILD)/check_spares_bad
	@grep -v '^region clock_switch ' flow/spare_plan.txt > $(BUILD)/check_spares_bad/plan.txt
	@! cmp -s flow/spare_plan.txt $(BUILD)/check_spares_bad/plan.txt || { echo "FAIL: the plan has no clock_switch region to leave out"; exit 1; }
	@if CHECK_DB=$(BUILD)/final/ptd.odb SPARE_DIR=$(BUILD)/spare SPARE_PLAN=$(BUILD)/check_spares_bad/plan.txt \
	  $(SPARE_CHECK) > $(BUILD)/check_spares_bad/check.log 2>&1; then \
	  cat $(BUILD)/check_spares_bad/check.log; echo "FAIL: the spare check passed a plan without the clock switch region"; exit 1; \
	fi
	@grep '^FAIL regions: [0-9]* logic cells of u_clock_switch lie in no region' $(BUILD)/check_spares_bad/check.log || \
	  { cat $(BUILD)/check_spares_bad/check.log; echo "FAIL: the clock switch was not found without a group"; exit 1; }
	@echo "PASS: the spare check failed the plan without the clock switch region"
	@echo "== spare check on a stage report that gives tile 2's first group an hclk flip-flop"
	@rm -rf $(BUILD)/check_spares_bad/stage && mkdir -p $(BUILD)/check_spares_bad/stage
	@ln -s $(abspath $(BUILD)/spare/ptd.odb) $(BUILD)/check_spares_bad/stage/ptd.odb
	@group=$$(awk '$$1 == "group" && $$4 == "tile_2" { print $$2; exit }' $(BUILD)/spare/spare.rpt); \
	test -n "$$group" || { echo "FAIL: the stage report has no group of tile 2 to change"; exit 1; }; \
	echo "group $$group"; \
	sed "s/^\(group $$group region tile_2 .* flops \)[a-z_]*,/\1hclk,/" $(BUILD)/spare/spare.rpt \
	  > $(BUILD)/check_spares_bad/stage/spare.rpt; \
	! cmp -s $(BUILD)/spare/spare.rpt $(BUILD)/check_spares_bad/stage/spare.rpt || \
	  { echo "FAIL: group $$group of tile 2 already has an hclk first flip-flop"; exit 1; }; \
	if CHECK_DB=$(BUILD)/final/ptd.odb SPARE_DIR=$(BUILD)/check_spares_bad/stage SPARE_PLAN=flow/spare_plan.txt \
	  $(SPARE_CHECK) > $(BUILD)/check_spares_bad/domain.log 2>&1; then \
	  cat $(BUILD)/check_spares_bad/domain.log; echo "FAIL: the spare check passed an hclk spare flip-flop in tile 2"; exit 1; \
	fi; \
	grep "$$group.*a spare flip-flop for hclk lies" $(BUILD)/check_spares_bad/domain.log || \
	  { cat $(BUILD)/check_spares_bad/domain.log; echo "FAIL: the hclk spare flip-flop far from hclk registers was not found"; exit 1; }
	@echo "PASS: the spare check failed the hclk spare flip-flop in tile 2"

signoff:
	@echo "== make signoff with THREADS=$(THREADS), started $$(date -u '+%F %T') UTC"
	$(MAKE) synth floorplan pdn global_place place scan spare cts route eco closure drive phase finish views
	@status=0; \
	echo "== signoff run"; \
	start=$$(date +%s); \
	signoff run signoff/ptd.toml --out build/signoff/ptd -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	echo "signoff run done in $$(( $$(date +%s) - start )) s (-j $(THREADS))"; \
	for target in $(SIGNOFF_CHECKS); do \
	  echo "== $$target"; \
	  start=$$(date +%s); \
	  $(MAKE) $$target SCAN_NETLIST=$(BUILD)/final/ptd.v || { echo "FAIL $$target"; status=1; }; \
	  echo "$$target done in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "== make signoff ended $$(date -u '+%F %T') UTC"; \
	exit $$status
