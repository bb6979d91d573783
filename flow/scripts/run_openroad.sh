#!/bin/bash
set -uo pipefail

transcript=$(mktemp)
openroad -exit -no_init -threads "${THREADS:-8}" "$1" 2>&1 | tee "$transcript"
status=${PIPESTATUS[0]}

# A warning while the constraints are read (an object that matches
# nothing, a bad option) fails the stage.
warnings=$(awk '/^CONSTRAINTS BEGIN/ {inside = 1} /^CONSTRAINTS END/ {inside = 0} inside && /WARNING|ERROR|Error/' "$transcript")
rm -f "$transcript"

if [ "$status" -ne 0 ]; then
  exit "$status"
fi
if [ -n "$warnings" ]; then
  echo "Reading the constraints raised:"
  echo "$warnings"
  exit 1
fi
