#!/bin/bash
# IR TRIAL OF A NEW GRID ON A ROUTED TOP
# Takes a routed top database, replaces its power grid with the one that the
# working copy's flow/router/pdn.tcl builds, and runs the top's IR drop check
# (scripts/ir_drop.tcl) on both, with the power table of a sign-off run of
# the same netlist (power/instances.tsv of signoff run --only power). The
# signal wires keep their places, so shorts with the new straps are not
# looked at. It judges a grid before a rebuild and is no sign-off figure.
# Used for run r28's grid (runs/r28_grid_and_closing_round.rst, with the
# earlier check on an activity of 0.2, commit d2c7e2a) and for the route
# tables' grid of run r34 (runs/r34_top_power_and_ir.rst). It runs at commit
# b216f42, the last that holds scripts/ir_drop.tcl; since then the sign-off
# command alone judges the top's IR drop (signoff run --only power,ir on a
# configuration whose build folder holds the regridded database).
# Usage: runs/trials/regrid_ir.sh BUILD_DIR ROUTED_ODB POWER_TABLE WORK_DIR
#   (from the project root; BUILD_DIR holds link_port's views and sign-off)
set -euo pipefail
build=$1
odb=$(realpath "$2")
table=$(realpath "$3")
work=$4
mkdir -p "$work/base" "$work/regrid"
ln -sf "$odb" "$work/base/final.odb"

cat > "$work/regrid.tcl" <<TCL
source flow/platform.tcl
read_db $odb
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

export LEVEL=router MACROS="fakeregfile_128x64 fakeram7_64x28" BLOCKS=link_port \
  BLOCK_LIB_link_port=$build/link_port/link_port_ss.lib BLOCK_LIB_FF_link_port=$build/link_port/link_port_ff.lib \
  BLOCK_LIB_TT_link_port=$build/link_port/link_port_tt.lib BLOCK_LEF_link_port=$build/link_port/link_port.lef \
  SYNTH_VT="LVT RVT SLVT" SDC_FILE=constraints/router.sdc MIN_LAYER=M2 MAX_LAYER=M7 \
  BLOCK_REPORT_link_port=$build/signoff/link_port/report.json POWER_REPORT=$table LIMITS_FILE=signoff/router.limits.toml
OUT_DIR=$work/regrid openroad -no_init -no_splash -threads 4 -exit "$work/regrid.tcl" > "$work/regrid.log" 2>&1
for dir in base regrid; do
  OUT_DIR=$work/$dir openroad -no_init -no_splash -threads 4 -exit scripts/ir_drop.tcl > "$work/$dir/ir_drop.log" 2>&1 || true
  echo "$dir:"
  grep -E "^(IR drop|Check)" "$work/$dir/ir_drop.log"
done
