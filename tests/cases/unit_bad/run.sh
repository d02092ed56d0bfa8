#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/unit/bad
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0

expect() {
  local bench=$1 fault=$2 want=$3
  local copy=$out/$bench-$fault
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  if [ "$fault" != clean ]; then
    python3 "$here/plant.py" "$fault" "$copy/rtl" || { failed=$((failed + 1)); return; }
  fi
  "$root/tb/unit/run.sh" "$bench" "$copy/rtl" "$copy/run" > "$copy/result.txt" 2>&1
  local status=$?
  if [ ! -s "$copy/run/obj/V${top[$bench]}" ]; then
    echo "$bench $fault: the bench did not build"
    failed=$((failed + 1))
  elif [ "$want" = pass ] && [ $status -eq 0 ]; then
    passed=$((passed + 1))
  elif [ "$want" = fail ] && [ $status -ne 0 ] && grep -qE "[0-9]+ passed, [1-9][0-9]* failed" "$copy/result.txt"; then
    passed=$((passed + 1))
  else
    echo "$bench $fault: expected to $want"
    failed=$((failed + 1))
  fi
  echo "$bench $fault ($want): $(grep -E 'passed, [0-9]+ failed' "$copy/result.txt" | tail -1)"
}

declare -A top=([regressor]=chest_regressor_tb [sched]=chest_sched_tb)

expect regressor clean pass
expect regressor regressor_on_slot fail
expect sched clean pass
expect sched sched_late fail

echo "unit_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
