#!/usr/bin/env bash
# Runs every check of a landing and counts them; any failure fails the whole run.
set -u
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p build/signoff $LOGS
RESULTS=$LOGS/results
: > $RESULTS

# Each step writes its own log, and a failing one prints the end of it.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > $LOGS/$name.log 2>&1; then
    echo "pass $name $((SECONDS - start))" >> $RESULTS
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    echo "FAIL $name $((SECONDS - start))" >> $RESULTS
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
    tail -20 $LOGS/$name.log | sed "s/^/$name: /"
  fi
}

# A sign-off run passes when its verdict is PARTIAL or OPEN with nothing failing outside the pending lists.
signoff_step() {
  local config=$1
  local out=$2
  shift 2
  signoff run $config "$@" --out "$out" 2>&1 | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' "$out.log"
}

BASE=signoff/chirk_chest.toml
STRIP=signoff/chirk_chest_strip.toml

# MODEL AND TESTBENCH
# The bench with coverage and mutants runs beside the layouts on its own cores.
function_checks() {
  step model-check make model-check
  step unit-benches make unit-benches
  step unit-benches-bad make unit-benches-bad
  step bench signoff_step $BASE build/signoff/ci_function --only lock,design,bench,coverage,mutants
}

# BASE REVISION
# The sign-off command's layout checks on the routed DEF take longest, so they start as soon as the
# route ends, and the other checks of the base run beside them.
base_routed_checks() {
  step routed-layout signoff_step $BASE build/signoff/ci_routed --only placement,macros,grid,routing,antenna
}

base_netlist_checks() {
  step route-check make route-check
  step route-check-bad make route-check-bad
  step clock-report make clock-report
  step clock-report-final make clock-report CLOCK_STAGE=final CLOCK_SPEF=$PWD/build/flow/base/eco_slow.spef
  step clock-report-bad make clock-report-bad
  step clock-spans make clock-spans
  step clock-spans-bad make clock-spans-bad
  step floorplan make check-floorplan
  step floorplan-bad make check-floorplan-bad
  step floorplan-final make check-floorplan-final
  step power-sources-bad make power-sources-bad
  step reset-sim make reset-sim
  step reset-sim-final make reset-sim-final
  step scan-sim make scan-sim-final
  step equivalence make equiv-layout
  step views-check make views-check
  step views-check-bad make views-check-bad
  step pin-table make pin-table-check
  step pin-table-bad make pin-table-bad
  step memory-table make memory-table-check
  step memory-table-bad make memory-table-bad
  step memory-edges make memory-edges MEMORY_EDGES_THREADS=4
  step memory-edges-bad make memory-edges-bad MEMORY_EDGES_THREADS=4
  step spare-report make spare-report
  step spare-report-bad make spare-report-bad
}

base_revision() {
  step place-timing make place-timing
  step early signoff_step $BASE build/signoff/ci_early --early build/flow/base/place.def &
  step route make final
  base_routed_checks &
  base_netlist_checks
  wait
}

# SECOND REVISION
# It starts from the base revision's netlist and pins, so it follows the base placement.
strip_revision() {
  step strip-place make place REVISION=strip
  step strip-early signoff_step $STRIP build/signoff/ci_strip_early --early build/flow/strip/place.def &
  step strip-floorplan make check-floorplan REVISION=strip
  step pin-compare-placed make pin-compare STAGE=place
  step pin-compare-bad make pin-compare-bad STAGE=place
  step strip-route make final REVISION=strip
  step strip-route-check make route-check REVISION=strip
  step strip-clock-report make clock-report REVISION=strip
  step strip-clock-report-final make clock-report REVISION=strip CLOCK_STAGE=final CLOCK_SPEF=$PWD/build/flow/strip/eco_slow.spef
  step strip-clock-spans make clock-spans REVISION=strip
  step strip-floorplan-final make check-floorplan-final REVISION=strip
  step strip-pin-table make pin-table-check REVISION=strip
  step strip-memory-table make memory-table-check REVISION=strip
  step strip-memory-edges make memory-edges REVISION=strip MEMORY_EDGES_THREADS=4
  step strip-spare-report make spare-report REVISION=strip
  wait
}

# ORDER
# Synthesis and the base placement come first, since both revisions read them, and the base's tree stage,
# since the strip's tree stage reads the base's spare taps, a file that no rule of the strip makes.
START=$SECONDS
step synth make synth
function_checks &
step place make place
step cts make cts
strip_revision &
base_revision
wait

# Both routed layouts exist only once both strands have ended.
step pin-compare make pin-compare

passed=$(grep -c '^pass' $RESULTS)
failed=$(grep -c '^FAIL' $RESULTS)
if [ "$failed" -ne 0 ]; then
  echo "failed: $(grep '^FAIL' $RESULTS | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed in $((SECONDS - START)) s"
[ "$failed" -eq 0 ]
