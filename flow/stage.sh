#!/bin/bash
# inputs are files, hashed by content, or NAME=VALUE settings
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -lt 2 ]; then
  echo "stage.sh: $name has no command" >&2
  exit 2
fi
shift

stamp=$(dirname "$output")/stamps/$name.sha256
mkdir -p "$(dirname "$stamp")"

hash=$(
  for input in "${inputs[@]}"; do
    if [[ $input == *=* && ! -e $input ]]; then
      echo "setting $input"
    elif [ -f "$input" ]; then
      echo "file $(basename "$input") $(sha256sum < "$input")"
    else
      echo "stage.sh: $name: missing input $input" >&2
      exit 1
    fi
  done | sha256sum | cut -d' ' -f1
)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: inputs unchanged, keeping $output"
  exit 0
fi

rm -f "$stamp"
echo "$name: running"
"$@"
if [ ! -f "$output" ]; then
  echo "stage.sh: $name wrote no $output" >&2
  exit 1
fi
echo "$hash" > "$stamp"
