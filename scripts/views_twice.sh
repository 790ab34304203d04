#!/bin/bash
# Build the hand-off views twice from one final database and compare them
# Usage: scripts/views_twice.sh FINAL_DIR OUT_DIR [CHECKOUT]
# FINAL_DIR holds ptd.odb and ptd.gds (a build's final/ folder). Each build
# runs `make views` of CHECKOUT (default: this checkout) in a build folder
# of its own under OUT_DIR, in a fresh make and fresh OpenROAD sessions:
#   a: THREADS=4 (one thread in each of the four view sessions at a time)
#   b: THREADS=8 (two threads in each), a longer folder name and three more
#      environment variables, which move the sessions' heap
# Every file of the two hand-off folders is then compared byte for byte,
# the manifest included. The script prints one line for each file and ends
# with "views twice: N of N files equal" and exit 0, or names the files that
# differ and exits 1. A build that fails, or a hand-off folder that lacks a
# file of the other, fails the script.
set -u
final_dir=$1
out=$2
checkout=${3:-$(cd "$(dirname "$0")/.." && pwd)}
for file in ptd.odb ptd.gds; do
  if [ ! -s "$final_dir/$file" ]; then
    echo "views twice: no $final_dir/$file"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# One build of the views in a folder of its own
build() {
  local build_dir=$1 threads=$2
  shift 2
  mkdir -p "$build_dir/final"
  for file in ptd.odb ptd.gds; do
    ln "$final_dir/$file" "$build_dir/final/$file" 2>/dev/null || cp "$final_dir/$file" "$build_dir/final/$file"
  done
  local begin=$(date +%s)
  if ! env "$@" make -C "$checkout" --no-print-directory -o "$build_dir/final/ptd.odb" \
      BUILD="$build_dir" THREADS="$threads" views > "$build_dir.log" 2>&1; then
    tail -20 "$build_dir.log"
    echo "views twice: the build in $build_dir failed, see $build_dir.log"
    return 1
  fi
  echo "build $(basename "$build_dir"): THREADS=$threads, $(( $(date +%s) - begin )) s"
}

build "$out/a" 4 || exit 1
build "$out/b_second_session" 8 PTD_VIEWS_A=first PTD_VIEWS_B=second PTD_VIEWS_C=third || exit 1

status=0
total=0
equal=0
names=$( (cd "$out/a/handoff" && ls; cd "$out/b_second_session/handoff" && ls) | sort -u)
for name in $names; do
  total=$((total + 1))
  first=$out/a/handoff/$name
  second=$out/b_second_session/handoff/$name
  if [ ! -f "$first" ] || [ ! -f "$second" ]; then
    echo "MISSING $name"
    status=1
  elif cmp -s "$first" "$second"; then
    echo "EQUAL   $name $(sha256sum < "$first" | cut -c1-16)"
    equal=$((equal + 1))
  else
    echo "DIFFER  $name: $(cmp "$first" "$second" | head -1)"
    diff "$first" "$second" | head -8 | sed 's/^/        /'
    status=1
  fi
done
if [ "$total" -eq 0 ]; then
  echo "views twice: the hand-off folders are empty"
  exit 1
fi
echo "views twice: $equal of $total files equal"
exit $status
