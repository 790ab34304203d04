# Metal-only ECO trial on the final database (not part of the hand-off)
#
# make eco-trial             apply flow/eco_trial.txt to the final database
#                            with flow/eco_metal.tcl, then write the trial's
#                            final database, netlist and GDS with
#                            flow/finish.tcl, in build/ptd/eco_trial
# make check-base-layers     compare the trial's GDS with the final GDS on
#                            every layer below Metal1
# make test-check-base-layers-bad
#                            the same comparison against a copy of the
#                            trial's GDS with one cell moved, which must fail
# make eco-trial-equiv       synthesize the RTL with the trial's change and
#                            run the sign-off command's equiv and rtl checks
#                            on the trial's netlist against it
# make test-eco-trial-equiv-bad
#                            the equiv check of the trial against the
#                            unchanged design, which must fail
# make eco-trial-clock-report
#                            parasitics of the trial's database and the
#                            clock report on it, for a change that touches
#                            a clock net
# make eco-trial-signoff     the sign-off command's layout, timing and
#                            physical checks on the trial's database and
#                            GDS (after eco-trial-equiv, whose
#                            configuration it reads)
#
# The trial's change: STATUS bit 2 reads the inverse of the synchronized
# live clock flag (PTD specification, Registers, STATUS), through a spare
# inverter. It is a trial of the procedure only and is never released.

.PHONY: eco-trial check-base-layers test-check-base-layers-bad eco-trial-equiv test-eco-trial-equiv-bad eco-trial-signoff \
  eco-trial-clock-report

ECO_TRIAL := $(BUILD)/eco_trial
ECO_FILE ?= flow/eco_trial.txt
LAYER_TABLE := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
ECO_RTL_SED := s/status\[2\] = live_clock_sync;/status[2] = !live_clock_sync;/

eco-trial: $(BUILD)/final/ptd.odb
	@echo "== metal-only ECO trial from $(ECO_FILE)"
	@rm -rf $(ECO_TRIAL)/route $(ECO_TRIAL)/final && mkdir -p $(ECO_TRIAL)/route $(ECO_TRIAL)/final
	@start=$$(date +%s); \
	if ! STAGE_DIR=$(ECO_TRIAL)/route IN_ODB=$(BUILD)/final/ptd.odb ECO_FILE=$(ECO_FILE) \
	  OUT_ODB=$(ECO_TRIAL)/route/ptd.odb $(OPENROAD) flow/eco_metal.tcl > $(ECO_TRIAL)/route/eco.log 2>&1; then \
	  tail -30 $(ECO_TRIAL)/route/eco.log; echo "FAIL: the metal-only change failed, see $(ECO_TRIAL)/route/eco.log"; exit 1; \
	fi; \
	routed=$$(date +%s); \
	if ! STAGE_DIR=$(ECO_TRIAL)/final ROUTE_DIR=$(ECO_TRIAL)/route PYTHON_EXE=$(PYTHON_EXE) \
	  $(OPENROAD) flow/finish.tcl > $(ECO_TRIAL)/final/final.log 2>&1; then \
	  tail -30 $(ECO_TRIAL)/final/final.log; echo "FAIL: the trial's GDS was not written"; exit 1; \
	fi; \
	echo "change and route: $$(( routed - start )) s; netlist and GDS: $$(( $$(date +%s) - routed )) s (THREADS=$(THREADS))" \
	  >> $(ECO_TRIAL)/route/eco.txt
	@cat $(ECO_TRIAL)/route/eco.txt

check-base-layers:
	@echo "== base layers of the ECO trial's GDS against the final GDS"
	@test -f $(BUILD)/final/ptd.gds || { echo "FAIL: no final GDS"; exit 1; }
	@test -f $(ECO_TRIAL)/final/ptd.gds || { echo "FAIL: no trial GDS, run make eco-trial"; exit 1; }
	@$(PYTHON_EXE) scripts/compare_base_layers.py $(LAYER_TABLE) $(BUILD)/final/ptd.gds $(ECO_TRIAL)/final/ptd.gds

test-check-base-layers-bad:
	@echo "== base-layer comparison against the trial with one cell moved by one site"
	@test -f $(ECO_TRIAL)/final/ptd.gds || { echo "FAIL: no trial GDS, run make eco-trial"; exit 1; }
	@mkdir -p $(ECO_TRIAL)/moved
	@$(PYTHON_EXE) scripts/move_one_cell.py $(ECO_TRIAL)/final/ptd.gds $(ECO_TRIAL)/moved/ptd.gds > $(ECO_TRIAL)/moved/move.txt
	@cat $(ECO_TRIAL)/moved/move.txt
	@if $(PYTHON_EXE) scripts/compare_base_layers.py $(LAYER_TABLE) $(BUILD)/final/ptd.gds $(ECO_TRIAL)/moved/ptd.gds \
	  > $(ECO_TRIAL)/moved/compare.txt 2>&1; then \
	  cat $(ECO_TRIAL)/moved/compare.txt; echo "FAIL: the comparison passed a GDS with a moved cell"; exit 1; \
	fi
	@moved=$$(sed -n 's/^moved \([^ ]*\) .*/\1/p' $(ECO_TRIAL)/moved/move.txt); \
	grep -F "$$moved at" $(ECO_TRIAL)/moved/compare.txt || \
	  { cat $(ECO_TRIAL)/moved/compare.txt; echo "FAIL: the comparison did not name the moved cell $$moved"; exit 1; }
	@echo "PASS: the comparison failed the GDS with one cell moved"

eco-trial-equiv:
	@echo "== trial netlist against the RTL with the trial's change"
	@test -f $(ECO_TRIAL)/final/ptd.odb || { echo "FAIL: no trial database, run make eco-trial"; exit 1; }
	@rm -rf $(ECO_TRIAL)/rtl $(ECO_TRIAL)/synth && mkdir -p $(ECO_TRIAL)/rtl $(ECO_TRIAL)/synth
	@sed '$(ECO_RTL_SED)' rtl/register_port.sv \
	  > $(ECO_TRIAL)/rtl/register_port.sv
	@test "$$(diff rtl/register_port.sv $(ECO_TRIAL)/rtl/register_port.sv | grep -c '^>')" = 1 || \
	  { echo "FAIL: the trial's RTL change did not apply to exactly one line"; exit 1; }
	@diff rtl/register_port.sv $(ECO_TRIAL)/rtl/register_port.sv || true
	@STAGE_DIR=$(ECO_TRIAL)/synth WAYPOINT_DEPTH=$(WAYPOINT_DEPTH) \
	  DESIGN_FILES="$(subst rtl/register_port.sv,$(ECO_TRIAL)/rtl/register_port.sv,$(DESIGN_FILES))" \
	  yosys -q -c flow/synth.tcl > $(ECO_TRIAL)/synth/synth.log 2>&1 || \
	  { tail -20 $(ECO_TRIAL)/synth/synth.log; echo "FAIL: synthesis of the trial's RTL"; exit 1; }
	@python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] if f == "rtl/register_port.sv" else f for f in d["files"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_TRIAL)/rtl/register_port.sv $(ECO_TRIAL)/design.json
	@sed -e 's|^design = .*|design = "$(ECO_TRIAL)/design.json"|' \
	  -e 's|^synth = .*|synth = "$(ECO_TRIAL)/synth/ptd.v"|' \
	  -e 's|^odb = .*|odb = "$(ECO_TRIAL)/final/ptd.odb"|' \
	  -e 's|^gds = .*|gds = "$(ECO_TRIAL)/final/ptd.gds"|' signoff/ptd.toml > $(ECO_TRIAL)/ptd_trial.toml
	@grep -q '^design = "$(ECO_TRIAL)/design.json"' $(ECO_TRIAL)/ptd_trial.toml && \
	  grep -q '^odb = "$(ECO_TRIAL)/final/ptd.odb"' $(ECO_TRIAL)/ptd_trial.toml || \
	  { echo "FAIL: the trial's sign-off configuration was not made"; exit 1; }
	signoff run $(ECO_TRIAL)/ptd_trial.toml --only equiv,rtl --out build/signoff/eco_trial -j $(THREADS)

# The equiv check on the trial's netlist against the unchanged design's
# synthesized netlist must fail, or the check above would show nothing
test-eco-trial-equiv-bad:
	@echo "== trial netlist against the unchanged synthesized netlist, which must fail"
	@test -f $(ECO_TRIAL)/final/ptd.odb || { echo "FAIL: no trial database, run make eco-trial"; exit 1; }
	@test -f $(BUILD)/synth/ptd.v || { echo "FAIL: no synthesized netlist of the design"; exit 1; }
	@mkdir -p $(ECO_TRIAL)/unchanged
	@sed -e 's|^synth = .*|synth = "$(BUILD)/synth/ptd.v"|' \
	  -e 's|^odb = .*|odb = "$(ECO_TRIAL)/final/ptd.odb"|' \
	  -e 's|^gds = .*|gds = "$(ECO_TRIAL)/final/ptd.gds"|' signoff/ptd.toml > $(ECO_TRIAL)/unchanged/ptd_trial.toml
	@if signoff run $(ECO_TRIAL)/unchanged/ptd_trial.toml --only equiv --out build/signoff/eco_trial_unchanged \
	  -j $(THREADS) > $(ECO_TRIAL)/unchanged/signoff.txt 2>&1; then \
	  cat $(ECO_TRIAL)/unchanged/signoff.txt; echo "FAIL: the equiv check passed the trial against the unchanged design"; exit 1; \
	fi
	@grep -E '^FAIL +equiv' $(ECO_TRIAL)/unchanged/signoff.txt || \
	  { cat $(ECO_TRIAL)/unchanged/signoff.txt; echo "FAIL: the equiv check did not run and fail"; exit 1; }
	@echo "PASS: the equiv check failed the trial against the unchanged design"

# A metal-only change is released only if the changed layout signs off: its
# parasitics, timing in every mode and corner, electrical rules, clock
# trees, routing, antennas, DRC and LVS. The checks of the RTL, the bench
# and the figures of the release do not depend on the change's layout and
# are left out; equiv and rtl ran in eco-trial-equiv.
ECO_SIGNOFF_CHECKS := parasitics,corners,slack,electrical,clocks,routing,antenna,drc,lvs

eco-trial-signoff:
	@echo "== sign-off command's layout checks on the ECO trial"
	@test -f $(ECO_TRIAL)/ptd_trial.toml || { echo "FAIL: no trial configuration, run make eco-trial-equiv"; exit 1; }
	@grep -q '^odb = "$(ECO_TRIAL)/final/ptd.odb"' $(ECO_TRIAL)/ptd_trial.toml && \
	  grep -q '^gds = "$(ECO_TRIAL)/final/ptd.gds"' $(ECO_TRIAL)/ptd_trial.toml || \
	  { echo "FAIL: the trial's configuration does not name the trial's database and GDS"; exit 1; }
	signoff run $(ECO_TRIAL)/ptd_trial.toml --only $(ECO_SIGNOFF_CHECKS) --out build/signoff/eco_trial_layout -j $(THREADS)

# A change that moves a pin onto a clock net changes that tree's load: the
# trial's database is extracted as the views stage extracts the final one,
# and the clock report runs on it at the slow, typical and fast corners.
eco-trial-clock-report:
	@echo "== clock report on the ECO trial"
	@test -f $(ECO_TRIAL)/final/ptd.odb || { echo "FAIL: no trial database, run make eco-trial"; exit 1; }
	@rm -rf $(ECO_TRIAL)/views $(ECO_TRIAL)/clock && mkdir -p $(ECO_TRIAL)/views $(ECO_TRIAL)/clock
	@PART=parasitics STAGE_DIR=$(ECO_TRIAL)/views FINAL_DIR=$(ECO_TRIAL)/final HANDOFF_DIR=$(ECO_TRIAL)/views \
	  THREADS=$(THREADS) RC_MAX_SCALE=$(RC_MAX_SCALE) RC_MIN_SCALE=$(RC_MIN_SCALE) PYTHON_EXE=$(PYTHON_EXE) \
	  $(OPENROAD) flow/views.tcl > $(ECO_TRIAL)/views/parasitics.log 2>&1 || \
	  { tail -20 $(ECO_TRIAL)/views/parasitics.log; echo "FAIL: the trial's parasitics were not extracted"; exit 1; }
	scripts/clock_report.sh $(ECO_TRIAL)/final/ptd.odb $(ECO_TRIAL)/clock $(ECO_TRIAL)/views
