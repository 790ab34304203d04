# Project test targets

.PHONY: test-reset-xcheck test-clock-switch test-bad-inputs

# Check that no control output is unknown after each reset
test-reset-xcheck:
	scripts/reset_xcheck.sh

# Run the clock switch unit bench over its seeds
test-clock-switch:
	scripts/clock_switch.sh

# Run every deliberate-bug variant, each of which must fail its check
test-bad-inputs:
	scripts/reset_xcheck.sh --bad
	scripts/clock_switch.sh --bad
