#!/usr/bin/env bash
# Clock tree check

set -u -o pipefail

# Work from the repository root
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

usage() {
  echo "usage: scripts/clock_report.sh ODB OUT_DIR [SPEF | VIEWS_DIR]" >&2
  echo "  a SPEF serves every corner; a views folder gives ptd_rcmax.spef to the slow corner," >&2
  echo "  ptd_rcnom.spef to the typical one and ptd_rcmin.spef to the fast one; without either," >&2
  echo "  parasitics are estimated" >&2
  exit 2
}
[ $# -ge 2 ] || usage
odb=$1
out=$2
spef=${3:-}

# Take the specification's limits, which a test may tighten
insertion_limit=${INSERTION_LIMIT:-3.0}
leg_limit=${LEG_LIMIT:-0.3}
skew_limit=${SKEW_LIMIT:-0.6}
phase_limit=${PHASE_LIMIT:-4.2}

stop() {
  echo "clock_report: error: $*"
  echo "FAIL clock report: the check could not run"
  exit 1
}

# Check the tools and the inputs
command -v openroad > /dev/null || stop "openroad is not on PATH"
[ -f "$odb" ] || stop "missing database $odb"
for mode in live replay shift; do
  [ -f "constraints/ptd_$mode.sdc" ] || stop "missing constraints/ptd_$mode.sdc"
done
spef_slow=$spef
spef_typical=$spef
spef_fast=$spef
if [ -d "$spef" ]; then
  spef_slow=$spef/ptd_rcmax.spef
  spef_typical=$spef/ptd_rcnom.spef
  spef_fast=$spef/ptd_rcmin.spef
fi
for file in $spef_slow $spef_typical $spef_fast; do
  [ -f "$file" ] || stop "missing parasitics $file"
done
mkdir -p "$out" || stop "cannot make $out"

# Time every mode at every corner, one session each
for mode in live replay shift; do
  for corner in slow typical fast; do
    echo "clock_report: timing $mode mode at the $corner corner"
    result=$out/clock_${mode}_$corner.txt
    log=$out/clock_${mode}_$corner.log
    rm -f "$result"
    corner_spef=$spef_slow
    [ "$corner" = typical ] && corner_spef=$spef_typical
    [ "$corner" = fast ] && corner_spef=$spef_fast
    if ! ODB=$odb MODE=$mode CORNER=$corner OUT=$result SPEF=$corner_spef THREADS=${THREADS:-8} \
      timeout 1800 openroad -no_init -exit scripts/clock_report.tcl > "$log" 2>&1; then
      tail -20 "$log"
      stop "the $mode $corner session failed, see $log"
    fi
    [ "$(tail -1 "$result" 2> /dev/null)" = "end" ] || stop "$result is incomplete"
  done
done

# Judge the figures
# Insertion is the latest clock arrival at any sink of CCLK, register or
# SRAM clock pin, from the source port at each corner, with the late
# derate. The mean register arrival, to which the port budgets count, is
# printed beside it. Skew is the spread of every sink of one clock, SRAM
# clock pins included, and the phase the shortest high or low phase at a
# pin.
report=$out/clock_report.txt
awk -v insertion_limit="$insertion_limit" -v leg_limit="$leg_limit" -v skew_limit="$skew_limit" \
  -v phase_limit="$phase_limit" '
  function judge(item, value, limit, worse_if_above) {
    verdict = (worse_if_above ? value <= limit : value >= limit) ? "PASS" : "FAIL"
    if (verdict == "FAIL") failed++
    printf "%s %-44s %8.3f ns  limit %s %.3f\n", verdict, item, value, worse_if_above ? "<=" : ">=", limit
  }
  function widen(id, value, pin) {
    if (!(id in low) || value < low[id]) { low[id] = value; low_pin[id] = pin }
    if (!(id in high) || value > high[id]) { high[id] = value; high_pin[id] = pin }
  }
  function spread(item, id) {
    printf "INFO %-44s %8.3f to %.3f ns  earliest %s  latest %s\n", item, low[id], high[id], low_pin[id], high_pin[id]
  }
  FNR == 1 {
    split(FILENAME, parts, "/")
    name = parts[length(parts)]
    sub(/^clock_/, "", name)
    sub(/\.txt$/, "", name)
    split(name, key, "_")
    mode = key[1]
    corner = key[2]
    runs[mode "," corner] = 1
  }
  $1 == "parasitics" { next }
  $1 == "end" { ended[mode "," corner] = 1; next }
  $1 == "register" || $1 == "macro" || $1 == "switch" {
    if (NF != 5 || $4 !~ /^-?[0-9.]+$/) { printf "FAIL unparsed line in %s: %s\n", FILENAME, $0; failed++; next }
    id = mode "," corner "," $1 "," $2
    count[id]++
    sum[id] += $4
    widen(id, $4, $3)
    if ($5 != "" && (!(id in phase) || $5 < phase[id])) phase[id] = $5
    if ($1 != "switch") {
      widen(mode "," corner ",sink," $2, $4, $3)
      widen(mode "," corner ",every", $4, $3)
      if ($2 == "cclk" || $2 == "clk_mem") widen(mode "," corner ",synchronous", $4, $3)
    }
    next
  }
  { printf "FAIL unparsed line in %s: %s\n", FILENAME, $0; failed++ }
  END {
    split("live replay shift", modes, " ")
    split("slow typical fast", corners, " ")
    for (m = 1; m <= 3; m++) for (c = 1; c <= 3; c++) {
      run = modes[m] "," corners[c]
      if (!(run in ended)) { printf "FAIL %s %s: no figures\n", modes[m], corners[c]; failed++ }
    }
    for (c = 1; c <= 3; c++) {
      corner = corners[c]
      for (m = 1; m <= 2; m++) {
        mode = modes[m]
        id = mode "," corner ",register,cclk"
        sink = mode "," corner ",sink,cclk"
        if (!(id in count)) { printf "FAIL %s %s: no CCLK register\n", mode, corner; failed++; continue }
        mean[mode] = sum[id] / count[id]
        judge(mode " " corner " CCLK insertion at the latest sink", high[sink], insertion_limit, 1)
        printf "INFO %-44s %8.3f ns  over %d registers\n", mode " " corner " CCLK mean register arrival", mean[mode], count[id]
        spread(mode " " corner " CCLK registers", id)
        mid = mode "," corner ",macro,cclk"
        if (mid in count) spread(mode " " corner " CCLK SRAM clock pins", mid)
        else { printf "FAIL %s %s: no CCLK SRAM clock pin\n", mode, corner; failed++ }
        judge(mode " " corner " CCLK skew over every sink", high[sink] - low[sink], skew_limit, 1)
        judge(mode " " corner " CCLK phase at the registers", phase[id], phase_limit, 0)
        if (mid in phase) judge(mode " " corner " CCLK phase at the SRAM clock pins", phase[mid], phase_limit, 0)
        sw = mode "," corner ",switch,cclk"
        if (!(sw in phase)) { printf "FAIL %s %s: no phase at the switch output\n", mode, corner; failed++ }
        else judge(mode " " corner " CCLK phase at the switch output", phase[sw], phase_limit, 0)
        split("clk_live clk_mem hclk", others, " ")
        for (o = 1; o <= 3; o++) {
          oid = mode "," corner ",sink," others[o]
          if (!(oid in high)) continue
          rid = mode "," corner ",register," others[o]
          printf "INFO %-44s %8.3f ns  over %d registers\n", mode " " corner " " others[o] " mean register arrival", sum[rid] / count[rid], count[rid]
          spread(mode " " corner " " others[o] " sinks", oid)
          judge(mode " " corner " " others[o] " skew over every sink", high[oid] - low[oid], skew_limit, 1)
        }
      }
      run = "replay," corner ",synchronous"
      spread("replay " corner " CCLK and clk_mem sinks", run)
      judge("replay " corner " CCLK and clk_mem skew", high[run] - low[run], skew_limit, 1)
      diff = mean["live"] - mean["replay"]
      judge("CCLK leg difference at the " corner " corner", diff < 0 ? -diff : diff, leg_limit, 1)
      sid = "shift," corner ",register,sclk"
      if (!(sid in count)) { printf "FAIL shift %s: no sclk register\n", corner; failed++ }
      else {
        every = "shift," corner ",every"
        printf "INFO %-44s %8.3f ns  over %d registers\n", "shift " corner " sclk mean register arrival", sum[sid] / count[sid], count[sid]
        spread("shift " corner " sinks of every tree", every)
        judge("shift " corner " sclk skew over every sink", high[every] - low[every], skew_limit, 1)
      }
    }
    printf "clock report: %d failed\n", failed
    exit failed > 0
  }
' "$out"/clock_live_slow.txt "$out"/clock_live_typical.txt "$out"/clock_live_fast.txt \
  "$out"/clock_replay_slow.txt "$out"/clock_replay_typical.txt "$out"/clock_replay_fast.txt \
  "$out"/clock_shift_slow.txt "$out"/clock_shift_typical.txt "$out"/clock_shift_fast.txt | tee "$report"
status=$?
if [ $status -ne 0 ]; then
  echo "FAIL clock report"
  exit 1
fi
echo "PASS clock report"
