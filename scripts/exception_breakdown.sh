#!/usr/bin/env bash
# Timing exceptions by mode

set -u -o pipefail

# Work from the repository root
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

usage() {
  echo "usage: scripts/exception_breakdown.sh ODB OUT_DIR [--sdc-dir DIR] [--modes \"live replay shift\"]" >&2
  exit 2
}
[ $# -ge 2 ] || usage
odb=$1
out=$2
shift 2
sdc_dir=constraints
modes="live replay shift"
while [ $# -gt 0 ]; do
  case $1 in
    --sdc-dir) sdc_dir=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    *) usage ;;
  esac
done

stop() {
  echo "exception_breakdown: error: $*"
  echo "FAIL exception breakdown: the check could not run"
  exit 1
}

# Check the tools and the inputs
command -v openroad > /dev/null || stop "openroad is not on PATH"
[ -f "$odb" ] || stop "missing database $odb"
for mode in $modes; do
  [ -f "$sdc_dir/ptd_$mode.sdc" ] || stop "missing $sdc_dir/ptd_$mode.sdc"
done
mkdir -p "$out" || stop "cannot make $out"

# Measure every mode, one session each
failed=0
for mode in $modes; do
  echo "exception_breakdown: $mode mode"
  table=$out/exceptions_$mode.txt
  log=$out/exceptions_$mode.log
  rm -f "$table"
  if ! ODB=$odb MODE=$mode SDC=$sdc_dir/ptd_$mode.sdc OUT=$table THREADS=${THREADS:-4} \
    timeout 3600 openroad -no_init -no_splash -exit scripts/exception_breakdown.tcl > "$log" 2>&1; then
    grep 'error' "$log" | tail -20
    echo "exception_breakdown: the $mode session failed, see $log"
    failed=1
  fi

  # Fail on a name that matches nothing, even within a list that matches something
  if grep -E '^\[(WARNING|ERROR) STA-[0-9]+\] .*(not found|no valid objects)' "$log"; then
    echo "exception_breakdown: the $mode constraints name objects that do not exist"
    failed=1
  fi
  [ "$(tail -1 "$table" 2> /dev/null)" = "end" ] || failed=1
done

# Print the tables and the totals
# Summed adds up each exception's endpoints, as the sign-off figure
# excepted_endpoints does, so an endpoint under a bound and its hold cut
# counts twice. Distinct counts each endpoint once in its mode.
report=$out/exception_breakdown.txt
{
  echo "Timing exceptions of $odb"
  echo
  for mode in $modes; do
    grep -v -E '^(totals|end)$|^totals ' "$out/exceptions_$mode.txt" 2> /dev/null || echo "Mode $mode: no table"
    echo
  done
  for mode in $modes; do cat "$out/exceptions_$mode.txt" 2> /dev/null; done | awk '
    $1 == "totals" {
      if (!header++) printf "%-8s %10s %5s %9s %7s %8s %7s\n", "Mode", "Exceptions", "Path", "Constants", "Summed", "Distinct", "Timed"
      printf "%-8s %10d %5d %9d %7d %8d %7d\n", $2, $3, $4, $5, $6, $7, $8
      for (i = 3; i <= 8; i++) total[i] += $i
    }
    END {
      if (header) printf "%-8s %10d %5d %9d %7d %8d %7d\n", "all", total[3], total[4], total[5], total[6], total[7], total[8]
    }'
} | tee "$report"

if [ $failed -ne 0 ]; then
  for mode in $modes; do grep -h '^FAIL' "$out/exceptions_$mode.txt" 2> /dev/null; done
  echo "FAIL exception breakdown"
  exit 1
fi
echo "PASS exception breakdown"
