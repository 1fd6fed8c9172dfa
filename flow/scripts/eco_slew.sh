#!/bin/sh
# Usage: eco_slew.sh BUILD BEFORE.odb
# Slew repair after the ECO's routing rounds. The routed database
# (BUILD/eco_route.odb) is extracted and the nets that the stage routed again
# are held to the slew target at both corners (eco_slew_check.tcl). A driver
# of a net over it takes a larger size, or the loads over it move behind a
# new buffer (eco_slew_fix.tcl), and flow/scripts/eco_route.sh routes the
# nets of the changed cells beside the held wiring of every other net. The
# check runs again on the result, at most three repairs in all. The cells
# added and resized are counted into BUILD/eco.summary for the change limits,
# and BUILD/eco_route.routed lists every net that the stage routed.
set -e
build=$1
before=$2
repairs=3
export BUILD_DIR=$build
openroad="openroad -exit -no_init -threads $THREADS"

sort -u "$build/eco_route.routed" > "$build/eco_slew.routed"
added=0
resized=0
repair=1
while :; do
  SLEW_DB=$build/eco_route.odb SLEW_NETS=$build/eco_slew.routed SLEW_FIXES=$build/eco_slew.$repair.fixes \
    $openroad flow/scripts/eco_slew_check.tcl > "$build/eco_slew_check.$repair.log" 2>&1 \
    || { tail -20 "$build/eco_slew_check.$repair.log"; exit 1; }
  grep "^Net \|^Nets routed again" "$build/eco_slew_check.$repair.log" | sed "s/^/Check $repair: /"
  if [ ! -s "$build/eco_slew.$repair.fixes" ]; then
    break
  fi
  if [ "$repair" -gt "$repairs" ]; then
    echo "ECO SLEW: pins over the slew target after $repairs repairs"
    exit 1
  fi
  ECO=$ECO SLEW_REPAIR=$repair SLEW_IN=$build/eco_route.odb SLEW_OUT=$build/eco_slew.odb \
    SLEW_FIXES=$build/eco_slew.$repair.fixes SLEW_NETS_OUT=$build/eco_slew.$repair.nets \
    SLEW_CELLS_OUT=$build/eco_slew.$repair.cells SLEW_COUNTS=$build/eco_slew.$repair.counts \
    $openroad flow/scripts/eco_slew_fix.tcl > "$build/eco_slew_fix.$repair.log" 2>&1 \
    || { tail -20 "$build/eco_slew_fix.$repair.log"; exit 1; }
  grep "^Resize \|^Split \|^Slew repair" "$build/eco_slew_fix.$repair.log"
  read count_added count_resized < "$build/eco_slew.$repair.counts"
  added=$((added + count_added))
  resized=$((resized + count_resized))

  # The routing rounds of this pass keep their logs apart from the first
  # pass's, under the name of the repair.
  ROUTE_PASS=.slew$repair ROUTE_NETS_FILE=$build/eco_slew.$repair.nets ROUTE_CELLS_FILE=$build/eco_slew.$repair.cells \
    sh flow/scripts/eco_route.sh "$build" "$build/eco_slew.odb" "$build/eco_route.odb" "$before" \
    > "$build/eco_route.slew$repair.log" 2>&1 || { cat "$build/eco_route.slew$repair.log"; exit 1; }
  sed "s/^/Repair $repair: /" "$build/eco_route.slew$repair.log"
  sort -u "$build/eco_slew.routed" "$build/eco_route.routed" > "$build/eco_slew.routed.new"
  mv "$build/eco_slew.routed.new" "$build/eco_slew.routed"
  repair=$((repair + 1))
done
cp "$build/eco_slew.routed" "$build/eco_route.routed"
# The stage's counts take the repairs in, so that the threshold swaps after
# it keep within the change limit with them.
summary=$build/eco.summary
for key in added resized; do
  count=$(sed -n "s/^eco_cells_$key \([0-9][0-9]*\)\$/\1/p" "$summary")
  if [ -z "$count" ]; then
    echo "ECO SLEW: no eco_cells_$key in $summary"
    exit 1
  fi
  eval "repaired=\$$key"
  sed -i "s/^eco_cells_$key .*/eco_cells_$key $((count + repaired))/" "$summary"
  echo "eco_slew_cells_$key $repaired" >> "$summary"
done
echo "Slew repairs: $((repair - 1)), buffers added $added, drivers resized $resized"
