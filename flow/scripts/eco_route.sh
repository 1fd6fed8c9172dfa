#!/bin/sh
# Usage: eco_route.sh BUILD INPUT.odb OUTPUT.odb BEFORE.odb
# Routes the nets listed in BUILD/eco_route.nets (or ROUTE_NETS_FILE), with
# the changed cells of BUILD/eco_route.cells (or ROUTE_CELLS_FILE), beside the
# held wiring of
# every other net, one round a process, until neither the router nor the
# check with every net regular leaves a marker. Each round routes the nets of
# the round before, and the nets that its markers named may move in the
# next. A net that the check names after it was free to move is routed from
# nothing in the next round.
set -e
build=$1
input=$2
output=$3
before=$4
rounds=$(sed -n 's/^set eco_route_rounds \([0-9][0-9]*\)$/\1/p' flow/settings.tcl)
if [ -z "$rounds" ]; then
  echo "ECO ROUTE: no eco_route_rounds in flow/settings.tcl"
  exit 1
fi
export BUILD_DIR=$build
list=$build/eco_route.list
nets_file=${ROUTE_NETS_FILE:-$build/eco_route.nets}
cells_file=${ROUTE_CELLS_FILE:-$build/eco_route.cells}
# Logs of a later pass (the slew repairs) carry its name.
pass=${ROUTE_PASS:-}
openroad="openroad -exit -no_init -threads $THREADS"

# The router's checker reports markers on the routed revision before that
# sign-off's deck passes. The check after routing counts only markers beyond
# these. It runs in a process of its own, since beside the edits it took the
# session past the machine's memory.
# A later pass of the same stage reads the report of the first.
if [ -z "$pass" ] || [ ! -f "$build/eco_base.check.rpt" ]; then
  CHECK_DB=$before CHECK_REPORT=$build/eco_base.check.rpt \
    $openroad flow/scripts/drc_check.tcl > "$build/eco_base_check.log" 2>&1 \
    || { tail -20 "$build/eco_base_check.log"; exit 1; }
fi

cp "$nets_file" "$list"
: > "$list.movable"
: > "$list.pins"
current=$input
round=1
while :; do
  if ! ROUTE_IN=$current ROUTE_OUT=$output ROUTE_NETS=$list ROUTE_CELLS=$cells_file \
    ROUTE_PINS=$list.pins ROUTE_DRC=$build/eco_route.drc.rpt ROUTE_BASE_CHECK=$build/eco_base.check.rpt \
    $openroad flow/scripts/eco_route.tcl > "$build/eco_route$pass.$round.log" 2>&1; then
    # A pin with no access point (DRT-1231) stops the router, on nets that no
    # edit touched as well. The round runs again from the same database with
    # that pin's net routed from nothing.
    pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$build/eco_route$pass.$round.log")
    if [ -z "$pins" ] || [ "$round" -eq "$rounds" ]; then
      tail -20 "$build/eco_route$pass.$round.log"
      exit 1
    fi
    echo "$pins" >> "$list.pins"
    echo "Round $round: no access point on $(echo "$pins" | tr '\n' ' ')"
    round=$((round + 1))
    continue
  fi
  : > "$list.pins"
  current=$output
  markers=$(cat "$list.markers")
  if [ "$markers" -gt 0 ]; then
    cp "$build/eco_route.drc.rpt" "$build/eco_route$pass.$round.drc.rpt"
  fi
  echo "Round $round: $(wc -l < "$list") nets listed, $markers router markers"

  if [ "$markers" -eq 0 ]; then
    ROUTE_OUT=$output ROUTE_NETS=$list ROUTE_CHECK=$build/eco_route.check.rpt ROUTE_BASE_CHECK=$build/eco_base.check.rpt \
      ROUTE_ANTENNA=$build/eco_route.antenna.rpt \
      $openroad flow/scripts/eco_check.tcl > "$build/eco_check$pass.$round.log" 2>&1 \
      || { tail -20 "$build/eco_check$pass.$round.log"; exit 1; }
    read found antennas < "$list.checked"
    echo "Check after round $round: $found markers, $antennas nets over the antenna rules"
    if [ "$found" -eq 0 ] && [ "$antennas" -eq 0 ]; then
      sort -u "$list.next" "$list.movable.next" > "$build/eco_route.routed"
      exit 0
    fi
    if [ "$found" -eq 0 ]; then
      echo "ECO ROUTE: $antennas nets break the antenna rules"
      exit 1
    fi
    cat "$list.check" >> "$list.movable.next"
    cat "$list.reroute" >> "$list.next"
  fi

  sort -u "$list.next" > "$list.new"
  sort -u "$list.movable.next" > "$list.movable.new"
  if [ "$round" -eq "$rounds" ] || { cmp -s "$list.new" "$list" && cmp -s "$list.movable.new" "$list.movable"; }; then
    echo "ECO ROUTE: markers left after round $round with no held net to release"
    exit 1
  fi
  mv "$list.new" "$list"
  mv "$list.movable.new" "$list.movable"
  round=$((round + 1))
done
