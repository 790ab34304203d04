#!/usr/bin/env bash
# Refill engine unit bench: no refill request after a core reset
#
# scripts/refill_reset.sh        runs tests/refill_reset/refill_reset_tb.sv on rtl/
# scripts/refill_reset.sh --bad  runs it on two bad inputs and passes only if
#                                the bench fails each with its expected error:
#                                release 1.1's refill engine (rtl/refill_engine.sv
#                                less eco/refill_request_reset.patch), and
#                                tests/refill_reset/bad_memory_state_reset.patch

set -u -o pipefail

# Work from the repository root
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

mode=real
case "${1:-}" in
  "") ;;
  --bad) mode=bad ;;
  *)
    echo "usage: scripts/refill_reset.sh [--bad]" >&2
    exit 2
    ;;
esac

time_limit=60
bench=tests/refill_reset/refill_reset_tb.sv
fix_patch=eco/refill_request_reset.patch
expected="after rst_core_n, with no stream enabled since"
build=build/refill_reset/$mode

stop() {
  echo "refill_reset: error: $*"
  echo "FAIL refill_reset ($mode): the check could not run"
  exit 1
}

for tool in iverilog vvp timeout patch; do
  command -v "$tool" > /dev/null || stop "$tool is not on PATH"
done
rtl=(rtl/refill_engine.sv rtl/reset_sync.sv rtl/sync_bit.sv rtl/dual_clock_fifo.sv)
for file in "$bench" "${rtl[@]}" "$fix_patch"; do
  [ -f "$file" ] || stop "missing file $file"
done

# Run the bench on one refill engine; print its verdict line
run_bench() {
  local dir=$1 engine=$2
  echo "refill_reset: iverilog -g2012 -s refill_reset_tb -o $dir/sim.vvp $bench $engine ${rtl[*]:1}"
  iverilog -g2012 -s refill_reset_tb -o "$dir/sim.vvp" "$bench" "$engine" "${rtl[@]:1}" > "$dir/compile.log" 2>&1 \
    || { tail -20 "$dir/compile.log"; stop "iverilog failed, see $dir/compile.log"; }
  echo "refill_reset: vvp -n $dir/sim.vvp (time limit $time_limit s)"
  timeout "$time_limit" vvp -n "$dir/sim.vvp" > "$dir/sim.log" 2>&1
  local status=$?
  [ "$status" -ne 124 ] || stop "time-out after $time_limit s"
  [ "$status" -eq 0 ] || { tail -20 "$dir/sim.log"; stop "vvp exited with status $status"; }
  grep -m 5 '^ERROR ' "$dir/sim.log"
  grep '^refill_reset: ' "$dir/sim.log"
  verdict=$(grep -E '^(PASS|FAIL) refill_reset' "$dir/sim.log" | tail -n 1)
  [ -n "$verdict" ] || stop "the simulation printed no PASS or FAIL line"
  echo "$verdict"
}

rm -rf "$build"
mkdir -p "$build"

if [ "$mode" = real ]; then
  run_bench "$build" rtl/refill_engine.sv
  case "$verdict" in
    PASS*) exit 0 ;;
    *) exit 1 ;;
  esac
fi

# Bad input 1: release 1.1's refill engine
mkdir -p "$build/release_1_1"
echo "refill_reset: taking $fix_patch back out of a copy in $build/release_1_1"
patch --batch --silent -R -o - rtl/refill_engine.sv "$fix_patch" > "$build/release_1_1/refill_engine.sv" 2> "$build/release_1_1/patch.log" \
  || { cat "$build/release_1_1/patch.log"; stop "the patch did not come out"; }
run_bench "$build/release_1_1" "$build/release_1_1/refill_engine.sv"
if [[ "$verdict" == FAIL* ]] && grep '^ERROR ' "$build/release_1_1/sim.log" | grep -qF "$expected"; then
  echo "refill_reset: release 1.1's refill engine fails with \"$expected\", as it must"
else
  echo "FAIL refill_reset (bad): release 1.1's refill engine was not caught with \"$expected\""
  exit 1
fi

# Bad input 2: the run state kept through rst_mem_n
bad_patch=tests/refill_reset/bad_memory_state_reset.patch
[ -f "$bad_patch" ] || stop "missing file $bad_patch"
bad_expected=$(sed -n 's/^Expected error: //p' "$bad_patch" | head -n 1)
[ -n "$bad_expected" ] || stop "$bad_patch names no expected error"
mkdir -p "$build/memory_state/rtl"
cp rtl/refill_engine.sv "$build/memory_state/rtl/"
echo "refill_reset: applying $bad_patch to a copy in $build/memory_state"
patch -p1 --batch --forward -d "$build/memory_state" < "$bad_patch" > "$build/memory_state/patch.log" 2>&1 \
  || { cat "$build/memory_state/patch.log"; stop "the patch did not apply"; }
run_bench "$build/memory_state" "$build/memory_state/rtl/refill_engine.sv"
if [[ "$verdict" == FAIL* ]] && grep '^ERROR ' "$build/memory_state/sim.log" | grep -qF "$bad_expected"; then
  echo "refill_reset: the run state kept through rst_mem_n fails with \"$bad_expected\", as it must"
  exit 0
fi
echo "FAIL refill_reset (bad): the run state kept through rst_mem_n was not caught with \"$bad_expected\""
exit 1
