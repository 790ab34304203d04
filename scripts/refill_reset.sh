#!/usr/bin/env bash
# Refill engine unit bench: no refill request after a core reset
#
# scripts/refill_reset.sh        runs tests/refill_reset/refill_reset_tb.sv on rtl/
# scripts/refill_reset.sh --bad  runs it on release 1.1's refill engine, which
#                                is rtl/refill_engine.sv less
#                                eco/refill_request_reset.patch, and passes only
#                                if the bench fails there with the expected error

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

rm -rf "$build"
mkdir -p "$build"

# Take the fix back out for the bad input
if [ "$mode" = bad ]; then
  echo "refill_reset: taking $fix_patch back out of a copy in $build"
  patch --batch --silent -R -o - rtl/refill_engine.sv "$fix_patch" > "$build/refill_engine.sv" 2> "$build/patch.log" \
    || { cat "$build/patch.log"; stop "the patch did not come out"; }
  rtl[0]=$build/refill_engine.sv
fi

echo "refill_reset: iverilog -g2012 -s refill_reset_tb -o $build/sim.vvp $bench ${rtl[*]}"
iverilog -g2012 -s refill_reset_tb -o "$build/sim.vvp" "$bench" "${rtl[@]}" > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; stop "iverilog failed, see $build/compile.log"; }

echo "refill_reset: vvp -n $build/sim.vvp (time limit $time_limit s)"
timeout "$time_limit" vvp -n "$build/sim.vvp" > "$build/sim.log" 2>&1
status=$?
[ "$status" -ne 124 ] || stop "time-out after $time_limit s"
[ "$status" -eq 0 ] || { tail -20 "$build/sim.log"; stop "vvp exited with status $status"; }
grep -m 5 '^ERROR ' "$build/sim.log"
grep '^refill_reset: ' "$build/sim.log"
verdict=$(grep -E '^(PASS|FAIL) refill_reset' "$build/sim.log" | tail -n 1)
[ -n "$verdict" ] || stop "the simulation printed no PASS or FAIL line"
echo "$verdict"

if [ "$mode" = real ]; then
  case "$verdict" in
    PASS*) exit 0 ;;
    *) exit 1 ;;
  esac
fi
if [[ "$verdict" == FAIL* ]] && grep '^ERROR ' "$build/sim.log" | grep -qF "$expected"; then
  echo "refill_reset: release 1.1's refill engine fails with \"$expected\", as it must"
  exit 0
fi
echo "FAIL refill_reset (bad): release 1.1's refill engine was not caught with \"$expected\""
exit 1
