#!/bin/sh
# Usage: tools/scan_shift.sh [NETLIST] [--break CHAIN]
set -e
cd "$(dirname "$0")/.."
netlist=build/pfe/5_place.v
cut=""
while [ $# -gt 0 ]; do
  case "$1" in
    --break) cut="$2"; shift 2 ;;
    *) netlist="$1"; shift ;;
  esac
done
# Beside the netlist, so that the revisions' runs can go side by side.
folder=$(dirname "$netlist")/dft/shift
[ -n "$cut" ] && folder=$(dirname "$netlist")/dft/cut
mkdir -p "$folder"
export TMPDIR=/tmp
if [ ! -f "$netlist" ]; then
  echo "SCAN SHIFT FAIL: no netlist $netlist"
  exit 1
fi

# CELL MODELS
# Built from the typical Liberty of each threshold flavour in use. The clock
# gate and the plain flop come from our own models, because read_liberty
# leaves out the first and our model of the second is the one every other
# simulation uses.
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
read=""
for lib in $libs/asap7sc7p5t_*_LVT_TT_*.lib* $libs/asap7sc7p5t_*_SLVT_TT_*.lib*; do
  case "$lib" in *FAKE*) continue ;; esac
  read="$read read_liberty -ignore_miss_func $lib;"
done
own=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' models/asap7_cells.v | tr '\n' ' ')
yosys -q -p "$read delete $own; write_verilog -noattr $folder/cells.v" > "$folder/cells.log" 2>&1 \
  || { tail -20 "$folder/cells.log"; exit 1; }
models="$folder/cells.v models/asap7_cells.v models/fakeram7_256x32.sv models/fakeregfile_128x64.sv"

# CHAINS
# The expected lengths always come from the netlist as given. With --break,
# the simulated copy has one link cut, so it is judged against the chains as
# they were stitched.
status=0
if [ -n "$cut" ]; then
  simulated=$folder/broken.v
  python3 tools/scan_chains.py "$netlist" --models $models --header "$folder/scan_chains.svh" \
    --stubs "$folder/stubs.v" --break-chain "$cut" --broken-netlist "$simulated" > "$folder/chains.log" || status=1
  cat "$folder/chains.log"
  echo "Trace of the cut copy:"
  python3 tools/scan_chains.py "$simulated" --models $models | grep FAIL || true
else
  simulated=$netlist
  python3 tools/scan_chains.py "$netlist" --models $models --header "$folder/scan_chains.svh" \
    --stubs "$folder/stubs.v" > "$folder/chains.log" || status=1
  cat "$folder/chains.log"
fi

# SHIFT
iverilog -g2012 -o "$folder/scan_shift.vvp" -s scan_shift_tb -I"$folder" \
  $models "$folder/stubs.v" "$simulated" tests/scan_shift_tb.sv > "$folder/build.log" 2>&1 \
  || { tail -20 "$folder/build.log"; echo "SCAN SHIFT FAIL: build"; exit 1; }
vvp -n "$folder/scan_shift.vvp" | tee "$folder/shift.log"
grep -q "^SCAN SHIFT PASS" "$folder/shift.log" || status=1

if [ $status -ne 0 ]; then
  echo "SCAN SHIFT FAIL: $netlist"
  exit 1
fi
echo "SCAN SHIFT PASS: $netlist"
