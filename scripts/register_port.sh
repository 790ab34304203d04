#!/usr/bin/env bash
# Register port reset order test
#
# Runs tests/register_port/register_port_tb.sv on a copy of the register
# port with the reset arrival and clock-to-output delays that the bench
# sets. With --bad it runs each tests/register_port/bad_*.patch, which the
# bench must fail with the error that the patch names.

set -u -o pipefail

# Work from the repository root
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

mode=real
case "${1:-}" in
  "") ;;
  --bad) mode=bad ;;
  *)
    echo "usage: scripts/register_port.sh [--bad]" >&2
    exit 2
    ;;
esac

time_limit=60
bench=tests/register_port/register_port_tb.sv
rtl=(rtl/register_port.sv rtl/reset_sync.sv rtl/sync_bit.sv)
build=build/register_port/$mode

stop() {
  echo "register_port: error: $*"
  echo "FAIL register_port ($mode): the check could not run"
  exit 1
}

for tool in iverilog vvp timeout patch; do
  command -v "$tool" > /dev/null || stop "$tool is not on PATH"
done
for file in "$bench" "${rtl[@]}"; do
  [ -f "$file" ] || stop "missing file $file"
done

# Add the modelled delays to a copy of the RTL
# reset_sync: clock to output (ff_delay) on its four assignments.
# register_port: rst_core_n reaches u_rst_config after config_arrival, and
# the AND ahead of u_rst_port gives port_reset_n after port_arrival.
add_delays() {
  local dir=$1
  local count
  sed -i -E 's/^( +)(first|second) <= /\1\2 <= #(register_port_tb.ff_delay) /' "$dir/reset_sync.sv"
  count=$(grep -c 'register_port_tb\.ff_delay' "$dir/reset_sync.sv")
  [ "$count" -eq 4 ] || stop "$count of the 4 registers of reset_sync.sv took a delay"
  count=$(grep -c '^    \.rst_in_n (rst_core_n),$' "$dir/register_port.sv")
  [ "$count" -eq 1 ] || stop "$count reset_sync inputs of register_port.sv read rst_core_n, 1 expected (u_rst_config)"
  sed -i -E 's/^    \.rst_in_n \(rst_core_n\),$/    .rst_in_n (rst_core_config_n),/' "$dir/register_port.sv"
  count=$(grep -c '^  assign port_reset_n = rst_core_n & rst_host_n;$' "$dir/register_port.sv")
  [ "$count" -eq 1 ] || stop "$count assignments of port_reset_n in register_port.sv, 1 expected"
  sed -i -E 's/^  assign port_reset_n = rst_core_n & rst_host_n;$/  always @(rst_core_n or rst_host_n) port_reset_n <= #(register_port_tb.port_arrival) rst_core_n \& rst_host_n;/' \
    "$dir/register_port.sv"
  count=$(grep -c '^  logic port_reset_n;$' "$dir/register_port.sv")
  [ "$count" -eq 1 ] || stop "$count declarations of port_reset_n in register_port.sv, 1 expected"
  sed -i -E 's/^  logic port_reset_n;$/  logic port_reset_n;\n  logic rst_core_config_n;\n  always @(rst_core_n) rst_core_config_n <= #(register_port_tb.config_arrival) rst_core_n;/' \
    "$dir/register_port.sv"
  echo "register_port: reset delays added to the copy in $dir"
}

# Compile and run one copy; sets verdict
verdict=""
run_bench() {
  local dir=$1
  local sources=("$dir/rtl/register_port.sv" "$dir/rtl/reset_sync.sv" "$dir/rtl/sync_bit.sv")
  echo "register_port: iverilog -g2012 -s register_port_tb -o $dir/sim.vvp $bench ${sources[*]}"
  iverilog -g2012 -s register_port_tb -o "$dir/sim.vvp" "$bench" "${sources[@]}" > "$dir/compile.log" 2>&1 \
    || { tail -20 "$dir/compile.log"; stop "iverilog failed, see $dir/compile.log"; }
  echo "register_port: vvp -n $dir/sim.vvp (time limit $time_limit s)"
  timeout "$time_limit" vvp -n "$dir/sim.vvp" > "$dir/sim.log" 2>&1
  local status=$?
  [ "$status" -ne 124 ] || stop "time-out after $time_limit s"
  [ "$status" -eq 0 ] || { tail -20 "$dir/sim.log"; stop "vvp exited with status $status"; }
  grep -m 5 '^ERROR ' "$dir/sim.log"
  grep '^register_port: ' "$dir/sim.log"
  verdict=$(grep -E '^(PASS|FAIL) register_port' "$dir/sim.log" | tail -n 1)
  [ -n "$verdict" ] || stop "the simulation printed no PASS or FAIL line"
  echo "$verdict"
}

# Copy the RTL that the bench reads, apply a patch if given, add the delays
prepare() {
  local dir=$1 patch_file=${2:-}
  mkdir -p "$dir/rtl"
  cp "${rtl[@]}" "$dir/rtl/"
  if [ -n "$patch_file" ]; then
    echo "register_port: applying $patch_file to a copy in $dir"
    patch -p1 --batch --forward -d "$dir" < "$patch_file" > "$dir/patch.log" 2>&1 \
      || { cat "$dir/patch.log"; stop "$patch_file did not apply"; }
  fi
  add_delays "$dir/rtl"
}

rm -rf "$build"
mkdir -p "$build"

if [ "$mode" = real ]; then
  prepare "$build"
  run_bench "$build"
  case "$verdict" in
    PASS*) exit 0 ;;
    *) exit 1 ;;
  esac
fi

# Run each bad input, which must fail with the error its patch names
patches=(tests/register_port/bad_*.patch)
[ -f "${patches[0]}" ] || stop "no tests/register_port/bad_*.patch"
missed=0
for bad_patch in "${patches[@]}"; do
  name=$(basename "$bad_patch" .patch)
  expected=$(sed -n 's/^Expected error: //p' "$bad_patch" | head -n 1)
  [ -n "$expected" ] || stop "$bad_patch names no expected error"
  dir=$build/$name
  prepare "$dir" "$bad_patch"
  run_bench "$dir"
  if [[ "$verdict" == FAIL* ]] && grep '^ERROR ' "$dir/sim.log" | grep -qF "$expected"; then
    echo "register_port: $name fails with \"$expected\", as it must"
  else
    echo "register_port: $name was not caught with \"$expected\""
    missed=$((missed + 1))
  fi
done

if [ "$missed" -ne 0 ]; then
  echo "FAIL register_port (bad): $missed of ${#patches[@]} bad inputs not caught"
  exit 1
fi
echo "PASS register_port (bad): all ${#patches[@]} bad inputs caught"
exit 0
