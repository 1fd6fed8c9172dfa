#!/bin/sh
# Usage: tests/run_xcheck.sh [+inject_x]
set -e
cd "$(dirname "$0")/.."
folder=build/xcheck
mkdir -p "$folder"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Icarus warns that it cannot narrow the sensitivity of some always_comb blocks; that only slows it.
iverilog -g2012 -o "$folder/xcheck.vvp" -s xcheck_tb \
  models/fakeram7_256x32.sv models/fakeregfile_128x64.sv models/asap7_cells.v \
  $files tests/xcheck_tb.sv 2> "$folder/build.log" || { grep -v "sorry: constant selects" "$folder/build.log"; exit 1; }

vvp -n "$folder/xcheck.vvp" "$@" | tee "$folder/xcheck.log"
grep -q "^XCHECK PASS" "$folder/xcheck.log"
