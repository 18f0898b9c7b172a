#!/usr/bin/env bash
# Exit status of make signoff: zero only when both levels give SIGNOFF PASS and every check passes.
set -u
build=$1
failures=0

miss() {
  echo "Signoff verdict: $1"
  failures=$((failures + 1))
}

# SIGN-OFF COMMAND
for level in link_port router; do
  log=$build/signoff_$level.log
  status=$(cat "$build/signoff_$level.status" 2>/dev/null)
  verdict=$(grep -h "^SIGNOFF " "$log" 2>/dev/null | tail -n 1)
  [ -n "$verdict" ] || { miss "$level has no SIGNOFF line in $log"; continue; }
  [ "$status" = 0 ] || miss "$level: signoff run exited with '${status:-no status}'"
  case $verdict in
    "SIGNOFF PASS"*) ;;
    *) miss "$level: $verdict" ;;
  esac
done

# BUILD STEPS AND PROJECT CHECKS
for step in build_link_port build_router checks; do
  status=$(cat "$build/signoff_$step.status" 2>/dev/null)
  [ "$status" = 0 ] || miss "$step exited with '${status:-no status}'"
done
checks=$(grep -c "^Check " "$build/checks.log" 2>/dev/null)
[ "${checks:-0}" -gt 0 ] || miss "no Check line in $build/checks.log"
unpassed=$(grep -h "^Check " "$build/checks.log" 2>/dev/null | grep -Ev "^Check [^:]*: PASS")
[ -z "$unpassed" ] || miss "checks not passed: $(echo "$unpassed" | head -n 3 | tr '\n' ' ')"

if [ "$failures" -eq 0 ]; then
  echo "Signoff verdict: PASS, both levels signed off and every check passed"
else
  echo "Signoff verdict: FAIL, $failures misses"
fi
[ "$failures" -eq 0 ]
