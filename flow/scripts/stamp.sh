#!/bin/sh
# Usage: stamp.sh STAMP "SECTION ..." FILE ...
# Rewrites STAMP only when the hash of the named settings sections, the files
# and TERMS changes, so make reruns a stage on a change of content alone.
stamp=$1
sections=$2
shift 2
mkdir -p "$(dirname "$stamp")"
{
  for section in $sections; do
    awk -v header="# $(echo "$section" | tr _ ' ')" \
      '$0 == header {on = 1; next} /^# [A-Z][A-Z ]*$/ {on = 0} on' flow/settings.tcl
  done
  for file in "$@"; do
    sha256sum < "$file"
  done
  echo "TERMS=$TERMS"
} | sha256sum > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "Inputs changed: $stamp"
fi
