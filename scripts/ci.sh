#!/usr/bin/env bash
# Steps of the landing check. Two lanes run side by side: the flow, and the
# simulations. Each step runs even when an earlier one failed.
set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name  $((SECONDS - start)) s" > "build/ci/$name.result"
  else
    echo "FAIL  $name  $((SECONDS - start)) s  (log: $log)" > "build/ci/$name.result"
  fi
}

# FLOW LANE
# link_port goes through global placement with its checks; the top is
# synthesized, and both levels' constraints go through the early sign-off.
flow_lane() {
  step flow_link_port make place-link_port
  step floorplan_link_port make check-floorplan-link_port
  step scan_flush_link_port scripts/scan_flush.sh link_port build/link_port/place.odb build/link_port/scan_chains.txt
  step case_scan_flush tests/cases/scan_flush_cut_chain.sh build/link_port/place.odb build/link_port/scan_chains.txt
  step early_link_port signoff run signoff/link_port.toml --early build/link_port/place.odb --out build/ci/early_link_port
  step synth_router make synth-router VIEW_STAGE=place
  step early_router signoff run signoff/router.toml --early build/router/synth.v --out build/ci/early_router
}

# SIMULATION LANE
sim_lane() {
  step unit_lib tests/unit/lib/run.sh
  step unit_link tests/unit/link/run.sh
  step unit_switch tests/unit/switch/run.sh
  step case_band_cut tests/cases/band_cut.sh
  step case_signoff_verdict tests/cases/signoff_verdict.sh
  step bench_router signoff run signoff/router.toml --only lock,design,bench --out build/ci/bench_router
  step bench_link_port signoff run signoff/link_port.toml --only lock,design,bench --out build/ci/bench_link_port
  step mutants_router signoff run signoff/router.toml --only mutants -j 4 --out build/ci/mutants_router
}

flow_lane &
sim_lane &
wait

passed=0
failed=0
for result in build/ci/*.result; do
  cat "$result"
  name=$(basename "$result" .result)
  grep -h "^SIGNOFF" "build/ci/$name.log" || true
  if grep -q "^PASS" "$result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 20 "build/ci/$name.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
