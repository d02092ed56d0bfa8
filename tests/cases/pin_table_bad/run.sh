#!/bin/bash
# The pin table check must pass a layout that keeps the table's pins and fail each bad copy of it.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
table=${PIN_TABLE:-$root/constraints/pins_release_1.1_base.tsv}
other_table=${PIN_OTHER_TABLE:-$root/constraints/pins_release_1.1_strip.tsv}
layout=${PIN_TABLE_DEF:?PIN_TABLE_DEF must name a layout whose pins match the table}
out=${PIN_BAD_DIR:-$root/build/pin_table_bad}
check="python3 $root/scripts/pin_table.py --pending $root/signoff/pending --revision ${PIN_REVISION:-base} --check"
mutate="python3 $root/tests/cases/pins_bad/mutate.py"

passed=0
failed=0
pass() { passed=$((passed + 1)); }
miss() { failed=$((failed + 1)); echo "$1"; }

rm -rf "$out"
mkdir -p "$out"

# CLEAN LAYOUT
# The copies keep only the header and the PINS section, which is all that the check reads.
expect_pass() {
  local name=$1 def=$2
  if $check "$table" "$def" > "$out/$name.log" 2>&1; then
    pass
  else
    miss "$name: the check failed: $(grep -m 3 '^FAIL' "$out/$name.log")"
  fi
}

expect_pass layout "$layout"
{ sed -n '1,/^DIEAREA/p; /^PINS /,/^END PINS/p' "$layout"; echo "END DESIGN"; } > "$out/clean.def"
expect_pass clean "$out/clean.def"

# BAD COPIES
# One track is 0.48 um across a vertical pin on the south edge.
expect_failure() {
  local name=$1 line=$2 against=${3:-$table}
  $check "$against" "$out/$name.def" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    miss "$name: the check passed"
  elif ! grep '^FAIL ' "$out/$name.log" | grep -qF "$line"; then
    miss "$name: not found: FAIL $line ($(grep -m 3 '^FAIL' "$out/$name.log"))"
  else
    pass
  fi
}

make_copy() {
  local name=$1
  shift
  if ! $mutate "$out/clean.def" "$out/$name.def" "$@" > "$out/$name.mutate.log" 2>&1; then
    miss "$name: no bad copy made: $(cat "$out/$name.mutate.log")"
    return 1
  fi
}

x=$(awk -F'\t' '$1 == "hsel" { print $11 }' "$table")
make_copy track move hsel 480 0 && expect_failure track "hsel: x $x in the table, $((x + 480)) in the layout"
make_copy layer layer hsel Metal4 && expect_failure layer "hsel: layer Metal2 in the table, Metal4 in the layout"
make_copy missing drop hsel && expect_failure missing "hsel: in the table, missing from the layout"

awk '/^PINS / { $2 = $2 + 1 } { print } /^    - hsel / { copy = 1 } copy { sub(/- hsel /, "- hsel_spare "); extra = extra $0 "\n" }
     copy && /;$/ { copy = 0; printf "%s", extra }' "$out/clean.def" > "$out/extra.def"
expect_failure extra "hsel_spare: in the layout, not in the table"

awk '/^DIEAREA/ { $7 = $7 + 480 } { print }' "$out/clean.def" > "$out/die.def"
expect_failure die "die area: "

# The other revision's table against this layout: the east edge and its pins move.
cp "$out/clean.def" "$out/other.def"
expect_failure other "die area: " "$other_table"
grep '^FAIL' "$out/other.log" > "$out/other_findings.txt"

$check "$table" "$out/absent.def" > "$out/absent.log" 2>&1 && miss "absent: the check passed" || {
  grep -q '^FAIL cannot read' "$out/absent.log" && pass || miss "absent: not found: FAIL cannot read"; }

head -n 20 "$table" | sed '10s/\t[^\t]*$/\tsideways/' > "$out/garbled.tsv"
cp "$out/clean.def" "$out/garbled.def"
expect_failure garbled "garbled.tsv: line 10 cannot be parsed" "$out/garbled.tsv"

# A pending row for a pin that keeps its shapes must fail too, so that a mended miss leaves the list.
{ cat "$root/signoff/pending"; printf 'pin_table_%s_hsel  listed without a finding\n' "${PIN_REVISION:-base}"; } > "$out/pending_stale"
python3 "$root/scripts/pin_table.py" --pending "$out/pending_stale" --revision "${PIN_REVISION:-base}" --check "$table" "$out/clean.def" \
  > "$out/stale.log" 2>&1 && miss "stale: the check passed" || {
  grep -q '^FAIL hsel: listed as pending, but its shapes match the table' "$out/stale.log" && pass || miss "stale: not found: FAIL hsel: listed as pending"; }

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
