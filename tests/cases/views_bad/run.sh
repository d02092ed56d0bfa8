#!/bin/bash
# The views check must pass the three timing models as written and fail each bad copy.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
views=${VIEWS_DIR:-$root/build/flow/base/views}
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
check="python3 $root/scripts/check_views.py"

passed=0
failed=0
pass() { passed=$((passed + 1)); }
miss() { failed=$((failed + 1)); echo "$1"; }

# CLEAN MODELS
for corner in fast typ slow; do
  if ! cp "$views/chirk_chest_$corner.lib" "$out/"; then
    echo "views_bad: no $corner timing model in $views (run make views)"
    exit 1
  fi
done
if $check "$out" > "$out/clean.log" 2>&1; then
  pass
else
  miss "the models as written failed: $(grep -m 5 '^FAIL' "$out/clean.log")"
fi

# BAD COPIES
# Each copy replaces one corner's model in a folder of its own and must fail with the line given.
expect_failure() {
  local name=$1 corner=$2 line=$3
  shift 3
  local dir=$out/$name
  mkdir -p "$dir"
  cp "$out"/chirk_chest_*.lib "$dir/"
  if [ "$1" = remove ]; then
    rm "$dir/chirk_chest_$corner.lib"
  elif [ "$1" = copy ]; then
    cp "$out/chirk_chest_$2.lib" "$dir/chirk_chest_$corner.lib"
  elif ! python3 "$here/mutate.py" "$out/chirk_chest_$corner.lib" "$dir/chirk_chest_$corner.lib" "$@" > "$dir/mutate.log" 2>&1; then
    miss "$name: no bad copy made: $(cat "$dir/mutate.log")"
    return
  fi
  $check "$dir" > "$dir/check.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    miss "$name: the check passed"
  elif ! grep '^FAIL ' "$dir/check.log" | grep -qF "$line"; then
    miss "$name: not found: FAIL $line ($(grep -m 3 '^FAIL' "$dir/check.log"))"
  else
    pass
  fi
}

# The fast model written with the slow corner loaded: every arc takes the slow delays.
expect_failure fast_as_slow fast "not in corner order" copy slow
# One output's arcs from the slow corner only.
expect_failure one_pin_slow fast "fab_clk -> irq (rising_edge 0): fast " pin_from "$out/chirk_chest_slow.lib" irq
expect_failure typ_as_fast typ "not in corner order" copy fast
expect_failure missing typ "missing timing model" remove
expect_failure renamed fast "the fast model's arcs differ from the slow model's" rename irq irq_renamed
expect_failure truncated slow "groups not closed at the end of the file" truncate
expect_failure garbled fast "cannot parse" garble

echo "views_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
