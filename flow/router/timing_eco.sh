#!/bin/bash
# TIMING ECO STAGE OF THE TOP
# As flow/timing_eco.sh, with the top's physical repair one corner a session
# (flow/router/timing_eco.tcl). With TIMING_ECO=0 the routed database passes
# through.
# Usage: flow/router/timing_eco.sh BUILD_DIR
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
    ECO_STEP=$step ECO_IN=$input openroad -no_init -no_splash -threads "$NUM_THREADS" -exit flow/router/timing_eco.tcl
  done
}

# Clock leaf repeaters and physical repair by corner, then one route of the
# touched nets
run "$out/route_eco.odb" extract select clock_slew repair_ss hold_ff_func hold_ff_shift root_mux route_top
# Flavour swaps on the new wires
run "$out/timing_eco_route.odb" extract setup_top protect hold_shift_top hold_func_top
# The closing round on the routed wires, the flavour swaps on its new wires,
# then what it leaves
run "$out/timing_eco_round1.odb" close_ss close_ff_func close_ff_shift close_ss_shift close_route
ECO_LAST=1 run "$out/timing_eco_close.odb" extract setup_top protect hold_shift_top hold_func_top
run "$out/timing_eco.odb" check_ss_full check_ss_half check_ff_full check_ff_shift check_ss_shift
