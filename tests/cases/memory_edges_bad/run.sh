#!/bin/bash
# Bad inputs of the memory edge check (scripts/memory_edge_drc.py): each must
# fail with the line given, and the unmodified layout must pass on the same
# memories.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
revision=${FLOW_REVISION:-base}
layout=${MEMORY_EDGES_BAD_LAYOUT:-$root/build/flow/$revision/final.gds}
out=${MEMORY_EDGES_BAD_DIR:-$root/build/memory_edges_bad/$revision}
python=${PYTHON_EXE:-python3}
threads=${MEMORY_EDGES_THREADS:-8}

passed=0
failed=0
pass() { passed=$((passed + 1)); }
miss() { failed=$((failed + 1)); echo "$1"; }

rm -rf "$out"
mkdir -p "$out"

check() {
  local name=$1
  shift
  "$python" "$root/scripts/memory_edge_drc.py" --top chirk_chest --threads "$threads" --parts 2 \
    --run-dir "$out/$name" --report "$out/$name.txt" "$@" > "$out/$name.log" 2>&1
}

expect_failure() {
  local name=$1
  shift
  local lines=()
  while [ "$1" != "--" ]; do
    lines+=("$1")
    shift
  done
  shift
  check "$name" "$@"
  local status=$?
  if [ $status -eq 0 ]; then
    miss "$name: the check passed"
    return
  fi
  for line in "${lines[@]}"; do
    if ! grep '^FAIL' "$out/$name.txt" 2>/dev/null | grep -qF -- "$line"; then
      miss "$name: not found: $line ($(grep -m 3 '^FAIL' "$out/$name.txt" 2>/dev/null))"
      return
    fi
  done
  pass
}

# The lowest pair of two-port memories moves back to back.
window=$("$python" "$here/edit.py" back_to_back "$layout" "$out/back_to_back.gds")
if [ -z "$window" ]; then
  miss "back_to_back: the bad copy was not made"
else
  # CLEAN LAYOUT, the same pair
  if check clean "$layout" --expect 14 --window "$window"; then
    pass
  else
    miss "clean: the check failed the unmodified layout: $(grep -m 3 '^FAIL' "$out/clean.txt")"
  fi
  expect_failure back_to_back "FAIL NW.b" "FAIL M2.b" -- "$out/back_to_back.gds" --expect 14 --window "$window"
fi
rm -f "$out/back_to_back.gds"

# A memory taken out of the layout.
if "$python" "$here/edit.py" drop "$layout" "$out/drop.gds"; then
  expect_failure drop "found 13 memories, expected 14" -- "$out/drop.gds" --expect 14
else
  miss "drop: the bad copy was not made"
fi
rm -f "$out/drop.gds"

# Decks that run past the time-out, whose jobs must all end with the check.
if [ -n "$window" ]; then
  expect_failure timeout "did not finish within 5 s" -- "$layout" --expect 14 --window "$window" --timeout 5
  sleep 2
  if pgrep -f "$out/timeout/" > /dev/null; then
    miss "timeout: jobs of the run outlived the check: $(pgrep -f "$out/timeout/" | tr '\n' ' ')"
    kill -KILL $(pgrep -f "$out/timeout/") 2>/dev/null
  fi
fi

# No layout at all.
expect_failure missing "can't run" -- "$out/missing.gds" --expect 14

echo "memory edges, bad inputs: $passed passed, $failed missed"
[ $failed -eq 0 ]
