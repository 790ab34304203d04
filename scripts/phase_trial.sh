#!/usr/bin/env bash
# Trial of pad changes on the CCLK phase, without routing
#
# Times live mode at the slow, typical and fast corners on a final database
# with some cells' masters changed in place after the database is read
# (the nets keep their extracted parasitics), and prints, by unit, the
# lowest CCLK phase over its registers and their mean latency. The timing
# session is the clock report's (scripts/clock_report.tcl), copied to the
# output folder with the changes put in after read_db. A trial, not a check.
#
# usage: scripts/phase_trial.sh ODB VIEWS_DIR OUT_DIR [INSTANCE:MASTER ...]

set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
[ $# -ge 3 ] || { echo "usage: scripts/phase_trial.sh ODB VIEWS_DIR OUT_DIR [INSTANCE:MASTER ...]" >&2; exit 2; }
odb=$1; views=$2; out=$3; shift 3
swaps="$*"
mkdir -p "$out" || exit 1
out=$(realpath "$out")
command -v openroad > /dev/null || { echo "phase_trial: openroad is not on PATH"; exit 1; }

# The clock report's session with the changes after read_db
python3 - "$out/trial.tcl" <<'PY' || exit 1
import sys
text = open("scripts/clock_report.tcl").read()
text = text.replace("[file dirname [info script]]/../", "$::env(ROOT)/")
text = text.replace("read_sdc constraints/", "read_sdc $::env(ROOT)/constraints/")
anchor = "set block [ord::get_db_block]\n"
if text.count(anchor) != 1:
    sys.exit("phase_trial: scripts/clock_report.tcl has no single 'set block' line")
text = text.replace(anchor, anchor + """foreach swap $::env(SWAPS) {
  lassign [split $swap :] name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  puts "trial: $name [[$inst getMaster] getName] to $master"
  $inst swapMaster [[ord::get_db] findMaster $master]
}
""")
open(sys.argv[1], "w").write(text)
PY

for corner in slow typical fast; do
  case $corner in slow) rc=rcmax ;; typical) rc=rcnom ;; fast) rc=rcmin ;; esac
  [ -f "$views/ptd_$rc.spef" ] || { echo "phase_trial: missing $views/ptd_$rc.spef"; exit 1; }
  ROOT=$root ODB=$odb MODE=live CORNER=$corner OUT=$out/clock_$corner.txt SPEF=$views/ptd_$rc.spef \
    THREADS=1 SWAPS="$swaps" openroad -no_init -exit "$out/trial.tcl" > "$out/$corner.log" 2>&1 &
done
wait
for corner in slow typical fast; do
  [ "$(tail -1 "$out/clock_$corner.txt" 2> /dev/null)" = end ] || { echo "phase_trial: the $corner session failed, see $out/$corner.log"; exit 1; }
  echo "== $corner corner, changes: ${swaps:-none}"
  awk '$1 == "register" && $2 == "cclk" {
      split($3, part, "."); unit = part[1]
      if (unit ~ /^u_stream/) unit = part[1] "." part[2]
      if (!(unit in low) || $5 < low[unit]) low[unit] = $5
      count[unit]++; sum[unit] += $4
    }
    END { for (unit in low) printf "%-24s %4d registers  phase %.4f ns  mean latency %.3f ns\n", unit, count[unit], low[unit], sum[unit] / count[unit] }' \
    "$out/clock_$corner.txt" | sort -k5 -n | head -"${TOP:-8}"
done
