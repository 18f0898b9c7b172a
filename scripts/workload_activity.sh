#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
router_netlist=${1:-}
port_netlist=${2:-}
activity=${3:-}
out=${OUT_DIR:-$root/build/router/activity}
time_limit=${ACTIVITY_TIMEOUT:-3600}
threads=${ACTIVITY_THREADS:-4}
start=$SECONDS

verdict() {
  echo "Activity workload: $1 ($2, $((SECONDS - start)) s)"
  [ "$1" = PASS ]
  exit
}

# INPUTS
[ -n "$router_netlist" ] && [ -n "$port_netlist" ] && [ -n "$activity" ] \
  || verdict FAIL "usage: scripts/workload_activity.sh ROUTER_NETLIST PORT_NETLIST ACTIVITY_VCD"
for file in "$router_netlist" "$port_netlist"; do
  [ -f "$file" ] || verdict FAIL "missing netlist '$file'"
done
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || verdict FAIL "$tool is not on PATH"
done
grep -q '^ *module router\b' "$router_netlist" || verdict FAIL "$router_netlist has no module router"
grep -q '^ *module link_port\b' "$port_netlist" || verdict FAIL "$port_netlist has no module link_port"
mkdir -p "$out" "$(dirname "$activity")" || verdict FAIL "cannot create $out"
out=$(cd "$out" && pwd)
rm -f "$out"/*.log "$out"/*.v "$out"/*.sv "$out"/*.vlt "$out"/*.vcd "$activity"

read -r top bench_files plusargs period < <(cd "$root" && python3 -c '
import json
design = json.load(open("design.json"))
bench = design["bench"]
runs = [args for args in bench["plusargs"] if args.split()[0] == "+test=workload"]
print(bench["top"], ",".join(bench["files"]), ",".join(runs[0].split()) if runs else "-",
      design["clocks"][0]["period_ns"])')
[ "$plusargs" != - ] || verdict FAIL "design.json has no +test=workload run"
IFS=, read -r -a bench_files <<< "$bench_files"
IFS=, read -r -a plusargs <<< "$plusargs"
rtl_files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The flags of the bench's own build (tb/Makefile).
flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j "$threads" --top-module "$top")
run_args=(+verilator+seed+1 "${plusargs[@]}" +period_ns="$period")

# MEASURE WINDOW
# The RTL run gives the window that the trace covers. The netlist run must
# print the same window, which it checks below.
(cd "$root" && verilator "${flags[@]}" --Mdir "$out/rtl" -o "$top" tb/models/*.v $rtl_files "${bench_files[@]}") \
    > "$out/rtl_build.log" 2>&1 \
  || verdict FAIL "RTL build error, see $out/rtl_build.log: $(grep -m 1 %Error "$out/rtl_build.log")"
(cd "$root" && timeout 600 "$out/rtl/$top" "${run_args[@]}") > "$out/rtl_run.log" 2>&1 \
  || verdict FAIL "RTL run failed, see $out/rtl_run.log"
window_start=$(sed -n 's/^FIGURE measure_start_ns \([0-9.]*\)$/\1/p' "$out/rtl_run.log")
window_end=$(sed -n 's/^FIGURE measure_end_ns \([0-9.]*\)$/\1/p' "$out/rtl_run.log")
[ -n "$window_start" ] && [ -n "$window_end" ] || verdict FAIL "no measure window in $out/rtl_run.log"
echo "Window: $window_start to $window_end ns (RTL run)"

# CELL AND MACRO MODELS
# The kit's models as the other netlist runs take them: every flop output
# 20 ps after its edge, and every macro output too, so that no register
# takes the new value of another on the same edge (tests/scan/asap7_cells.sh).
# Latches and Q-output flops keep zero delay, so the netlists must have none.
"$root/tests/scan/asap7_cells.sh" "$out/cells.v" 2> "$out/cells.log" \
  || verdict FAIL "cannot build the cell models: $(head -n 1 "$out/cells.log")"
undelayed=$(grep -hoE '\b(DFFHQx4|DFFLQx4|DHLx[0-9]|DLLx[0-9])_ASAP7_75t_[A-Z]+\b' "$router_netlist" "$port_netlist" | sort -u)
[ -z "$undelayed" ] || verdict FAIL "cells without a delayed output model: $(echo $undelayed)"
for file in "$root"/tb/models/*.v; do
  echo '`timescale 1ns/1ps'
  sed -E 's/(rd_out|rdata_out) <= /\1 <= #(0.02) /' "$file"
done > "$out/macros.v"
[ "$(grep -c '<= #(0.02)' "$out/macros.v")" -eq 4 ] || verdict FAIL "not every macro output is delayed"

# The cfg clock divider flop switches at once, as the RTL's blocking
# assignment does. With the flop delay, the cfg edges would come with the
# data that core flops launch, and the cfg registers would race it.
divider=$(grep -nE '^\s*\w+_ASAP7_75t_[A-Z]+\s+\\\S*cfg_divide_q\$\S*\s*\(' "$router_netlist")
[ "$(grep -c . <<< "$divider")" -eq 1 ] || verdict FAIL "the cfg clock divider has $(grep -c . <<< "$divider") flops, not 1"
line=${divider%%:*}
cell=$(awk '{ print $1 }' <<< "${divider#*:}")
sed -E "${line}s/^( *)$cell /\1${cell}_undelayed /" "$router_netlist" > "$out/router.v"
awk -v cell="$cell" '$0 ~ "^module " cell " " { copy = 1 } copy { print } copy && /^endmodule/ { copy = 0 }' "$out/cells.v" \
  | sed -e "s/^module $cell /module ${cell}_undelayed /" -e 's/buf #(0.02) (QN/buf (QN/' >> "$out/cells.v"
grep -q "^module ${cell}_undelayed " "$out/cells.v" || verdict FAIL "no undelayed model of $cell"

# TRACE
# The window module is bound into the bench and starts the trace at the
# window's start. Verilator traces the whole model and ignores $dumpoff, so
# the bench's own files are left out of the trace and the end is cut later.
# The bench top's variables are made public, because tracing the netlists
# otherwise stops Verilator 5.046 on an internal error (V3Localize,
# "AstVarRef not under function").
cat > "$out/activity_window.sv" << EOF
\`timescale 1ns/1ps
module activity_window;
  real start_ns;
  string file;
  initial
    if (\$value\$plusargs("activity_start_ns=%f", start_ns) && \$value\$plusargs("activity_vcd=%s", file)) begin
      #(start_ns);
      \$dumpfile(file);
      \$dumpvars(0, $top.dut);
    end
endmodule

bind $top activity_window u_activity_window ();
EOF
cat > "$out/trace.vlt" << EOF
\`verilator_config
tracing_off -file "$root/tb/*"
public_flat_rd -module "$top" -var "*"
EOF

# COMPILE
# Synthesis names most cells _123_, and Verilator leaves names that begin
# with an underscore out of a trace unless it is told otherwise.
build_start=$SECONDS
(cd "$root" && verilator "${flags[@]}" --trace --trace-underscore --Mdir "$out/obj" -o "$top" "$out/trace.vlt" rtl/router_pkg.sv \
    "${bench_files[@]}" "$out/macros.v" "$out/cells.v" "$out/router.v" "$port_netlist" "$out/activity_window.sv") \
    > "$out/build.log" 2>&1 \
  || verdict FAIL "netlist build error, see $out/build.log: $(grep -m 1 %Error "$out/build.log")"
echo "Build: $((SECONDS - build_start)) s"

# RUN
sim_start=$SECONDS
(cd "$root" && timeout "$time_limit" "$out/obj/$top" "${run_args[@]}" +activity_start_ns="$window_start" \
    +activity_vcd="$out/trace.vcd") > "$out/sim.log" 2>&1
status=$?
echo "Simulation: $((SECONDS - sim_start)) s"
[ "$status" -eq 124 ] && verdict FAIL "time-out after $time_limit s"
[ "$status" -eq 0 ] || verdict FAIL "simulator exit $status, see $out/sim.log"
[ "$(grep -vE '^(FIGURE|SIGNOFF|- |$)' "$out/sim.log" | tail -n 1)" = "BENCH PASS" ] \
  || verdict FAIL "no BENCH PASS on the netlists: $(grep -m 1 -E '^(BENCH|ERROR)' "$out/sim.log")"
grep -qx "FIGURE measure_start_ns $window_start" "$out/sim.log" && grep -qx "FIGURE measure_end_ns $window_end" "$out/sim.log" \
  || verdict FAIL "the netlists measure $(sed -n 's/^FIGURE measure_\(start\|end\)_ns //p' "$out/sim.log" | paste -sd ' ') ns, not the RTL's window"
grep '^FIGURE port_rate_pct' "$out/sim.log"

# ACTIVITY FILE
python3 "$root/scripts/activity_vcd.py" "$out/trace.vcd" "$activity.tmp" --end-ns "$window_end" 2> "$out/vcd.log" \
  || verdict FAIL "cannot cut the trace: $(tail -n 1 "$out/vcd.log")"
mv "$activity.tmp" "$activity"
rm -f "$out/trace.vcd"
verdict PASS "BENCH PASS on the netlists, $window_start to $window_end ns in $activity"
