#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/rtl-switch/sim
rtl=$root/rtl
models=$root/tb/models
bench=$root/tests/unit/switch
failures=0

mkdir -p "$out"

fail() {
  echo "FAIL $1"
  failures=$((failures + 1))
}

for tool in verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

run_bench() {
  local name=$1
  shift
  local log=$out/$name.log
  rm -rf "$out/$name"
  if ! verilator --binary --timing -j "${NUM_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style --unroll-count 1 \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module "$name" \
      -Mdir "$out/$name" -o sim "$rtl/router_pkg.sv" "$@" "$bench/$name.sv" > "$log" 2>&1; then
    fail "$name does not build (see $log)"
    return
  fi
  timeout 60 "$out/$name/sim" >> "$log" 2>&1
  grep -E "^(PASS|FAIL)" "$log" | tail -n 5
  if grep -q "^FAIL" "$log" || ! grep -q "^PASS $name" "$log"; then
    fail "$name (see $log)"
  fi
}

run_bench tb_input_buffer "$rtl/input_buffer.sv" "$rtl/clock_gate.sv" "$rtl/sram_2p_128x64.sv" \
  "$models/fakeregfile_128x64.v"

run_bench tb_allocator "$rtl/allocator.sv"
run_bench tb_allocator_random "$rtl/allocator.sv"
run_bench tb_allocator_reload "$rtl/allocator.sv"
run_bench tb_allocator_handoff "$rtl/allocator.sv"

# The router bench uses only the home agents and the registers, so it runs with whatever
# link_port the tree holds. Its links stay down.
mapfile -t design < <(cd "$root" && scripts/design_files.sh | grep -v '^rtl/router_pkg\.sv$' | sed "s|^|$root/|")
run_bench tb_router_smoke "${design[@]}" "$models"/*.v

if [ "$failures" -ne 0 ]; then
  echo "FAIL tests/unit/switch: $failures failures"
  exit 1
fi
echo "PASS tests/unit/switch"
