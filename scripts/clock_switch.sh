#!/usr/bin/env bash
# Clock switch unit test

set -u -o pipefail

# Work from the repository root
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

mode=real
case "${1:-}" in
  "") ;;
  --bad) mode=bad ;;
  *)
    echo "usage: scripts/clock_switch.sh [--bad]" >&2
    exit 2
    ;;
esac

seeds=(1 2 3 4 5 6 7 8)
time_limit=60
bench=tests/clock_switch/clock_switch_tb.sv
rtl=(rtl/clock_switch.sv rtl/clock_mux.sv rtl/clock_gate.sv rtl/clock_and.sv rtl/clock_or.sv rtl/sync_bit.sv
     rtl/reset_sync.sv)

stop() {
  echo "clock_switch: error: $*"
  echo "FAIL clock_switch ($mode): the check could not run"
  exit 1
}

# Check the tools and the kit
for tool in iverilog vvp timeout patch; do
  command -v "$tool" > /dev/null || stop "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
for file in "$bench" "${rtl[@]}" "${models[@]}"; do
  [ -f "$file" ] || stop "missing file $file"
done

# Add the reset stages' clock-to-output delays to a copy of the RTL
# The bench sets the delays at run time: request_delay for the registers of
# reset_sync, hold_delay for every rising-edge sync_bit, the hold stages
# u_rst_hold among them, and stage_delay for the delay stages. The
# falling-edge sync_bit of the live leg keeps no delay, so that its first
# stage samples live_request at the clk_live edge itself.
add_delays() {
  local dir=$1
  local count
  sed -i -E 's/^( +)(first|second) <= /\1\2 <= #(clock_switch_tb.request_delay) /' "$dir/reset_sync.sv"
  count=$(grep -c 'clock_switch_tb\.request_delay' "$dir/reset_sync.sv")
  [ "$count" -eq 4 ] || stop "$count of the 4 registers of reset_sync.sv took a delay"
  sed -i -E '/: g_rising/,/^  end$/ s/^( +)(first|q) <= /\1\2 <= #(clock_switch_tb.hold_delay) /' "$dir/sync_bit.sv"
  count=$(grep -c 'clock_switch_tb\.hold_delay' "$dir/sync_bit.sv")
  [ "$count" -eq 4 ] || stop "$count of the 4 rising-edge registers of sync_bit.sv took a delay"
  sed -i -E 's/^( +)rst_delay <= /\1rst_delay <= #(clock_switch_tb.stage_delay) /' "$dir/clock_switch.sv"
  count=$(grep -c 'clock_switch_tb\.stage_delay' "$dir/clock_switch.sv")
  [ "$count" -eq 1 ] || stop "$count delay stage registers of clock_switch.sv took a delay, 1 expected"
  grep -q '^  ) u_rst_hold ($' "$dir/clock_switch.sv" \
    || stop "clock_switch.sv has no sync_bit u_rst_hold, whose registers take hold_delay"
  echo "clock_switch: reset stage delays added to the copy in $dir"
}

# Compile one variant and run every seed
# Prints the verdict of each seed and sets failed_seeds, and caught_seeds
# for the seeds whose errors include the expected one.
failed_seeds=0
caught_seeds=0
expected=""
run_variant() {
  local build=$1
  shift
  local sources=("$@")
  local seed status verdict
  echo "clock_switch: iverilog -g2012 -s clock_switch_tb -o $build/sim.vvp $bench ${sources[*]} (kit cells)"
  iverilog -g2012 -s clock_switch_tb -o "$build/sim.vvp" "$bench" "${sources[@]}" "${models[@]}" \
    > "$build/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$build/compile.log" | tail -20; stop "iverilog failed, see $build/compile.log"; }
  failed_seeds=0
  caught_seeds=0
  for seed in "${seeds[@]}"; do
    echo "clock_switch: vvp -n $build/sim.vvp +seed=$seed (time limit $time_limit s)"
    timeout "$time_limit" vvp -n "$build/sim.vvp" "+seed=$seed" | tee "$build/seed_$seed.log"
    status=${PIPESTATUS[0]}
    [ "$status" -ne 124 ] || stop "time-out after $time_limit s with seed $seed"
    [ "$status" -eq 0 ] || stop "vvp exited with status $status with seed $seed"
    verdict=$(grep -E '^(PASS|FAIL) clock_switch' "$build/seed_$seed.log" | tail -n 1)
    [ -n "$verdict" ] || stop "seed $seed printed no PASS or FAIL line"
    [[ "$verdict" == PASS* ]] || failed_seeds=$((failed_seeds + 1))
    if [ -n "$expected" ] && [[ "$verdict" == FAIL* ]] \
       && grep '^ERROR ' "$build/seed_$seed.log" | grep -qF "$expected"; then
      caught_seeds=$((caught_seeds + 1))
    fi
  done
}

start=$SECONDS

# Run the bench on the RTL
if [ "$mode" = real ]; then
  build=build/clock_switch/real
  rm -rf "$build"
  mkdir -p "$build"
  cp -r rtl "$build/rtl"
  add_delays "$build/rtl"
  run_variant "$build" "${rtl[@]/#/$build/}"
  echo "clock_switch: ${#seeds[@]} seeds, $failed_seeds failed, $((SECONDS - start)) s"
  if [ "$failed_seeds" -eq 0 ]; then
    echo "PASS clock_switch: all seeds"
    exit 0
  fi
  echo "FAIL clock_switch: $failed_seeds of ${#seeds[@]} seeds"
  exit 1
fi

# Run the bench on each deliberate bug, which it must catch
patches=(tests/clock_switch/bad_*.patch)
[ -f "${patches[0]}" ] || stop "no tests/clock_switch/bad_*.patch"
missed=0
for bad_patch in "${patches[@]}"; do
  name=$(basename "$bad_patch" .patch)
  expected=$(sed -n 's/^Expected error: //p' "$bad_patch" | head -n 1)
  [ -n "$expected" ] || stop "$bad_patch names no expected error"
  build=build/clock_switch/$name
  rm -rf "$build"
  mkdir -p "$build"
  cp -r rtl "$build/rtl"
  echo "clock_switch: applying $bad_patch to a copy in $build"
  patch -p1 --batch --forward -d "$build" < "$bad_patch" > "$build/patch.log" 2>&1 \
    || { cat "$build/patch.log"; stop "$bad_patch did not apply"; }
  add_delays "$build/rtl"
  run_variant "$build" "${rtl[@]/#/$build/}"
  if [ "$caught_seeds" -gt 0 ]; then
    echo "clock_switch: $name caught with \"$expected\" by $caught_seeds of ${#seeds[@]} seeds, as it must be"
  else
    echo "clock_switch: $name was not caught with \"$expected\""
    missed=$((missed + 1))
  fi
done
echo "clock_switch: ${#patches[@]} deliberate bugs, $missed not caught, $((SECONDS - start)) s"
if [ "$missed" -eq 0 ]; then
  exit 0
fi
echo "FAIL clock_switch (bad): $missed deliberate bugs were not caught"
exit 1
