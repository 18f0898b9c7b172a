#!/usr/bin/env bash
# The sign-off verdict passes a run whose steps all passed and fails each kind of miss.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

passing_run() {
  local dir=$1
  mkdir -p "$dir"
  for level in link_port router; do
    echo "SIGNOFF PASS $level (signed off): 28 passed" > "$dir/signoff_$level.log"
    echo 0 > "$dir/signoff_$level.status"
  done
  for step in build_link_port build_router checks; do
    echo 0 > "$dir/signoff_$step.status"
  done
  printf '%s\n' "Check scan_flush router: PASS (68 chains)" "Check flat_timing router: PASS (setup and hold met)" \
    > "$dir/checks.log"
}

expect() {
  local want=$1 name=$2
  if "$root/scripts/signoff_verdict.sh" "$work/$name" > "$work/$name.out" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    echo "PASS  $name ($want)"
  else
    echo "FAIL  $name: expected $want, got $got"
    cat "$work/$name.out"
    failures=$((failures + 1))
  fi
}

# PASSING RUN
passing_run "$work/clean"
expect pass clean

# EACH MISS
passing_run "$work/top_fail"
echo "SIGNOFF FAIL router (not signed off): 23 passed" > "$work/top_fail/signoff_router.log"
expect fail top_fail

passing_run "$work/partition_open"
echo "SIGNOFF OPEN link_port (not signed off): 27 passed" > "$work/partition_open/signoff_link_port.log"
expect fail partition_open

passing_run "$work/no_verdict"
echo "Traceback (most recent call last):" > "$work/no_verdict/signoff_router.log"
expect fail no_verdict

passing_run "$work/signoff_status"
echo 1 > "$work/signoff_status/signoff_router.status"
expect fail signoff_status

passing_run "$work/build_failed"
echo 2 > "$work/build_failed/signoff_build_router.status"
expect fail build_failed

passing_run "$work/check_failed"
echo "Check flat_timing router: FAIL (2 failure(s))" >> "$work/check_failed/checks.log"
expect fail check_failed

passing_run "$work/no_checks"
rm "$work/no_checks/checks.log"
expect fail no_checks

passing_run "$work/checks_status"
echo 2 > "$work/checks_status/signoff_checks.status"
expect fail checks_status

passing_run "$work/no_status"
rm "$work/no_status/signoff_checks.status"
expect fail no_status

[ "$failures" -eq 0 ] && echo "Signoff verdict cases: PASS" || echo "Signoff verdict cases: FAIL ($failures)"
[ "$failures" -eq 0 ]
