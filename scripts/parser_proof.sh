#!/usr/bin/env bash
# Prove mutant survivor 31 of the mutants check equivalent to the packet parser
#
# usage: scripts/parser_proof.sh [--bad] [--out DIR]
# Without --bad, proves both readings of the survivor (the stuck bit on the
# load of exception alone, and on the compare shared with count_low) by
# k-induction, and passes only if both proofs pass. With --bad, runs the
# same proof on a planted mutation that a port shows, and passes only if
# the proof fails there with a counterexample.

set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

bad=0
out=build/parser_proof
while [ $# -gt 0 ]; do
  case "$1" in
    --bad) bad=1; shift ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: scripts/parser_proof.sh [--bad] [--out DIR]" >&2; exit 2 ;;
  esac
done

stop() {
  echo "parser_proof: error: $*"
  echo "FAIL parser_proof: the check could not run"
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2 python3 timeout; do
  command -v "$tool" > /dev/null || stop "$tool is not on PATH"
done
for file in rtl/packet_parser.sv rtl/clock_gate.sv tests/parser_proof/make_miter.py \
  tests/parser_proof/miter.sv tests/parser_proof/slgcp_model.sv tests/parser_proof/proof.sby; do
  [ -f "$file" ] || stop "missing file $file"
done

if [ "$bad" -eq 1 ]; then
  variants=(bad)
  expect=FAIL
else
  variants=(exception shared)
  expect=PASS
fi

failed=0
for variant in "${variants[@]}"; do
  dir=$out/$variant
  rm -rf "$dir"
  mkdir -p "$dir" || stop "cannot make $dir"
  python3 tests/parser_proof/make_miter.py --out "$dir" --variant "$variant" || stop "the miter of $variant was not written"
  cp tests/parser_proof/miter.sv tests/parser_proof/slgcp_model.sv tests/parser_proof/proof.sby rtl/clock_gate.sv "$dir/" \
    || stop "cannot copy the proof files"
  (cd "$dir" && timeout 1200 sby -f proof.sby > sby.log 2>&1)
  status=$?
  # sby writes the verdict in its status file: PASS, FAIL, UNKNOWN or ERROR
  verdict=$(cat "$dir/proof/status" 2>/dev/null | awk '{print $1}')
  [ -n "$verdict" ] || verdict="none (sby exit $status)"
  echo "parser_proof: $variant: sby verdict $verdict, expected $expect ($dir/sby.log)"
  if [ "$verdict" != "$expect" ]; then
    failed=1
    tail -15 "$dir/sby.log"
  fi
  # A failed proof must come with a counterexample trace
  if [ "$expect" = FAIL ] && [ "$verdict" = FAIL ] && ! ls "$dir"/proof/engine_0/*.vcd > /dev/null 2>&1; then
    echo "parser_proof: $variant failed without a counterexample trace"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL parser_proof ($([ "$bad" -eq 1 ] && echo bad || echo survivor 31))"
  exit 1
fi
echo "PASS parser_proof ($([ "$bad" -eq 1 ] && echo 'the planted visible mutation fails the proof' || echo 'survivor 31 is equivalent in both readings'))"
