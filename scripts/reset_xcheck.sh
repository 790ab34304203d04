#!/usr/bin/env bash
# Reset X check

set -u -o pipefail

# Work from the repository root
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

mode=real
case "${1:-}" in
  "") ;;
  --bad) mode=bad ;;
  *)
    echo "usage: scripts/reset_xcheck.sh [--bad]" >&2
    exit 2
    ;;
esac

time_limit=60
bench=tests/reset_xcheck/reset_xcheck_tb.sv
bad_patch=tests/reset_xcheck/bad_reset.patch
build=build/reset_xcheck/$mode

stop() {
  echo "reset_xcheck: error: $*"
  echo "FAIL reset_xcheck ($mode): the check could not run"
  exit 1
}

# Check the tools and the kit
for tool in iverilog vvp python3 timeout patch; do
  command -v "$tool" > /dev/null || stop "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Read the RTL files and macros from design.json
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || stop "cannot read the files of design.json"
mapfile -t macros < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))') \
  || stop "cannot read the macros of design.json"
[ "${#rtl[@]}" -gt 0 ] || stop "design.json lists no RTL files"
[ "${#macros[@]}" -gt 0 ] || stop "design.json lists no macros"

# Use the kit's SRAM and cell models in place
models=()
for macro in "${macros[@]}"; do
  models+=("$sram/$macro.v")
done
models+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
models+=("$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
models+=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
for file in "$bench" "${rtl[@]}" "${models[@]}"; do
  [ -f "$file" ] || stop "missing file $file"
done

rm -rf "$build"
mkdir -p "$build"

# Apply the deliberate bug to a copy of the RTL
if [ "$mode" = bad ]; then
  [ -f "$bad_patch" ] || stop "missing file $bad_patch"
  expected=$(sed -n 's/^Expected error: //p' "$bad_patch" | head -n 1)
  [ -n "$expected" ] || stop "$bad_patch names no expected error"
  cp -r rtl "$build/rtl"
  echo "reset_xcheck: applying $bad_patch to a copy in $build"
  patch -p1 --batch --forward -d "$build" < "$bad_patch" > "$build/patch.log" 2>&1 \
    || { cat "$build/patch.log"; stop "the patch did not apply"; }
  rtl=("${rtl[@]/#/$build/}")
fi

# Compile
# The kit's cell models carry specify blocks, which iverilog skips with a
# warning for each. The cells are used for their function only.
echo "reset_xcheck: compiling $bench, ${#rtl[@]} RTL files, ${#macros[@]} SRAM models and the kit's cells"
echo "reset_xcheck: iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o $build/sim.vvp ..."
iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$build/sim.vvp" "$bench" "${rtl[@]}" "${models[@]}" \
  > "$build/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$build/compile.log" | tail -20; stop "iverilog failed, see $build/compile.log"; }

# Simulate
echo "reset_xcheck: vvp -n $build/sim.vvp (time limit $time_limit s)"
start=$SECONDS
timeout "$time_limit" vvp -n "$build/sim.vvp" | tee "$build/sim.log"
status=${PIPESTATUS[0]}
echo "reset_xcheck: simulation took $((SECONDS - start)) s"
[ "$status" -ne 124 ] || stop "time-out after $time_limit s"
[ "$status" -eq 0 ] || stop "vvp exited with status $status"
verdict=$(grep -E '^(PASS|FAIL) reset_xcheck' "$build/sim.log" | tail -n 1)
[ -n "$verdict" ] || stop "the simulation printed no PASS or FAIL line"

# Judge the run
if [ "$mode" = real ]; then
  case "$verdict" in
    PASS*) exit 0 ;;
    *) exit 1 ;;
  esac
fi
if [[ "$verdict" == FAIL* ]] && grep '^ERROR ' "$build/sim.log" | grep -qF "$expected"; then
  echo "reset_xcheck: the deliberate bug was caught with \"$expected\", as it must be"
  exit 0
fi
echo "FAIL reset_xcheck (bad): the deliberate bug in $bad_patch was not caught with \"$expected\""
exit 1
