#!/bin/bash
# Bad inputs of the clock spans check (scripts/clock_spans.tcl): each must
# fail with the line given, and the unmodified layout must pass.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
revision=${FLOW_REVISION:-base}
build=${FLOW_BUILD_DIR:-$root/build/flow/$revision}
layout=${CLOCK_SPANS_BAD_LAYOUT:-$build/final.odb}
out=${CLOCK_SPANS_BAD_DIR:-$root/build/clock_spans_bad/$revision}
# The caller names the tool, which must read the layout as its own database.
read -r -a tool <<< "${CLOCK_SPANS_TOOL:-openroad -exit -no_init}"

passed=0
failed=0
pass() { passed=$((passed + 1)); }
miss() { failed=$((failed + 1)); echo "$1"; }

rm -rf "$out"
mkdir -p "$out"

check() {
  local name=$1
  shift
  env "$@" "${tool[@]}" "$root/scripts/clock_spans.tcl" > "$out/$name.log" 2>&1
}

expect_failure() {
  local name=$1 line=$2
  shift 2
  check "$name" "$@"
  local status=$?
  if [ $status -eq 0 ]; then
    miss "$name: the check passed"
  elif ! grep '^FAIL ' "$out/$name.log" | grep -qF -- "$line"; then
    miss "$name: not found: FAIL ... $line ($(grep -m 3 '^FAIL' "$out/$name.log"))"
  else
    pass
  fi
}

# CLEAN LAYOUT
if check clean CLOCK_SPANS_DB="$layout"; then
  pass
else
  miss "clean: the check failed the unmodified layout: $(grep -m 3 '^FAIL' "$out/clean.log")"
fi

# A reach below the layout's widest judged gate.
widest=$(awk '$1 == "gates" { print $6; exit }' "$out/clean.log")
if [ -z "$widest" ]; then
  miss "clean: no widest gate printed"
else
  expect_failure reach "beyond the reach of 100.0 um" CLOCK_SPANS_DB="$layout" CLOCK_SPANS_REACH=100.0
fi

# One register of the first clone, and of the first plain gate, by name, moves 700 um away.
for kind in clone gate; do
  gate=$(awk -v kind=$kind '$1 == kind { print $2 }' "$out/clean.log" | sort | head -n 1)
  if [ -z "$gate" ]; then
    miss "$kind: the clean layout printed no $kind"
    continue
  fi
  if ! env CLOCK_SPANS_BAD_SOURCE="$layout" CLOCK_SPANS_BAD_DB="$out/$kind.odb" CLOCK_SPANS_BAD_GATE="$gate" \
      CLOCK_SPANS_BAD_SHIFT=700 "${tool[@]}" "$here/edit.tcl" > "$out/$kind.edit.log" 2>&1; then
    miss "$kind: no bad copy made: $(tail -2 "$out/$kind.edit.log")"
    continue
  fi
  expect_failure "$kind" "$kind $gate: registers" CLOCK_SPANS_DB="$out/$kind.odb"
  [ -n "${CLOCK_SPANS_BAD_KEEP:-}" ] || rm -f "$out/$kind.odb"
done

# A layout that is not there.
expect_failure missing "cannot read $out/missing.odb" CLOCK_SPANS_DB="$out/missing.odb"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
