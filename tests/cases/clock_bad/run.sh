#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${FLOW_BUILD_DIR:-$root/build/flow/${FLOW_REVISION:-base}}
out=$build/clock_bad
mkdir -p "$out"
# The caller names the timer, which must read the stage files as DEF or as its own database.
read -r -a timer <<< "${CLOCK_TIMER:-openroad -exit}"

passed=0
failed=0

# The project's pending list would hide the planted faults, so every case reads an empty one unless it
# names its own.
: > "$out/no_pending"
export CLOCK_PENDING="$out/no_pending"

# Each case below runs the report on a bad input and must see it fail with the line given.
expect_failure() {
  local name=$1 line=$2
  shift 2
  env "$@" CLOCK_REPORT="$out/$name.txt" "${timer[@]}" "$root/scripts/clock_report.tcl" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    failed=$((failed + 1))
    echo "$name: the report passed"
  elif ! grep -q "^FAIL $line" "$out/$name.log"; then
    failed=$((failed + 1))
    echo "$name: not found: FAIL $line"
    tail -3 "$out/$name.log"
  else
    passed=$((passed + 1))
  fi
}

# fab_clk meets the limits with either timer, so only the tightened limits fail it.
env CLOCK_DEF="$build/cts.def" CLOCK_LIMITED=fab_clk CLOCK_REPORT="$out/fabric.txt" \
  "${timer[@]}" "$root/scripts/clock_report.tcl" > "$out/fabric.log" 2>&1
if [ $? -eq 0 ]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "fabric: the report failed fab_clk at the normal limits"
  grep "^FAIL" "$out/fabric.log"
fi

expect_failure no_tree "core_clk has no tree" CLOCK_DEF="$build/place.def"
expect_failure no_file "cannot read" CLOCK_DEF="$out/missing.def"
expect_failure insertion "fab_clk insertion" CLOCK_DEF="$build/cts.def" CLOCK_LIMITED=fab_clk CLOCK_INSERTION_LIMIT=0.5
expect_failure skew "fab_clk skew" CLOCK_DEF="$build/cts.def" CLOCK_LIMITED=fab_clk CLOCK_SKEW_LIMIT=0.05

# The first memory by name gets its capture registers onto its own clock net, then one of its
# request registers onto the feed ahead of it. Each must fail on that memory. The edits are saved
# as the router's database, since a DEF drops the trunk's layer rules and times the tree later.
for case in capture request; do
  if ! env CLOCK_STAGE_DB="$build/cts.odb" CLOCK_BAD_CASE=$case CLOCK_BAD_DB="$out/memory_$case.odb" \
      "${timer[@]}" "$here/memory_skew.tcl" > "$out/memory_$case.edit.log" 2>&1; then
    failed=$((failed + 1))
    echo "memory_$case: the bad layout was not written"
    tail -3 "$out/memory_$case.edit.log"
    continue
  fi
  memory=$(sed -n 's/^memory \([^ ]*\), clock net.*/\1/p' "$out/memory_$case.edit.log" | sed 's/\\//g; s/[][]/\\&/g; s/\./\\./g')
  expect_failure memory_$case "$memory $case" CLOCK_DB="$out/memory_$case.odb"
done

# A listed limit miss whose clock meets its limits is a stale row.
printf 'clock_limits_%s_cts  a stale row\n' "${FLOW_REVISION:-base}" > "$out/pending"
expect_failure stale_row "clock_limits_${FLOW_REVISION:-base}_cts is listed" CLOCK_DEF="$build/cts.def" \
  CLOCK_PENDING="$out/pending" CLOCK_INSERTION_LIMIT=100 CLOCK_SKEW_LIMIT=100

# The same holds for a listed memory miss, on the routed layout.
if [ -e "$build/final.odb" ] && [ -e "$build/eco_slow.spef" ]; then
  printf 'clock_memories_%s_final  a stale row\n' "${FLOW_REVISION:-base}" > "$out/pending_memories"
  expect_failure stale_memories "clock_memories_${FLOW_REVISION:-base}_final is listed" CLOCK_STAGE=final \
    CLOCK_SPEF="$build/eco_slow.spef" CLOCK_PENDING="$out/pending_memories"
else
  failed=$((failed + 1))
  echo "stale_memories: no routed layout in $build"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
