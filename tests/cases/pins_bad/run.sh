#!/bin/bash
# The pin comparison must pass the two layouts as built and fail each bad copy of the strip's.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
base=${PIN_BASE_DEF:-$root/build/flow/base/final.def}
strip=${PIN_STRIP_DEF:-$root/build/flow/strip/final.def}
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
compare="python3 $root/scripts/compare_pins.py"

passed=0
failed=0
pass() { passed=$((passed + 1)); }
miss() { failed=$((failed + 1)); echo "$1"; }

# CLEAN PAIR
if $compare "$base" "$strip" > "$out/clean.log" 2>&1; then
  pass
else
  miss "the clean pair failed: $(grep -m 5 '^FAIL' "$out/clean.log")"
fi

# BAD COPIES
# One track is 0.48 um across a vertical pin on the south or north edge and 0.42 um along the west
# and east edges. Each copy must fail with the line given.
expect_failure() {
  local name=$1 line=$2
  shift 2
  if ! python3 "$here/mutate.py" "$strip" "$out/$name.def" "$@" > "$out/$name.mutate.log" 2>&1; then
    miss "$name: no bad copy made: $(cat "$out/$name.mutate.log")"
    return
  fi
  $compare "$base" "$out/$name.def" > "$out/$name.log" 2>&1
  local status=$?
  rm -f "$out/$name.def"
  if [ $status -eq 0 ]; then
    miss "$name: the comparison passed"
  elif ! grep '^FAIL ' "$out/$name.log" | grep -qF "$line"; then
    miss "$name: not found: FAIL $line ($(grep -m 3 '^FAIL' "$out/$name.log"))"
  else
    pass
  fi
}

expect_failure south_track "hsel: south pin moved by (0.480, 0.000) um" move hsel 480 0
expect_failure north_track "tap0_valid: north pin moved by (-0.480, 0.000) um" move tap0_valid -480 0
expect_failure west_track "rx0_valid: west pin moved by (0.000, 0.420) um" move rx0_valid 0 420
expect_failure clock_entry "core_clk: clock entry moved by (0.000, -0.420) um" move core_clk 0 -420
expect_failure beyond_strip "tap0_valid: north pin at x = " beyond tap0_valid 10000
expect_failure layer "hsel: layer Metal2 in the base, Metal4 in the strip" layer hsel Metal4
expect_failure shape "hsel: shape " widen hsel 40
expect_failure missing "hsel: missing from the strip layout" drop hsel
expect_failure east_order "east: out of order" swap irq test_mode
expect_failure east_spacing "east: spacing " move scan_en 0 420
expect_failure east_depth "irq: on no edge of the strip die" move irq -480 0
expect_failure unreadable "pin hsel: bad point ( x " garble hsel

if $compare "$base" "$out/missing.def" > "$out/no_file.log" 2>&1; then
  miss "no_file: the comparison passed"
elif ! grep -q "^FAIL cannot read" "$out/no_file.log"; then
  miss "no_file: not found: FAIL cannot read"
else
  pass
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
