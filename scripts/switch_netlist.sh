#!/usr/bin/env bash
# Clock switch test on the RTL and the final netlist

set -u -o pipefail

# Work from the repository root
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

usage() {
  echo "usage: scripts/switch_netlist.sh rtl|rtl-bad|netlist|bad [--build DIR] [--out DIR] [--corners 'slow fast'] [--cases LIST]" >&2
  echo "  rtl      the test on the RTL, zero delay" >&2
  echo "  rtl-bad  the RTL test on each deliberate bug of tests/clock_switch, which it must fail" >&2
  echo "  netlist  the test on DIR/final/ptd.v with SDF delays of DIR/final/ptd.odb and DIR/views/ptd*.spef" >&2
  echo "  bad      the netlist test on each planted fault, which it must fail" >&2
  exit 2
}

[ $# -ge 1 ] || usage
mode=$1
shift
case "$mode" in
  rtl|rtl-bad|netlist|bad) ;;
  *) usage ;;
esac
build=build/ptd
out=""
corners="slow fast"
cases=replay_to_live,live_to_replay,stopped_high,stopped_low,restart,back_and_forth,core_reset,other_resets
while [ $# -gt 0 ]; do
  case "$1" in
    --build) build=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$out" ] || out=$build/switch_netlist
[ "$mode" = bad ] && corners=slow
for corner in $corners; do
  case "$corner" in
    slow|typical|fast) ;;
    *) echo "switch_netlist: unknown corner $corner (slow, typical or fast)" >&2; exit 2 ;;
  esac
done

compile_limit=900
run_limit=2400
faults=(force_on_step_one memory_gate_early)
bench=(tests/switch_netlist/switch_tb.sv tests/switch_netlist/phase_monitor.sv)
start=$SECONDS

stop() {
  echo "switch_netlist: error: $*"
  echo "FAIL switch_netlist ($mode): the check could not run"
  exit 1
}

# Check the tools, the kit and the inputs
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || stop "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') \
  || stop "cannot read the macros of design.json"
models=()
for macro in $macros; do
  models+=("$srams/$macro.v")
done
models+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${bench[@]}" "${models[@]}" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [ -f "$file" ] || stop "missing file $file"
done
if [ "${mode#rtl}" = "$mode" ]; then
  command -v openroad > /dev/null || stop "openroad is not on PATH"
  for file in "$build/final/ptd.odb" "$build/final/ptd.v" "$build/final/ptd.def" "$build/views/ptd.spef" \
    flow/sdf.tcl flow/setup.tcl flow/typical.tcl constraints/ptd_live.sdc; do
    [ -f "$file" ] || stop "missing file $file"
  done
fi
mkdir -p "$out" || stop "cannot make $out"

# Make the traffic and the records that the reference model expects
python3 tests/switch_netlist/make_traffic.py --out "$out/traffic" || stop "make_traffic.py failed"

# Judge one run of the bench
# Every line is either the bench's own or an annotator message. SDF errors
# fail the run; warnings are counted by kind.
judge() {
  local log=$1 label=$2
  local err=${log%.log}.err
  local unknown verdict
  unknown=$(cat "$log" "$err" \
    | grep -v -E '^(switch: |ERROR |PASS switch|FAIL switch|SDF WARNING: |\S+:[0-9]+: \$finish called)' \
    | grep -v -E '^(sorry: multi-bit module path delays are currently not fully supported\.|     : using the LSB delay for all bits\.)$' \
    | head -5)
  [ -z "$unknown" ] || stop "$label: unexpected lines from the run, see $log and $err: $unknown"
  if cat "$log" "$err" | grep -q '^SDF ERROR'; then
    cat "$log" "$err" | grep '^SDF ERROR' | head -5
    stop "$label: the annotator could not read the SDF, see $log and $err"
  fi

  # The SRAM models give one path to a whole output bus, and the SDF joins
  # the bits of each bus into one delay, so this notice changes nothing.
  if grep -q '^sorry: multi-bit module path delays' "$err"; then
    echo "switch_netlist: $label: $(grep -c '^sorry: multi-bit module path delays' "$err") notices that a bus path" \
      "takes the delay of bit 0 (the SRAM outputs, whose bits share one delay in the SDF)"
  fi
  if cat "$log" "$err" | grep -q '^SDF WARNING'; then
    echo "switch_netlist: $label: annotator warnings:"
    cat "$log" "$err" | sed -n 's/^SDF WARNING: [^:]*:[0-9]*: //p' | sort | uniq -c | sed 's/^/  /'
  fi
  verdict=$(grep -E '^(PASS|FAIL) switch: ' "$log" | tail -1)
  [ -n "$verdict" ] || stop "$label: the bench printed no verdict, see $log"
  echo "switch_netlist: $label: $verdict"
  [[ "$verdict" == PASS* ]]
}

# Run the bench with its progress shown
run_bench() {
  local program=$1 log=$2 label=$3
  shift 3
  local status
  echo "switch_netlist: $label: vvp -n $program $* (time limit $run_limit s)"
  timeout "$run_limit" vvp -n "$program" "$@" > "$log" 2> "${log%.log}.err"
  status=$?
  [ "$status" -ne 124 ] || stop "$label: time-out after $run_limit s, see $log"
  [ "$status" -eq 0 ] || stop "$label: vvp exited with status $status, see $log"
  grep -E '^(switch: |ERROR |PASS switch|FAIL switch)' "$log" | sed "s/^/  [$label] /"
}

# Compile the bench with an RTL
compile_rtl() {
  local dir=$1
  shift
  echo "switch_netlist: iverilog -g2012 -DFUNCTIONAL -s switch_tb -o $dir/rtl.vvp (bench, RTL, kit cells and SRAM models)"
  timeout "$compile_limit" iverilog -g2012 -DFUNCTIONAL -s switch_tb -o "$dir/rtl.vvp" "${bench[@]}" "$@" \
    "${models[@]}" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$dir/rtl_compile.log" 2>&1 \
    || { grep -i error "$dir/rtl_compile.log" | head; stop "iverilog failed, see $dir/rtl_compile.log"; }
}

# Run the test on the RTL
if [ "$mode" = rtl ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  compile_rtl "$out" "${rtl[@]}"
  run_bench "$out/rtl.vvp" "$out/rtl.log" rtl "+cases=$cases" "+traffic=$out/traffic"
  if judge "$out/rtl.log" rtl; then
    echo "PASS switch_netlist rtl: $((SECONDS - start)) s"
    exit 0
  fi
  echo "FAIL switch_netlist rtl: $((SECONDS - start)) s"
  exit 1
fi

# Run the RTL test on each deliberate bug of the clock switch unit bench
# Each patch names the error that the unit bench expects; this test must
# fail on the patched RTL too, with any error. A patch whose bug none of
# the cases can reach says so in a "Switch cases:" line, and is skipped
# with that reason.
if [ "$mode" = rtl-bad ]; then
  command -v patch > /dev/null || stop "patch is not on PATH"
  patches=(tests/clock_switch/bad_*.patch)
  [ -f "${patches[0]}" ] || stop "no tests/clock_switch/bad_*.patch"
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  missed=0
  skipped=0
  for bad_patch in "${patches[@]}"; do
    name=$(basename "$bad_patch" .patch)
    reason=$(sed -n 's/^Switch cases: //p' "$bad_patch" | head -n 1)
    if [ -n "$reason" ]; then
      echo "switch_netlist: $name skipped: $reason"
      skipped=$((skipped + 1))
      continue
    fi
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"
    echo "switch_netlist: applying $bad_patch to a copy in $dir"
    patch -p1 --batch --forward -d "$dir" < "$bad_patch" > "$dir/patch.log" 2>&1 \
      || { cat "$dir/patch.log"; stop "$bad_patch did not apply"; }
    compile_rtl "$dir" "${rtl[@]/#/$dir/}"
    run_bench "$dir/rtl.vvp" "$dir/rtl.log" "$name" "+cases=$cases" "+traffic=$out/traffic"
    if judge "$dir/rtl.log" "$name"; then
      echo "switch_netlist: $name was not caught"
      missed=$((missed + 1))
    else
      echo "switch_netlist: $name caught, as it must be"
    fi
  done
  echo "switch_netlist: ${#patches[@]} deliberate bugs, $skipped skipped, $missed not caught, $((SECONDS - start)) s"
  if [ "$skipped" -eq "${#patches[@]}" ]; then
    stop "every deliberate bug was skipped"
  fi
  if [ "$missed" -eq 0 ]; then
    echo "PASS switch_netlist (rtl-bad): the test failed every deliberate bug"
    exit 0
  fi
  echo "FAIL switch_netlist (rtl-bad): $missed deliberate bugs were not caught"
  exit 1
fi

# Write the delays of each corner, one OpenROAD session each
# The slow corner reads the maximum RC parasitics, the typical one the
# nominal and the fast one the minimum, where the views have them, and the
# nominal ones otherwise. A delay file is written again when the database,
# the parasitics or the scripts are newer.
for corner in $corners; do
  sdf=$out/ptd_$corner.sdf
  spef=$build/views/ptd.spef
  rc=rcmax
  [ "$corner" = typical ] && rc=rcnom
  [ "$corner" = fast ] && rc=rcmin
  [ -f "$build/views/ptd_$rc.spef" ] && spef=$build/views/ptd_$rc.spef
  echo "switch_netlist: $corner corner parasitics: $spef"
  fresh=1
  for input in "$build/final/ptd.odb" "$spef" flow/sdf.tcl flow/setup.tcl flow/typical.tcl constraints/ptd_live.sdc; do
    [ -s "$sdf" ] && [ "$sdf" -nt "$input" ] || fresh=0
  done
  if [ "$fresh" -eq 1 ]; then
    echo "switch_netlist: $sdf is up to date"
    continue
  fi
  echo "switch_netlist: writing $sdf (openroad flow/sdf.tcl)"
  rm -f "$sdf"
  if ! CORNER=$corner OUT_DIR=$out FINAL_DB=$build/final/ptd.odb SPEF=$spef \
    timeout 1800 openroad -no_init -exit flow/sdf.tcl > "$out/sdf_$corner.log" 2>&1 || [ ! -s "$sdf" ]; then
    tail -20 "$out/sdf_$corner.log"
    rm -f "$sdf"
    stop "the $corner delay session failed, see $out/sdf_$corner.log"
  fi
done

# Copy the kit's cell models with a 1 ps time precision
# The models round every delay to 10 ps, which is coarse against the 37 ps
# that a live CCLK phase has above 4.2 ns.
sed 's#^`timescale 1ns/10ps#`timescale 1ns/1ps#' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
grep -q '^`timescale 1ns/10ps' "$out/sg13g2_stdcell.v" && stop "a cell model kept its 10 ps precision"

# Prepare and compile a netlist
# Writes DIR/sim.vvp, the SDF of each corner and the pin plusargs.
compile_netlist() {
  local netlist=$1 dir=$2 label=$3
  local corner pick
  mkdir -p "$dir"
  rm -f "$dir/prepare.log"
  for corner in $corners; do
    pick=max
    [ "$corner" = fast ] && pick=min
    python3 tests/switch_netlist/prepare_netlist.py --netlist "$netlist" --sdf "$out/ptd_$corner.sdf" --pick "$pick" \
      --out-netlist "$dir/ptd_plain.v" --out-sdf "$dir/ptd_$corner.sdf" | tee -a "$dir/prepare.log" \
      | sed "s/^/  [$label $corner] /" || stop "$label: prepare_netlist.py failed"
  done
  python3 tests/switch_netlist/pick_pins.py --def "$build/final/ptd.def" > "$dir/pins.txt" \
    || stop "$label: pick_pins.py failed"
  {
    echo "+define+SWITCH_OUT=dut.u_clock_switch_u_cclk_or_u_cell.X"
    echo "+define+SWITCH_LIVE=dut.u_clock_switch_u_cclk_or_u_cell.A"
    echo "+define+SWITCH_MEMORY=dut.u_clock_switch_u_cclk_or_u_cell.B"
    grep '^+define+' "$dir/pins.txt"
  } > "$dir/defines.f"
  echo "switch_netlist: $label: iverilog -g2012 -gspecify -ginterconnect -s switch_tb (bench, $netlist, kit cells and SRAM models)"
  timeout "$compile_limit" iverilog -g2012 -gspecify -ginterconnect -s switch_tb -o "$dir/sim.vvp" -c "$dir/defines.f" \
    "${bench[@]}" "$dir/ptd_plain.v" "${models[@]}" "$out/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    > "$dir/compile.log" 2>&1 \
    || { grep -i error "$dir/compile.log" | head; stop "$label: iverilog failed, see $dir/compile.log"; }
}

# Start the run of one corner in the background
# Annotating the SDF takes Icarus about ten minutes, so the runs go in
# parallel, two at a time.
pids=()
start_run() {
  local dir=$1 label=$2 corner=$3
  local pins
  mapfile -t pins < <(grep -v '^+define+' "$dir/pins.txt")
  if [ "${#pids[@]}" -ge 2 ]; then
    wait "${pids[0]}" || exit 1
    pids=("${pids[@]:1}")
  fi
  run_bench "$dir/sim.vvp" "$dir/run_$corner.log" "$label $corner" "+cases=$cases" "+traffic=$out/traffic" \
    "+sdf=$dir/ptd_$corner.sdf" +ready_window_ns=5.0 "${pins[@]}" -sdf-warn &
  pids+=($!)
}

wait_runs() {
  local pid
  for pid in "${pids[@]}"; do
    wait "$pid" || exit 1
  done
  pids=()
}

# Report what the simulation does not check
# Icarus evaluates no timing check: it warns once for each $setuphold,
# $recrem and $width of the models and ignores every TIMINGCHECK entry of the
# SDF, so the bench measures the phases at the named pins instead.
unchecked() {
  local dir=$1
  echo "switch_netlist: not checked by this simulation:"
  sed -n 's/^.*prepare_netlist: timing checks in the SDF that Icarus ignores: /  SDF timing checks ignored: /p; s/^.*prepare_netlist: cell types with no delay in the SDF: /  cell types without delays: /p' \
    "$dir/prepare.log" | sort -u
  echo "  timing checks in the models that iverilog does not evaluate:"
  grep 'Timing checks are not supported' "$dir/compile.log" | sed 's/:[0-9]*: .*//' | sort | uniq -c \
    | sed 's#/[^ ]*/##; s/^/  /'
  echo "  wire delays of data nets (left out), COND paths (plain IOPATH delay taken), SRAM timing other"
  echo "  than clock to output"
}

# Run the test on the final netlist
if [ "$mode" = netlist ]; then
  compile_netlist "$build/final/ptd.v" "$out/netlist" netlist
  for corner in $corners; do
    start_run "$out/netlist" netlist "$corner"
  done
  wait_runs
  failed=0
  for corner in $corners; do
    judge "$out/netlist/run_$corner.log" "netlist $corner" || failed=$((failed + 1))
  done
  unchecked "$out/netlist"
  if [ "$failed" -eq 0 ]; then
    echo "PASS switch_netlist: corners $corners, $((SECONDS - start)) s"
    exit 0
  fi
  echo "FAIL switch_netlist: $failed corners failed, $((SECONDS - start)) s"
  exit 1
fi

# Run the test on each planted fault, which it must fail
# Each fault names the error that must be among the failures.
declare -A expected=(
  [force_on_step_one]="high phase of"
  [memory_gate_early]="legs are high together"
)
for fault in "${faults[@]}"; do
  dir=$out/bad_$fault
  mkdir -p "$dir"
  python3 tests/switch_netlist/plant_fault.py --fault "$fault" --netlist "$build/final/ptd.v" --out "$dir/ptd_bad.v" \
    | sed "s/^/  [$fault] /" || stop "plant_fault.py failed for $fault"
  compile_netlist "$dir/ptd_bad.v" "$dir" "$fault"
done
for fault in "${faults[@]}"; do
  start_run "$out/bad_$fault" "$fault" slow
done
wait_runs
missed=0
for fault in "${faults[@]}"; do
  log=$out/bad_$fault/run_slow.log
  if judge "$log" "$fault slow"; then
    echo "switch_netlist: $fault was not caught"
    missed=$((missed + 1))
  elif grep '^ERROR ' "$log" | grep -qF "${expected[$fault]}"; then
    echo "switch_netlist: $fault caught with \"${expected[$fault]}\", as it must be; its errors:"
    sed -n 's/^ERROR [0-9.]* ns: //p' "$log" | sed 's/[0-9][0-9.]* ns/N ns/g' | sort | uniq -c | sort -rn | head -8 \
      | sed 's/^/  /'
  else
    echo "switch_netlist: $fault failed, but not with \"${expected[$fault]}\""
    missed=$((missed + 1))
  fi
done
echo "switch_netlist: ${#faults[@]} planted faults, $missed not caught as expected, $((SECONDS - start)) s"
if [ "$missed" -eq 0 ]; then
  echo "PASS switch_netlist (bad): the test failed every planted fault"
  exit 0
fi
echo "FAIL switch_netlist (bad): $missed planted faults were not caught as expected"
exit 1
