#!/usr/bin/env bash
# The top's IR drop check (scripts/ir_drop.tcl) fails on each broken input
# before any analysis, and on a partition that draws a hundred times its
# signed-off power. Run with the check's settings (make check-cases), after
# both levels' sign-off runs.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
top=${OUT_DIR:-}
out=${CASE_DIR:-$top/ir_drop_cases}
table=${POWER_REPORT:-}
limits=${LIMITS_FILE:-}
report=${BLOCK_REPORT_link_port:-}

fail() {
  echo "Case ir_drop_inputs: FAIL ($1)"
  exit 1
}

[ -f "$top/final.odb" ] || fail "OUT_DIR must hold the routed top's final.odb"
[ "${BLOCKS:-}" = link_port ] || fail "BLOCKS is '${BLOCKS:-}', not link_port"
for file in "$table" "$limits" "$report"; do
  [ -f "$file" ] || fail "missing input '$file': set POWER_REPORT, LIMITS_FILE and BLOCK_REPORT_link_port"
done
mkdir -p "$out" || fail "cannot create $out"
ln -sf "$(realpath "$top/final.odb")" "$out/final.odb"

# Runs the check with one input replaced: run NAME VARIABLE=VALUE
run() {
  status=0
  (cd "$root" && env OUT_DIR="$out" POWER_REPORT="$table" LIMITS_FILE="$limits" BLOCK_REPORT_link_port="$report" "$2" \
    openroad -no_init -no_splash -threads "${NUM_THREADS:-2}" -exit scripts/ir_drop.tcl) > "$out/$1.log" 2>&1 || status=$?
  grep "^Check ir_drop" "$out/$1.log" | sed 's/^/  /'
  [ "$status" -eq 1 ] || fail "$1 exits $status"
}

expect_line() {
  grep -qE "^Check ir_drop router: FAIL \($2\)$" "$out/$1.log" || fail "$1 has no FAIL line matching '$2'"
}

# Writes a copy of the partition report whose power_mw is unreadable or a
# hundred times the signed-off figure: edited_report KIND TARGET
edited_report() {
  python3 - "$report" "$2" "$1" <<'EOF' || fail "cannot edit $report"
import json, sys
data = json.load(open(sys.argv[1]))
data["figures"]["power_mw"] = "n/a" if sys.argv[3] == "unreadable" else data["figures"]["power_mw"] * 100
json.dump(data, open(sys.argv[2], "w"), indent=1)
EOF
}

# BROKEN INPUTS
run missing_table POWER_REPORT="$out/missing.tsv"
expect_line missing_table "missing input $out/missing.tsv"

printf 'instance\tcell\ttotal_w\n' > "$out/header.tsv"
run wrong_header POWER_REPORT="$out/header.tsv"
expect_line wrong_header "$out/header.tsv starts with .*, not the power table's header"

{ head -n 100 "$table"; printf 'u_alloc/_18625_\tAND2x2_ASAP7_75t_R\t1e-6\n'; tail -n +101 "$table"; } > "$out/cut.tsv"
run unparsed_line POWER_REPORT="$out/cut.tsv"
expect_line unparsed_line "$out/cut.tsv line 101 is not an instance with its power: .*"

{ cat "$table"; printf 'u_ghost\tBUFx2_ASAP7_75t_R\t0\t0\t0\t1e-6\n'; } > "$out/ghost.tsv"
run unknown_instance POWER_REPORT="$out/ghost.tsv"
expect_line unknown_instance "$out/ghost.tsv lists 1 instances that the layout lacks, such as u_ghost"

awk 'NR != 2' "$table" > "$out/short.tsv"
run missing_instance POWER_REPORT="$out/short.tsv"
expect_line missing_instance "$out/short.tsv has no power for .*"

grep -v "macro_mw" "$limits" > "$out/limits.toml"
run no_macro_table LIMITS_FILE="$out/limits.toml"
expect_line no_macro_table "$out/limits.toml has no one-line macro_mw table"

edited_report unreadable "$out/unread.json"
run unreadable_partition BLOCK_REPORT_link_port="$out/unread.json"
expect_line unreadable_partition "power_mw of link_port reads 'n/a'"

# HOT PARTITION
# Each partition draws a hundred times its signed-off power (6.4 W on 0.7 V),
# so both rails must drop well over the limit and fail on it, not on an error.
edited_report hot "$out/hot.json"
run hot_partition BLOCK_REPORT_link_port="$out/hot.json"
grep -q "^Partition link_port: [0-9]*\.[0-9]* mW from $out/hot.json" "$out/hot_partition.log" || fail "hot partition report was not read"
expect_line hot_partition "(VDD|VSS) [0-9.]+%, (VDD|VSS) [0-9.]+% over 1.5% of 0.7 V"

echo "Case ir_drop_inputs: PASS (missing table, wrong header, unparsed line, unknown and missing instance, no macro table, unreadable and hot partition all fail the check)"
