# PTD implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

WAYPOINT_DEPTH ?= 4
THREADS ?= 8
export THREADS

BUILD := build/ptd
OPENROAD := openroad -no_init -exit
MODES := live replay shift

# Take the RTL file list from the design description
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(DESIGN_FILES)),)
$(error no RTL file list in design.json)
endif

# Tool versions count as inputs of every stage
TOOLS := yosys=$(shell yosys -V | tr -c 'A-Za-z0-9.+\n' _) openroad=$(shell openroad -version 2>/dev/null | head -1 | tr -c 'A-Za-z0-9.+\n' _)

.PHONY: synth floorplan pdn global_place place ci-flow check-floorplan \
  test-check-floorplan test-ci-check image final-image clean FORCE
FORCE:

# Run a stage with its log, and report its time
# $(1) is the stage name, $(2) the command line. A failing stage shows the
# end of its log.
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(BUILD)/$(1)/$(1).log 2>&1; then \
	  tail -40 $(BUILD)/$(1)/$(1).log; \
	  echo "$(1) failed, see $(BUILD)/$(1)/$(1).log"; \
	  exit 1; \
	fi; \
	echo "$(1) done in $$(( $$(date +%s) - start )) s (THREADS=$(THREADS))" | tee $(BUILD)/$(1)/time.txt
endef

# Synthesis
$(BUILD)/synth/inputs.sha: FORCE
	@flow/stamp.sh $@ design.json $(DESIGN_FILES) flow/synth.tcl flow/setup.tcl \
	  WAYPOINT_DEPTH=$(WAYPOINT_DEPTH) $(TOOLS)

$(BUILD)/synth/ptd.v: $(BUILD)/synth/inputs.sha
	$(call run_stage,synth,STAGE_DIR=$(BUILD)/synth WAYPOINT_DEPTH=$(WAYPOINT_DEPTH) \
	  DESIGN_FILES="$(DESIGN_FILES)" yosys -q -c flow/synth.tcl)
	@cat $(BUILD)/synth/synth_cells.txt

synth: $(BUILD)/synth/ptd.v

# Scan replacement, floorplan, macros, fences and pins
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/ptd.v FORCE
	@flow/stamp.sh $@ $(BUILD)/synth/ptd.v flow/setup.tcl flow/floorplan.tcl flow/pins.tcl \
	  flow/live_pins.txt $(TOOLS)

$(BUILD)/floorplan/ptd.odb: $(BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan,STAGE_DIR=$(BUILD)/floorplan SYNTH_DIR=$(BUILD)/synth \
	  $(OPENROAD) flow/floorplan.tcl)
	@cat $(BUILD)/floorplan/floorplan.rpt

floorplan: $(BUILD)/floorplan/ptd.odb

# Power grid
$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/ptd.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/floorplan/ptd.odb flow/setup.tcl flow/pdn.tcl $(TOOLS)

$(BUILD)/pdn/ptd.odb: $(BUILD)/pdn/inputs.sha
	$(call run_stage,pdn,STAGE_DIR=$(BUILD)/pdn FLOORPLAN_DIR=$(BUILD)/floorplan \
	  $(OPENROAD) flow/pdn.tcl)

pdn: $(BUILD)/pdn/ptd.odb

# Global placement
$(BUILD)/global_place/inputs.sha: $(BUILD)/pdn/ptd.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/pdn/ptd.odb flow/setup.tcl flow/global_place.tcl \
	  flow/route_layers.tcl constraints/ptd_live.sdc $(TOOLS)

$(BUILD)/global_place/ptd.odb: $(BUILD)/global_place/inputs.sha
	$(call run_stage,global_place,STAGE_DIR=$(BUILD)/global_place PDN_DIR=$(BUILD)/pdn \
	  SDC_MAIN=constraints/ptd_live.sdc $(OPENROAD) flow/global_place.tcl)

global_place: $(BUILD)/global_place/ptd.odb

# Repair and detailed placement
$(BUILD)/place/inputs.sha: $(BUILD)/global_place/ptd.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/global_place/ptd.odb flow/setup.tcl flow/place.tcl \
	  flow/route_layers.tcl constraints/ptd_live.sdc $(TOOLS)

$(BUILD)/place/ptd.odb: $(BUILD)/place/inputs.sha
	$(call run_stage,place,STAGE_DIR=$(BUILD)/place GLOBAL_PLACE_DIR=$(BUILD)/global_place \
	  SDC_MAIN=constraints/ptd_live.sdc $(OPENROAD) flow/place.tcl)
	@cat $(BUILD)/place/place.rpt

# Timing of every mode on the placed design
$(BUILD)/place/timing/inputs.sha: $(BUILD)/place/ptd.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/place/ptd.odb flow/setup.tcl flow/report_timing.tcl \
	  $(foreach mode,$(MODES),constraints/ptd_$(mode).sdc) $(TOOLS)

$(BUILD)/place/timing.txt: $(BUILD)/place/timing/inputs.sha
	@rm -f $@
	@for mode in $(MODES); do \
	  echo "== timing, $$mode mode"; \
	  log=$(BUILD)/place/timing_$$mode.log; \
	  if ! STAGE_DIR=$(BUILD)/place MODE=$$mode SDC_FILE=constraints/ptd_$$mode.sdc \
	    $(OPENROAD) flow/report_timing.tcl > $$log 2>&1; then \
	    tail -40 $$log; echo "timing of $$mode failed, see $$log"; exit 1; \
	  fi; \
	done
	@for mode in $(MODES); do sed "s/^/$$mode /" $(BUILD)/place/timing_$$mode.summary; done > $@
	@cat $@

place: $(BUILD)/place/ptd.odb $(BUILD)/place/timing.txt

# Picture of the placed design, cells coloured by unit
$(BUILD)/place/ptd_placed.png: $(BUILD)/place/ptd.odb flow/snapshot.tcl flow/snapshot.py
	@SNAPSHOT_ODB=$(BUILD)/place/ptd.odb SNAPSHOT_BOXES=$(BUILD)/place/boxes.txt \
	  $(OPENROAD) flow/snapshot.tcl > $(BUILD)/place/snapshot.log 2>&1
	@SNAPSHOT_BOXES=$(BUILD)/place/boxes.txt SNAPSHOT_PNG=$@ python3 flow/snapshot.py

image: $(BUILD)/place/ptd_placed.png

# Picture of the final database in the same style, for the README
# The routing is drawn as a faint background with the TopMetal1 supply
# stripes over it. FINAL_ODB and FINAL_IMAGE can name another database and
# picture, and FINAL_IMAGE_DIR the folder of the box list.
FINAL_ODB ?= $(BUILD)/final/ptd.odb
FINAL_IMAGE ?= runs/ptd_final.png
FINAL_IMAGE_DIR ?= $(BUILD)/final_image

$(FINAL_IMAGE): $(FINAL_ODB) flow/snapshot.tcl flow/snapshot.py
	@mkdir -p $(FINAL_IMAGE_DIR)
	@echo "== final image"
	@start=$$(date +%s); \
	if ! SNAPSHOT_ODB=$(FINAL_ODB) SNAPSHOT_BOXES=$(FINAL_IMAGE_DIR)/boxes.txt SNAPSHOT_ROUTING=1 \
	  $(OPENROAD) flow/snapshot.tcl > $(FINAL_IMAGE_DIR)/snapshot.log 2>&1; then \
	  tail -20 $(FINAL_IMAGE_DIR)/snapshot.log; echo "final image failed, see $(FINAL_IMAGE_DIR)/snapshot.log"; exit 1; \
	fi; \
	grep '^routing:' $(FINAL_IMAGE_DIR)/snapshot.log; \
	SNAPSHOT_BOXES=$(FINAL_IMAGE_DIR)/boxes.txt SNAPSHOT_PNG=$@ python3 flow/snapshot.py && \
	echo "final image done in $$(( $$(date +%s) - start )) s, $$(stat -c %s $@) bytes"

final-image: $(FINAL_IMAGE)

# Flow check for every landing: synthesis through global placement
# It fails on an unconstrained endpoint or a constraint that matches nothing
# in any mode, an illegal macro, or an unconnected supply.
$(BUILD)/ci/check.txt: $(BUILD)/global_place/ptd.odb flow/ci_check.tcl flow/setup.tcl \
  $(foreach mode,$(MODES),constraints/ptd_$(mode).sdc) FORCE
	@mkdir -p $(BUILD)/ci
	@rm -f $@ $(BUILD)/ci/check_*.txt
	@status=0; \
	for part in layout $(MODES); do \
	  echo "== ci check, $$part"; \
	  STAGE_DIR=$(BUILD)/ci ODB=$(BUILD)/global_place/ptd.odb PART=$$part \
	    $(OPENROAD) flow/ci_check.tcl > $(BUILD)/ci/check_$$part.log 2>&1 || status=1; \
	  if [ -f $(BUILD)/ci/check_$$part.txt ]; then \
	    grep -v '^PASS' $(BUILD)/ci/check_$$part.txt || true; \
	  else \
	    tail -20 $(BUILD)/ci/check_$$part.log; status=1; \
	  fi; \
	done; \
	cat $(BUILD)/ci/check_*.txt > $(BUILD)/ci/all.txt; \
	echo "ci check: $$(grep -c '^PASS' $(BUILD)/ci/all.txt) passed, $$(grep -c '^FAIL' $(BUILD)/ci/all.txt) failed"; \
	if [ $$status -ne 0 ]; then echo "ci check failed"; exit 1; fi; \
	mv $(BUILD)/ci/all.txt $@

ci-flow: $(BUILD)/ci/check.txt

# Show that the flow check fails on bad inputs
# The live constraints lose the hclk clock and get a pin name that matches
# nothing, and the database gets a mirrored macro and a cell off VDD.
test-ci-check: $(BUILD)/global_place/ptd.odb
	@mkdir -p $(BUILD)/check_test
	@sed -e '/create_clock -name hclk/d' -e 's/u_live_force.u_cell/u_no_such_cell/' \
	  constraints/ptd_live.sdc > $(BUILD)/check_test/bad_live.sdc
	@BREAK_IN=$(BUILD)/global_place/ptd.odb BREAK_OUT=$(BUILD)/check_test/broken_global.odb \
	  $(OPENROAD) scripts/break_floorplan.tcl > $(BUILD)/check_test/break_global.log 2>&1
	@for part in live layout; do \
	  if [ $$part = live ]; then odb=$(BUILD)/global_place/ptd.odb; else odb=$(BUILD)/check_test/broken_global.odb; fi; \
	  if STAGE_DIR=$(BUILD)/check_test ODB=$$odb PART=$$part SDC_FILE=$(BUILD)/check_test/bad_live.sdc \
	    $(OPENROAD) flow/ci_check.tcl > $(BUILD)/check_test/ci_$$part.log 2>&1; then \
	    echo "FAIL: the flow check passed the bad $$part input"; exit 1; fi; \
	  grep '^FAIL' $(BUILD)/check_test/ci_$$part.log; \
	done
	@missing=0; \
	for item in 'live unmatched names' 'live unconstrained endpoints'; do \
	  grep -q "^FAIL $$item" $(BUILD)/check_test/ci_live.log || { echo "not caught: $$item"; missing=1; }; \
	done; \
	for item in 'macro u_record_fifo' 'supply_pins'; do \
	  grep -q "^FAIL $$item" $(BUILD)/check_test/ci_layout.log || { echo "not caught: $$item"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then echo "FAIL: the flow check missed a fault"; exit 1; fi
	@echo "PASS: the flow check failed every bad input on its planted fault"

# Project check of the floorplan and scan targets on the placed design
CHECK_FLOORPLAN := CHECK_FLOORPLAN_DB=$(BUILD)/floorplan/ptd.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/place/ptd.odb
	@CHECK_DB=$(BUILD)/place/ptd.odb $(CHECK_FLOORPLAN)

# Show that the floorplan check fails on a bad database
# The copy has the record FIFO mirrored and moved into its halo and a live
# pin in the notch; the check must fail on exactly those items.
test-check-floorplan: $(BUILD)/place/ptd.odb
	@mkdir -p $(BUILD)/check_test
	@BREAK_IN=$(BUILD)/place/ptd.odb BREAK_OUT=$(BUILD)/check_test/broken.odb \
	  $(OPENROAD) scripts/break_floorplan.tcl > $(BUILD)/check_test/break.log 2>&1
	@if CHECK_DB=$(BUILD)/check_test/broken.odb $(CHECK_FLOORPLAN) > $(BUILD)/check_test/check.log 2>&1; then \
	  echo "FAIL: the floorplan check passed a broken database"; exit 1; fi
	@grep '^FAIL' $(BUILD)/check_test/check.log
	@missing=0; \
	for item in 'notch_pins' 'pins live_\*' 'orientation u_record_fifo' \
	  'pins toward logic u_record_fifo' 'halo u_record_fifo'; do \
	  grep -q "^FAIL $$item" $(BUILD)/check_test/check.log || { echo "not caught: $$item"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then echo "FAIL: the floorplan check missed a fault"; exit 1; fi
	@echo "PASS: the floorplan check failed the broken database on every planted fault"

clean:
	rm -rf $(BUILD)

include flow/scan.mk

# Include the test targets
include tests.mk

# Include the back end
include flow/backend.mk

# Include the clock switch test on the RTL and the final netlist
include flow/switch.mk

