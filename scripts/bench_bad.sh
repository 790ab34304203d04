#!/usr/bin/env bash
# Top-level bench on deliberate design bugs
#
# Each patch in tests/bench_bad/ puts back one design bug that the top-level
# bench (tb/ptd_tb.sv) must find: a live_ready that falls on a falling
# clk_mem edge while clk_live runs, which the bench allows only at step 1 of
# a forced release off a stopped clk_live (PTD interface specification, Mode
# switch), and release 1.2's input stage and register port, whose faults at
# a stream enable and at the end of a reset the bench's enable_epoch and
# registers runs test. For each tests/bench_bad/bad_*.patch it builds
# the bench with Verilator (--binary --timing, the build that sign-off's
# bench check describes) on a patched copy of the RTL, runs the run that the
# patch names, and requires BENCH FAIL with the patch's expected error. The
# same run on the unpatched RTL, built the same way, must end BENCH PASS, so
# that a failure comes from the bug and not from the build.
#
# usage: scripts/bench_bad.sh [--out DIR]

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

out=build/bench_bad
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    *) echo "usage: scripts/bench_bad.sh [--out DIR]" >&2; exit 2 ;;
  esac
done

out=$(realpath -m "$out")
time_limit=300
build_jobs=${THREADS:-4}

stop() {
  echo "bench_bad: error: $*"
  echo "FAIL bench_bad: the check could not run"
  exit 1
}

for tool in verilator patch python3 timeout make; do
  command -v "$tool" > /dev/null || stop "$tool is not on PATH"
done
[ -f design.json ] || stop "missing design.json"
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"

# The kit's SRAM models, and functional models of the four kit cells that
# the RTL instantiates (tests/bench_bad/cells.sv and the clock gate's model
# of the parser proof)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$root/tests/bench_bad/cells.sv" "$root/tests/parser_proof/slgcp_model.sv")
for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  models+=("$sram/$macro.v")
done
for file in "${models[@]}"; do
  [ -f "$file" ] || stop "missing model $file"
done
patches=(tests/bench_bad/bad_*.patch)
[ -f "${patches[0]}" ] || stop "no tests/bench_bad/bad_*.patch"

# Read the design's and the bench's files from design.json
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]') \
  || stop "design.json has no file list"
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]') \
  || stop "design.json has no bench file list"
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])') \
  || stop "design.json names no bench top"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || stop "design.json names no first clock"
[ "${#rtl[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] || stop "empty file list in design.json"

# Build one copy of the design and bench, and run one bench run in it
# Sets verdict to PASS or FAIL, and log to the run's log.
verdict=""
log=""
build_and_run() {
  local dir=$1 plusargs=$2
  local sources=() file status
  for file in "${rtl[@]}" "${bench[@]}"; do sources+=("$dir/src/$file"); done
  echo "bench_bad: verilator --binary --timing --top-module $top (${#sources[@]} files) in $dir"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --top-module "$top" \
    -j "$build_jobs" --Mdir "$dir/obj" -o sim "${models[@]}" "${sources[@]}" > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; stop "verilator failed, see $dir/build.log"; }
  log=$dir/run.log
  echo "bench_bad: $dir/obj/sim $plusargs +period_ns=$period (time limit $time_limit s)"
  # The bench reads its cases from the project's root
  # shellcheck disable=SC2086
  (cd "$dir/src" && timeout "$time_limit" "$dir/obj/sim" +verilator+seed+1 $plusargs "+period_ns=$period") > "$log" 2>&1
  status=$?
  [ "$status" -ne 124 ] || stop "time-out after $time_limit s, see $log"
  # The last BENCH line decides; Verilator's own report follows it
  if grep '^BENCH ' "$log" | tail -n 1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  elif grep -q 'BENCH FAIL' "$log"; then
    verdict=FAIL
  else
    tail -20 "$log"
    stop "the run printed neither BENCH PASS nor BENCH FAIL (exit status $status), see $log"
  fi
}

# Copy the sources that a run reads into DIR/src
copy_sources() {
  local dir=$1
  rm -rf "$dir"
  mkdir -p "$dir/src"
  cp -r design.json rtl tb tests "$dir/src/" || stop "cannot copy the sources to $dir"
}

start=$SECONDS
missed=0
for bad_patch in "${patches[@]}"; do
  name=$(basename "$bad_patch" .patch)
  expected=$(sed -n 's/^Expected error: //p' "$bad_patch")
  plusargs=$(sed -n 's/^Expected run: //p' "$bad_patch")
  [ -n "$expected" ] || stop "$bad_patch has no 'Expected error:' line"
  [ -n "$plusargs" ] || stop "$bad_patch has no 'Expected run:' line"

  # The same run on the unpatched RTL must pass
  dir=$out/clean_$name
  copy_sources "$dir"
  build_and_run "$dir" "$plusargs"
  echo "bench_bad: unpatched RTL, run $plusargs: BENCH $verdict"
  [ "$verdict" = PASS ] || stop "the run fails on the unpatched RTL, see $log"

  # The run on the patched RTL must fail with the expected error
  dir=$out/$name
  copy_sources "$dir"
  echo "bench_bad: applying $bad_patch to a copy in $dir/src"
  patch -p1 --batch --forward -d "$dir/src" < "$bad_patch" > "$dir/patch.log" 2>&1 \
    || { cat "$dir/patch.log"; stop "$bad_patch did not apply"; }
  build_and_run "$dir" "$plusargs"
  if [ "$verdict" = FAIL ] && grep 'ERROR ' "$log" | grep -qF "$expected"; then
    echo "bench_bad: $name: caught, first error:"
    grep -m 1 'ERROR ' "$log" | sed 's/^/  /'
    echo "bench_bad: $name: first expected error:"
    grep 'ERROR ' "$log" | grep -m 1 -F "$expected" | sed 's/^/  /'
  else
    echo "bench_bad: $name: NOT caught (BENCH $verdict; expected an error with '$expected'), see $log"
    missed=$((missed + 1))
  fi
done

echo "bench_bad: done in $((SECONDS - start)) s"
if [ "$missed" -eq 0 ]; then
  echo "PASS bench_bad: the top-level bench failed every deliberate bug with its expected error"
  exit 0
fi
echo "FAIL bench_bad: $missed deliberate bugs were not caught"
exit 1
