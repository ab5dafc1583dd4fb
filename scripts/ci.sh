#!/bin/bash
# Landing checks: sign-off function checks, early constraint checks and the
# partition flow through global placement. Every step runs; the summary line
# counts them and the exit code is non-zero if any failed.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# FUNCTION
step model-selftest python3 model/rbu_model.py --selftest
step cases-current python3 model/gen_cases.py --check
step schedule-current python3 scripts/isect_schedule.py --check
step fourstate make fourstate
step fourstate-bad-case make fourstate-broken
step fourstate-arbiter-bad-case make fourstate-broken-arbiter
step signoff-part-function signoff run signoff/rbu_part.toml --only lock,design,bench,mutants,coverage
step signoff-top-function signoff run signoff/rbu_top.toml --only lock,design,bench,mutants,coverage

# FLOW THROUGH GLOBAL PLACEMENT
step flow-part make ci-flow
step partition-interface-current make partition-interface-check
step check-floorplan make check-floorplan
step check-floorplan-bad-case make check-floorplan-bad
step scan-shift-part make scan-shift-part
step scan-shift-bad-case make scan-shift-part-broken
step signoff-part-early signoff run signoff/rbu_part.toml --early build/rbu_part/3_place.odb
step synth-top make synth-top
step signoff-top-early signoff run signoff/rbu_top.toml --early build/rbu_top/1_synth.v

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
