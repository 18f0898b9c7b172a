#!/bin/bash
# TIMING ECO STAGE
# Runs the sessions of flow/timing_eco.tcl on a level's routed database, in
# order, each in an OpenROAD of its own, and leaves timing_eco.odb in the
# build folder. With TIMING_ECO=0 the routed database passes through.
# Usage: flow/timing_eco.sh BUILD_DIR
set -euo pipefail
out=$1
if [ "${TIMING_ECO:-0}" = 0 ]; then
  echo "Timing ECO off for $LEVEL: the routed database passes through"
  cp "$out/route_eco.odb" "$out/timing_eco.odb.tmp"
  mv "$out/timing_eco.odb.tmp" "$out/timing_eco.odb"
  exit 0
fi

run() {
  local input=$1
  shift
  for step in "$@"; do
    echo "Timing ECO step $step"
    ECO_STEP=$step ECO_IN=$input openroad -no_init -no_splash -threads "$NUM_THREADS" -exit flow/timing_eco.tcl
  done
}

# Physical repair on the routed wires, then one route of the touched nets
run "$out/route_eco.odb" extract select repair_func repair_shift route
# Flavour swaps on the new wires
run "$out/timing_eco_route.odb" extract setup hold_shift hold_func
# The last hold buffer of input paths under the setup margin, where every
# corner and mode leaves it room, then the setup that all the steps leave
rm -f "$out"/timing_eco_room_*.txt
rooms=""
for corner in ss tt ff; do
  for mode in func_full func_half scan_shift; do
    rooms="$rooms room_${corner}_$mode"
  done
done
run "$out/timing_eco_swaps.odb" inputs $rooms unbuffer
run "$out/timing_eco.odb" extract check_full check_half
