# Project test targets

.PHONY: test-reset-xcheck test-clock-switch test-bad-inputs

# Check that no control output is unknown after each reset
test-reset-xcheck:
	scripts/reset_xcheck.sh

# Run the clock switch unit bench over its seeds
test-clock-switch:
	scripts/clock_switch.sh

# Run the refill engine's core-reset unit bench
.PHONY: test-refill-reset
test-refill-reset:
	scripts/refill_reset.sh

# Run the register port's reset order unit bench
.PHONY: test-register-port
test-register-port:
	scripts/register_port.sh

# Run every deliberate-bug variant, each of which must fail its check
test-bad-inputs:
	scripts/reset_xcheck.sh --bad
	scripts/clock_switch.sh --bad
	scripts/refill_reset.sh --bad
	scripts/register_port.sh --bad

# Prove mutant survivor 31 of the mutants check equivalent, and fail the
# proof on a planted mutation that a port shows
.PHONY: test-parser-proof test-parser-proof-bad
test-parser-proof:
	scripts/parser_proof.sh --out $(BUILD)/parser_proof

test-parser-proof-bad:
	scripts/parser_proof.sh --bad --out $(BUILD)/parser_proof_bad

# Show that the top-level bench fails a design whose live_ready falls on a
# falling clk_mem edge while clk_live runs (the bench allows that only at
# step 1 of a forced release off a stopped clk_live)
.PHONY: test-bench-bad
test-bench-bad:
	scripts/bench_bad.sh --out $(BUILD)/bench_bad

# Checks run on every landing
# Runs are pinned to a fixed thread count so that they repeat exactly.
CI_THREADS ?= 12

.PHONY: ci ci-function ci-cases ci-early check-floorplan-ci

ci-cases:
	@echo "== model unit tests"
	python3 model/test_model.py
	@echo "== generated cases against the generator"
	python3 model/gen_cases.py > /dev/null
	@if [ -n "$$(git status --porcelain -- tests/cases)" ]; then \
	  git status --short -- tests/cases | head; \
	  echo "FAIL: tests/cases differs from model/gen_cases.py"; exit 1; fi
	@echo "PASS: tests/cases matches its generator"

ci-function:
	@echo "== sign-off: lock, design, bench, coverage, mutants"
	signoff run signoff/ptd.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out build/ci/function

ci-early: ci-flow $(BUILD)/scan/ptd.odb
	@echo "== sign-off: early check of the placed, stitched database"
	signoff run signoff/ptd.toml --early $(BUILD)/scan/ptd.odb -j $(CI_THREADS) --out build/ci/early

# Hold the stitched database to the floorplan and scan targets
check-floorplan-ci: $(BUILD)/scan/ptd.odb
	@echo "== floorplan and scan check"
	@CHECK_DB=$(BUILD)/scan/ptd.odb $(CHECK_FLOORPLAN)

ci: ci-cases ci-function test-reset-xcheck test-clock-switch test-refill-reset test-register-port test-bad-inputs \
  test-switch-rtl test-switch-rtl-bad test-parser-proof test-parser-proof-bad ci-flow ci-early check-floorplan-ci \
  test-check-floorplan test-bench-bad
	@echo "ci: 17 passed, 0 failed"

# Timing exceptions of every mode with the endpoints that each covers
# The final database is read where it stands and never rebuilt from here.
.PHONY: exception-breakdown test-exception-breakdown-bad
EXCEPTION_THREADS ?= 4
exception-breakdown:
	THREADS=$(EXCEPTION_THREADS) scripts/exception_breakdown.sh $(BUILD)/final/ptd.odb $(BUILD)/exception_breakdown

# Show the breakdown failing on three planted faults: in live mode an
# exception whose -to names a pin that does not exist and one between two
# clocks that no path joins, in replay mode an exception inside a loop,
# which its parser does not read
test-exception-breakdown-bad:
	@rm -rf $(BUILD)/exception_breakdown_bad
	@mkdir -p $(BUILD)/exception_breakdown_bad/sdc
	@cp constraints/ptd_live.sdc constraints/ptd_replay.sdc $(BUILD)/exception_breakdown_bad/sdc/
	@printf '%s\n' '# Planted fault: no hold check to a missing pin' \
	  'set_false_path -hold -to [get_pins u_no_such_unit.u_register/D]' \
	  '# Planted fault: no hold check between clocks that no path joins' \
	  'set_false_path -hold -from [get_clocks clk_live] -to [get_clocks hclk]' >> $(BUILD)/exception_breakdown_bad/sdc/ptd_live.sdc
	@printf '%s\n' '# Planted fault: an exception inside a loop' \
	  'foreach port {rec_ready} { set_false_path -hold -from [get_ports $$port] }' >> $(BUILD)/exception_breakdown_bad/sdc/ptd_replay.sdc
	@if THREADS=$(EXCEPTION_THREADS) scripts/exception_breakdown.sh $(BUILD)/final/ptd.odb $(BUILD)/exception_breakdown_bad \
	  --sdc-dir $(BUILD)/exception_breakdown_bad/sdc --modes "live replay" > $(BUILD)/exception_breakdown_bad/run.log 2>&1; then \
	  cat $(BUILD)/exception_breakdown_bad/run.log; echo "FAIL: the breakdown passed the planted faults"; exit 1; \
	fi
	@grep -m 1 '^FAIL ptd_live.sdc:[0-9]*: -to names nothing' $(BUILD)/exception_breakdown_bad/run.log || \
	  { cat $(BUILD)/exception_breakdown_bad/run.log; echo "FAIL: the missing pin was not reported"; exit 1; }
	@grep -m 1 '^FAIL ptd_live.sdc:[0-9]*: .* covers no endpoint' $(BUILD)/exception_breakdown_bad/run.log || \
	  { cat $(BUILD)/exception_breakdown_bad/run.log; echo "FAIL: the empty exception was not reported"; exit 1; }
	@grep -m 1 '^FAIL ptd_replay.sdc:[0-9]*: cannot parse' $(BUILD)/exception_breakdown_bad/run.log || \
	  { cat $(BUILD)/exception_breakdown_bad/run.log; echo "FAIL: the exception in a loop was not reported"; exit 1; }
	@echo "PASS: the breakdown failed on each planted fault"

# Setup room for a metal-only change: the worst setup slack at each unit's
# registers, from the sign-off run's timing tables of live and replay mode
# at the slow corner (PTD specification, Floorplan, Spare cells). It reads
# the output of a sign-off run made by make signoff and fails if a table
# is missing or unreadable.
.PHONY: slack-by-unit
SIGNOFF_TIMING ?= build/signoff/ptd/timing
slack-by-unit:
	@for mode in live replay; do \
	  echo "== setup slack by unit, $$mode, slow corner"; \
	  python3 scripts/slack_by_unit.py $(SIGNOFF_TIMING)/$$mode/slow_1p08V_125C/sta.tsv 0.1 0.2 0.3 || exit 1; \
	done
