#!/usr/bin/env bash
# Usage: tb/run_filters12.sh [TEST ...]
set -euo pipefail

cd "$(dirname "$0")/.."
copy=build/bench-f12
rm -rf "$copy/rtl"
mkdir -p "$copy/rtl"
cp rtl/*.sv "$copy/rtl/"
sed -i -E 's/(localparam int NUM_FILTERS = )[0-9]+;/\112;/' "$copy/rtl/lta_pkg.sv"
grep -q "localparam int NUM_FILTERS = 12;" "$copy/rtl/lta_pkg.sv" || {
  echo "NUM_FILTERS not found in lta_pkg.sv"
  exit 1
}
exec tb/run_bench.sh -r "$copy/rtl" -o "$copy/out" "$@"
