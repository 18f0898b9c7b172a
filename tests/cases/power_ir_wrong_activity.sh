#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
report=${1:-}
top=${OUT_DIR:-}
out=${CASE_DIR:-$top/power_ir_activity_cases}

fail() {
  echo "Case power_ir_wrong_activity: FAIL ($1)"
  exit 1
}

[ -f "$report" ] || fail "usage: tests/cases/power_ir_wrong_activity.sh PARTITION_REPORT, with the top's flow settings"
[ -f "$top/final.odb" ] && [ -f "$top/final.spef" ] || fail "OUT_DIR must hold the routed top's final.odb and final.spef"
[ "${BLOCKS:-}" = link_port ] || fail "BLOCKS is '${BLOCKS:-}', not link_port"
mkdir -p "$out" || fail "cannot create $out"
ln -sf "$(realpath "$top/final.odb")" "$out/final.odb"
ln -sf "$(realpath "$top/final.spef")" "$out/final.spef"

# Runs the check on the top with the given activity file.
run() {
  status=0
  (cd "$root" && OUT_DIR=$out BLOCK_REPORT_link_port=$report ACTIVITY_FILE=$1 \
    openroad -no_init -no_splash -threads "${NUM_THREADS:-2}" -exit scripts/power_ir.tcl) > "$2" 2>&1 || status=$?
  grep "^Check power_ir" "$2" | sed 's/^/  /'
  ! grep -q "^IR drop" "$2" || fail "$(basename "$2" .log) reached the IR analysis"
}

# Writes a trace of the top's ports alone, as a dump of one level gives,
# under the given scopes.
ports_trace() {
  {
    echo '$timescale 1ps $end'
    for scope in $1; do
      echo "\$scope module $scope \$end"
    done
    echo '$var wire 1 ! core_full_clk $end'
    echo '$var wire 1 " core_rst_n $end'
    echo '$var wire 1 # ha0_in_valid $end'
    echo '$var wire 128 $ ha0_in_flit [127:0] $end'
    for scope in $1; do
      echo '$upscope $end'
    done
    echo '$enddefinitions $end'
    echo '#2203500'
    echo '0!'
    echo '1"'
    echo '0#'
    echo 'b0 $'
    for step in $(seq 1 400); do
      echo "#$((2203500 + step * 10000))"
      echo "$((step % 2))!"
      echo "$(((step / 3) % 2))#"
    done
  } > "$2"
}

# BROKEN FILES
# A missing file and a file that is not a VCD must both fail before any
# analysis.
run "$out/missing.vcd" "$out/missing.log"
[ "$status" -eq 1 ] || fail "missing file exits $status"
grep -q "^Check power_ir router: FAIL (missing input $out/missing.vcd)$" "$out/missing.log" || fail "missing file has no FAIL line"

printf '$timescale 1ps $end\n$scope module router_tb $end\n$var wire 1\n' > "$out/cut.vcd"
run "$out/cut.vcd" "$out/cut.log"
[ "$status" -eq 1 ] || fail "cut file exits $status"
grep -qE "^Check power_ir router: FAIL \((cannot read $out/cut.vcd|error): .+\)$" "$out/cut.log" \
  || fail "cut file has no FAIL line on reading it"

# WRONG SCOPE
# The bench's top is router_tb and the router is its instance dut. A trace
# whose router sits under another scope annotates none of the top's pins,
# and one of the router's ports alone annotates none of its cells' pins.
# Both must fail on the annotated share, not fall back to an assumed rate.
ports_trace "link_tb dut" "$out/scope.vcd"
run "$out/scope.vcd" "$out/scope.log"
[ "$status" -eq 1 ] || fail "wrong scope exits $status"
grep -qE "^Check power_ir router: FAIL \($out/scope.vcd annotates 0 of [0-9]+ pins of the top's own cells \(0.00%\), under 98%\)$" \
  "$out/scope.log" || fail "wrong scope does not fail on the annotated share"

ports_trace "router_tb dut" "$out/ports.vcd"
run "$out/ports.vcd" "$out/ports.log"
[ "$status" -eq 1 ] || fail "ports alone exit $status"
grep -q "^Annotated 131 pin activities" "$out/ports.log" || fail "the ports' trace was not read under router_tb/dut"
grep -qE "^Check power_ir router: FAIL \($out/ports.vcd annotates 0 of [0-9]+ pins of the top's own cells \(0.00%\), under 98%\)$" \
  "$out/ports.log" || fail "ports alone do not fail on the annotated share"

echo "Case power_ir_wrong_activity: PASS (missing file, cut file, wrong scope and ports alone all fail the check)"
