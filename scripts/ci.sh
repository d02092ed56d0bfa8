#!/usr/bin/env bash
# Runs every check of a landing in order and counts them; any failure fails the whole run.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A sign-off run passes when its verdict is PARTIAL or OPEN with nothing failing outside the pending lists.
signoff_step() {
  local out=$1
  shift
  signoff run signoff/chirk_chest.toml "$@" --out "$out" 2>&1 | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' "$out.log"
}

mkdir -p build/signoff

# MODEL AND TESTBENCH
step model-check make model-check
step bench signoff_step build/signoff/ci_function --only lock,design,bench,coverage,mutants

# LAYOUT THROUGH PLACEMENT
step place make place PNR_THREADS=8
step place-timing make place-timing PNR_THREADS=8
step early signoff_step build/signoff/ci_early --early build/flow/base/place.def
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-bad

# LAYOUT THROUGH DETAILED ROUTING
step route make final PNR_THREADS=8
step route-check make route-check
step route-check-bad make route-check-bad
step clock-report make clock-report
step clock-report-bad make clock-report-bad
step routed-layout signoff_step build/signoff/ci_routed --only placement,macros,grid,routing,antenna
step floorplan-final make check-floorplan-final
step power-sources-bad make power-sources-bad

# SIMULATION AND EQUIVALENCE OF THE NETLISTS
step reset-sim make reset-sim
step reset-sim-final make reset-sim-final
step scan-sim make scan-sim-final
step equivalence make equiv-layout PNR_THREADS=8

if [ $failed -ne 0 ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
