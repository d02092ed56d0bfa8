#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${FLOW_BUILD_DIR:-$root/build/flow/${FLOW_REVISION:-base}}
out=$build/floorplan_bad
mkdir -p "$out"
export CHECK_GOOD_DEF=${CHECK_GOOD_DEF:-$build/place.def}
export CHECK_DEF=$out/place.def

openroad -exit "$here/mutate.tcl" > "$out/mutate.log" 2>&1 || { tail -5 "$out/mutate.log"; echo "0 passed, 1 failed"; exit 1; }
openroad -exit "$root/scripts/check_floorplan.tcl" > "$out/check.log" 2>&1
status=$?

passed=0
failed=0
if [ $status -ne 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); echo "the check passed a broken design"; fi
for item in "macro orientation" "macro-free strip" "macro edge clearance" "macro keep-outs" \
            "pin sides" "pins out of strip" "chain 0 " "nothing on TopMetal2" "regions "; do
  if grep -q "^FAIL $item" "$out/check.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "not found: FAIL $item"
  fi
done
# A utilization outside its window fails unless signoff/pending lists it for the revision, and then shows
# as a listed miss. Both are run on the good design with a window that no layout meets.
revision=${FLOW_REVISION:-base}
printf '# no rows\n' > "$out/pending_empty"
printf 'utilization_%s  a listed miss of the bad case\n' "$revision" > "$out/pending_listed"
CHECK_DEF=$CHECK_GOOD_DEF CHECK_UTILIZATION_RANGE="1.0 2.0" CHECK_PENDING=$out/pending_empty \
  openroad -exit "$root/scripts/check_floorplan.tcl" > "$out/check_unlisted.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "^FAIL utilization" "$out/check_unlisted.log"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "an unlisted utilization miss did not fail"
fi
CHECK_DEF=$CHECK_GOOD_DEF CHECK_UTILIZATION_RANGE="1.0 2.0" CHECK_PENDING=$out/pending_listed \
  openroad -exit "$root/scripts/check_floorplan.tcl" > "$out/check_listed.log" 2>&1
status=$?
if grep -q "^MISS utilization .*listed as utilization_$revision" "$out/check_listed.log" && ! grep -q "^FAIL utilization" "$out/check_listed.log"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "a listed utilization miss was not shown as listed"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
