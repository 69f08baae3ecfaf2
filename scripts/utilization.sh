#!/bin/bash
set -u
cd "$(dirname "$0")/.."
out=${CHECKS:-build/checks}/utilization
mkdir -p "$out"

failed=0
for item in "$@"; do
  level=${item%%=*}
  def=${item#*=}
  log=$out/$level.log
  if [ ! -f "$def" ]; then
    echo "FAULT $level: no layout $def"
    failed=1
    continue
  fi
  LEVEL=$level DEF=$def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$log" 2>&1

  # the floorplan check's other targets are its own; only utilization is judged here
  figure=$(grep -E "^utilization " "$log")
  if [ -z "$figure" ]; then
    echo "FAULT $level: the floorplan check gave no utilization (see $log)"
    failed=1
    continue
  fi
  echo "$level: $figure on $def"
  if grep -E "^FAULT (utilization|the flow aims at)" "$log"; then
    failed=1
  fi
done
exit $failed
