#!/bin/bash
# IR TRIAL OF A NEW GRID ON A ROUTED TOP
# Takes a routed top (final.odb with its final.spef), replaces its power grid
# with the one that the working copy's flow/pdn.tcl scripts build, and runs
# the top's power and IR check on it. The trial's copy of
# scripts/power_ir.tcl sets one activity of 0.2 on every pin, with the clock
# pins at their clock's rate as the check sets them, in place of the
# workload trace, and takes no annotation share; the signal wires keep their
# places, so shorts with the new straps are not looked at. It judges a grid
# before a rebuild and is no sign-off figure. Used for run r28's grid
# (runs/r28_grid_and_closing_round.rst) on r27's routed top.
# Usage: runs/trials/regrid_ir.sh BUILD_DIR WORK_DIR   (from the project root)
set -euo pipefail
build=$1
work=$2
mkdir -p "$work/base" "$work/regrid"
for dir in base regrid; do
  ln -sf "$(realpath "$build/router/final.spef")" "$work/$dir/final.spef"
done
ln -sf "$(realpath "$build/router/final.odb")" "$work/base/final.odb"

cat > "$work/regrid.tcl" <<TCL
source flow/platform.tcl
read_db $build/router/final.odb
set block [ord::get_db_block]
foreach name {VDD VSS} {
  foreach wire [[\$block findNet \$name] getSWires] {
    odb::dbSWire_destroy \$wire
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS
source flow/router/pdn.tcl
pdngen
write_db $work/regrid/final.odb
TCL

sed -e 's|^  if {\[catch {tee -variable vcd_log \[list read_vcd.*|  set_power_activity -global -activity 0.2 -duty 0.5 -clock [get_clocks core_clk]; set vcd_log "Annotated 1 pin activities"; if {0} {|' \
  -e 's/set min_share_pct 98.0/set min_share_pct 0.0/' scripts/power_ir.tcl > "$work/power_ir_trial.tcl"
grep -q "set_power_activity -global -activity 0.2" "$work/power_ir_trial.tcl"

export LEVEL=router MACROS="fakeregfile_128x64 fakeram7_64x28" BLOCKS=link_port \
  BLOCK_LIB_link_port=$build/link_port/link_port_ss.lib BLOCK_LIB_FF_link_port=$build/link_port/link_port_ff.lib \
  BLOCK_LIB_TT_link_port=$build/link_port/link_port_tt.lib BLOCK_LEF_link_port=$build/link_port/link_port.lef \
  SYNTH_VT="LVT RVT SLVT" SDC_FILE=constraints/router.sdc MIN_LAYER=M2 MAX_LAYER=M7 \
  BLOCK_REPORT_link_port=$build/signoff/link_port/report.json ACTIVITY_FILE=/dev/null
OUT_DIR=$work/regrid openroad -no_init -no_splash -threads 4 -exit "$work/regrid.tcl" > "$work/regrid.log" 2>&1
for dir in base regrid; do
  OUT_DIR=$work/$dir openroad -no_init -no_splash -threads 4 -exit "$work/power_ir_trial.tcl" > "$work/$dir/power_ir.log" 2>&1 || true
  echo "$dir:"
  grep -E "^(IR drop|Check)" "$work/$dir/power_ir.log"
done
