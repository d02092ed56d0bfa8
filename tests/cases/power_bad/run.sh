#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
generator="python3 $root/scripts/power_sources.py"

passed=0
failed=0
pass() { passed=$((passed + 1)); }
miss() { failed=$((failed + 1)); echo "$1"; }

# GOOD GRID
# Three VDD straps (one of them short, under the edge of a rail) and one VSS strap.
if $generator "$here/grid.def" "$out/good.toml" > "$out/good.log" 2>&1 \
   && diff <(grep -v '^#' "$out/good.toml" | sed '/^$/d') "$here/expected.toml" > "$out/good.diff"; then
  pass
else
  miss "the good grid gave other points: $(cat "$out/good.log" "$out/good.diff")"
fi

# BAD INPUTS
# Each must end with an error that names the fault, and leave no file behind.
expect_failure() {
  local name=$1 message=$2
  shift 2
  if "$@" "$out/$name.toml" > "$out/$name.log" 2>&1; then
    miss "$name: the generator passed"
  elif [ -e "$out/$name.toml" ]; then
    miss "$name: a file was written"
  elif ! grep -q "$message" "$out/$name.log"; then
    miss "$name: not found: $message ($(cat "$out/$name.log"))"
  else
    pass
  fi
}

grep -v 'TopMetal1' "$here/grid.def" > "$out/no_straps.def"
expect_failure no_straps "has no TopMetal1 stripes of VDD" $generator "$out/no_straps.def"

grep -v 'TopMetal1 3000 + SHAPE STRIPE ( 120000' "$here/grid.def" | sed 's/( 7560 )$/( 7560 ) ;/' > "$out/no_ground.def"
expect_failure no_ground "has no TopMetal1 stripes of VSS" $generator "$out/no_ground.def"

sed '/^SPECIALNETS/,/^END SPECIALNETS/d' "$here/grid.def" > "$out/no_special.def"
expect_failure no_special "has no SPECIALNETS section" $generator "$out/no_special.def"

expect_failure missing "cannot read" $generator "$out/missing.def"

expect_failure no_crossing "no VDD rail crosses" $generator --first-rail 400 "$here/grid.def"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
