#!/bin/bash
set -euo pipefail

# OUTPUT LOG INPUT... -- COMMAND...
output=$1
log=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
command=("$@")

# An input is hashed by its content; a stage output by the stamp of the
# stage that made it, so that a rerun that changes nothing stops there.
hash=$(
  {
    printf '%s\n' "${command[*]}"
    for input in "${inputs[@]}"; do
      if [ -f "$input.stamp" ]; then
        cat "$input.stamp"
      elif [ -f "$input" ]; then
        sha256sum < "$input"
      else
        echo "missing input: $input" >&2
        exit 1
      fi
    done
  } | sha256sum | cut -c1-64
)

if [ -f "$output" ] && [ -f "$output.stamp" ] && [ "$(cat "$output.stamp")" = "$hash" ]; then
  echo "$output is up to date"
  exit 0
fi

mkdir -p "$(dirname "$output")" "$(dirname "$log")"
rm -f "$output.stamp"
echo "$output: ${command[*]}"
if ! "${command[@]}" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "stage failed, log in $log"
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "stage left no $output, log in $log"
  exit 1
fi
echo "$hash" > "$output.stamp"
