#!/usr/bin/env bash
# Liberty model check against the flat block

set -u -o pipefail

# Work from the repository root
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

usage() {
  echo "usage: scripts/check_liberty.sh HANDOFF_DIR ODB OUT_DIR [MODE_CORNER...]" >&2
  echo "  MODE_CORNER is for example live_slow; default: every mode at every corner" >&2
  echo "  LIB_live_slow=FILE (and so on) times another model in that one's place" >&2
  exit 2
}
[ $# -ge 3 ] || usage
handoff=$1
odb=$2
out=$3
shift 3
pairs=${*:-"live_slow live_typical live_fast replay_slow replay_typical replay_fast shift_slow shift_typical shift_fast"}

# Allow 5 ps between the model and the flat block
# The model is written by the same timer from the same database and SPEF,
# so setup and hold agree to its rounding. Clock-to-output tables evaluate
# the output buffer again at each load, which moves an arrival by a few ps.
# A model of another corner or mode is off by 100 ps or more.
tolerance=${TOLERANCE_NS:-0.005}
jobs=${CHECK_JOBS:-2}
threads=${THREADS:-2}

stop() {
  echo "check_liberty: error: $*"
  echo "FAIL check_liberty: the check could not run"
  exit 1
}

# Check one mode at one corner
# The flat session times the final database, the model session a wrapper
# around the Liberty model; the figures are then compared port by port.
check_pair() {
  local pair=$1
  local mode=${pair%_*}
  local corner=${pair#*_}
  local rc
  case $corner in
    slow) rc=rcmax ;;
    typical) rc=rcnom ;;
    fast) rc=rcmin ;;
    *) echo "FAIL $pair: unknown corner $corner"; return 1 ;;
  esac
  local override=LIB_$pair
  local lib=${!override:-$handoff/ptd_$pair.lib}
  local spef=$handoff/ptd_$rc.spef
  local dir=$out/$pair
  rm -rf "$dir"
  mkdir -p "$dir" || { echo "FAIL $pair: cannot make $dir"; return 1; }
  for file in "$lib" "$spef" "$odb" "constraints/ptd_$mode.sdc"; do
    [ -s "$file" ] || { echo "FAIL $pair: missing $file"; return 1; }
  done
  echo "check_liberty: $pair: flat timing of $odb with $spef"
  if ! ROLE=flat MODE=$mode CORNER=$corner OUT_DIR=$dir ODB=$odb SPEF=$spef THREADS=$threads \
    timeout 1800 openroad -no_init -exit scripts/check_liberty.tcl > "$dir/flat.log" 2>&1; then
    tail -20 "$dir/flat.log"
    echo "FAIL $pair: the flat session failed, see $dir/flat.log"
    return 1
  fi
  echo "check_liberty: $pair: model timing of $lib"
  if ! ROLE=model MODE=$mode CORNER=$corner OUT_DIR=$dir LIB=$lib \
    timeout 600 sta -no_init -exit scripts/check_liberty.tcl > "$dir/model.log" 2>&1; then
    tail -20 "$dir/model.log"
    echo "FAIL $pair: the model session failed, see $dir/model.log"
    return 1
  fi
  grep -q "done$" "$dir/flat.log" || { echo "FAIL $pair: the flat session did not finish"; return 1; }
  grep -q "done$" "$dir/model.log" || { echo "FAIL $pair: the model session did not finish"; return 1; }

  # Refuse arcs that the comparison does not cover
  local kinds
  kinds=$(grep -o 'timing_type : [a-z_]*' "$lib" | awk '{ print $3 }' | sort -u | \
    grep -v -x -E 'setup_rising|setup_falling|hold_rising|hold_falling|rising_edge|falling_edge|min_clock_tree_path|max_clock_tree_path')
  if [ -n "$kinds" ]; then
    echo "FAIL $pair: the model has arcs that are not compared: $kinds"
    return 1
  fi

  # Compare setup, hold and the late clock-to-output, item by item
  # The model has one clock-to-output, the late one, for both checks; the
  # spread to the flat block's early arrival is shown, not judged.
  awk -v pair="$pair" -v tolerance="$tolerance" '
    FNR == 1 { file++ }
    NF != 5 { print "FAIL " pair ": unread line in " FILENAME ": " $0; bad++; next }
    { key = $1 " " $2 " " $3 " " $4 }
    file == 1 { flat[key] = $5; kinds[$1]++ }
    file == 2 { model[key] = $5 }
    END {
      for (key in flat) {
        split(key, part, " ")
        kind = part[1]
        if (kind == "early") {
          late = "late " part[2] " " part[3] " " part[4]
          if (late in model) {
            spread = model[late] - flat[key]
            if (!(kind in worst) || spread > worst[kind]) { worst[kind] = spread; where[kind] = key }
          }
          continue
        }
        if (!(key in model)) { print "FAIL " pair ": the model lacks " key; bad++; continue }
        difference = model[key] - flat[key]
        size = difference < 0 ? -difference : difference
        count[kind]++
        if (!(kind in worst) || size > worst[kind]) { worst[kind] = size; where[kind] = key; signed[kind] = difference }
        if (size > tolerance) {
          printf "FAIL %s: %s: model %.4f ns, flat %.4f ns\n", pair, key, model[key], flat[key]
          bad++
        }
      }
      for (key in model) {
        split(key, part, " ")
        if (part[1] != "early" && !(key in flat)) { print "FAIL " pair ": the flat block has no " key; bad++ }
      }
      for (kind in count) {
        printf "INFO %s: %-5s %4d items, largest difference %+.4f ns at %s\n", pair, kind, count[kind], signed[kind], where[kind]
      }
      if ("early" in worst) {
        printf "INFO %s: early clock-to-output, the model reads up to %.4f ns later (%s)\n", pair, worst["early"], where["early"]
      }
      if (!("setup" in count) || !("hold" in count) || !("late" in count)) {
        print "FAIL " pair ": setup, hold or clock-to-output has no item"; bad++
      }
      printf "%s %s: %d differences over %.4f ns\n", bad ? "FAIL" : "PASS", pair, bad, tolerance
      exit bad > 0
    }' "$dir/flat.txt" "$dir/model.txt" | tee "$dir/result.txt"
}

# Check the tools and the inputs
command -v openroad > /dev/null || stop "openroad is not on PATH"
command -v sta > /dev/null || stop "sta is not on PATH"
[ -d "$handoff" ] || stop "missing hand-off folder $handoff"
[ -f "$odb" ] || stop "missing database $odb"
mkdir -p "$out" || stop "cannot make $out"

# Check every pair, a few at a time
start=$(date +%s)
export tolerance threads handoff odb out
printf '%s\n' $pairs | xargs -P "$jobs" -n 1 bash -c "$(declare -f check_pair); check_pair \$0" > "$out/run.log" 2>&1
cat "$out/run.log"
failed=0
for pair in $pairs; do
  result=$out/$pair/result.txt
  verdict=$(tail -1 "$result" 2> /dev/null)
  case $verdict in
    PASS*) ;;
    *) failed=$((failed + 1)); echo "FAIL $pair: no passing result" ;;
  esac
done
{
  echo "# Liberty check: tolerance $tolerance ns, $(date -u +%Y-%m-%dT%H:%M:%SZ), $(( $(date +%s) - start )) s"
  for pair in $pairs; do
    grep -h '^INFO\|^PASS\|^FAIL' "$out/$pair/result.txt" 2> /dev/null
  done
} > "$out/summary.txt"
if [ $failed -gt 0 ]; then
  echo "FAIL check_liberty: $failed of $(echo $pairs | wc -w) models differ from the flat block"
  exit 1
fi
echo "PASS check_liberty: $(echo $pairs | wc -w) models agree with the flat block within $tolerance ns"
