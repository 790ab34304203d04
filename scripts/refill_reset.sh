#!/usr/bin/env bash
# Refill engine reset test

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
bad_patches=(
  tests/refill_reset/bad_core_reset_request.patch
  tests/refill_reset/bad_request_load.patch
  tests/refill_reset/bad_memory_state_reset.patch
)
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
for file in "$bench" "${rtl[@]}"; do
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

# Run each bad input, which must fail with the error its patch names
missed=0
for bad_patch in "${bad_patches[@]}"; do
  [ -f "$bad_patch" ] || stop "missing file $bad_patch"
  name=$(basename "$bad_patch" .patch)
  expected=$(sed -n 's/^Expected error: //p' "$bad_patch" | head -n 1)
  [ -n "$expected" ] || stop "$bad_patch names no expected error"

  # Apply the patch to a copy of the refill engine
  dir=$build/$name
  mkdir -p "$dir/rtl"
  cp rtl/refill_engine.sv "$dir/rtl/"
  echo "refill_reset: applying $bad_patch to a copy in $dir"
  patch -p1 --batch --forward -d "$dir" < "$bad_patch" > "$dir/patch.log" 2>&1 \
    || { cat "$dir/patch.log"; stop "$bad_patch did not apply"; }

  run_bench "$dir" "$dir/rtl/refill_engine.sv"
  if [[ "$verdict" == FAIL* ]] && grep '^ERROR ' "$dir/sim.log" | grep -qF "$expected"; then
    echo "refill_reset: $name fails with \"$expected\", as it must"
  else
    echo "refill_reset: $name was not caught with \"$expected\""
    missed=$((missed + 1))
  fi
done

if [ "$missed" -ne 0 ]; then
  echo "FAIL refill_reset (bad): $missed of ${#bad_patches[@]} bad inputs not caught"
  exit 1
fi
echo "PASS refill_reset (bad): all ${#bad_patches[@]} bad inputs caught"
exit 0
