#!/bin/sh
# Rewrite a stage's input stamp only when the content of its inputs changes
# Usage: stamp.sh STAMP INPUT... where an INPUT of the form NAME=VALUE is a
# setting and any other INPUT is a file whose content counts.
set -e
stamp=$1
shift
for input in "$@"; do
  case $input in
    *=*) ;;
    *)
      if [ ! -f "$input" ]; then
        echo "stamp.sh: missing input $input" >&2
        exit 1
      fi
      ;;
  esac
done
digest=$(
  for input in "$@"; do
    case $input in
      *=*) echo "$input" ;;
      *) echo "$input $(sha256sum < "$input" | cut -d ' ' -f 1)" ;;
    esac
  done | sha256sum | cut -d ' ' -f 1
)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
  echo "inputs of $(dirname "$stamp") changed"
fi
