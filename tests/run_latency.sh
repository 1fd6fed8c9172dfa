#!/bin/sh
# Usage: tests/run_latency.sh [+bound=N]
set -e
cd "$(dirname "$0")/.."
folder=${LATENCY_BUILD:-build/latency}
mkdir -p "$folder"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module latency_tb --Mdir "$folder/obj" -o latency -j 4 -CFLAGS -O1 \
  models/fakeram7_256x32.sv models/fakeregfile_128x64.sv models/asap7_cells.v \
  $files tests/latency_tb.sv > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; exit 1; }

"$folder/obj/latency" "$@" | tee "$folder/latency.log"
grep -q "^LATENCY PASS" "$folder/latency.log"
