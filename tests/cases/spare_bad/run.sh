#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
revision=${FLOW_REVISION:-base}
build=${FLOW_BUILD_DIR:-$root/build/flow/$revision}
layout=${SPARE_BAD_LAYOUT:-$build/final.odb}
out=${SPARE_BAD_DIR:-$root/build/spare_bad/$revision}
spare_list=$build/reports/spare_list.txt
# The caller names the tool, which must read the layout as its own database.
read -r -a timer <<< "${SPARE_TOOL:-openroad -exit -no_init}"

passed=0
failed=0
pass() { passed=$((passed + 1)); }
miss() { failed=$((failed + 1)); echo "$1"; }

rm -rf "$out"
mkdir -p "$out"

report() {
  local name=$1
  shift
  env "$@" SPARE_REPORT="$out/$name.txt" SPARE_VIEW="$out/$name.view.txt" \
    "${timer[@]}" "$root/scripts/spare_report.tcl" > "$out/$name.log" 2>&1
}

expect_failure() {
  local name=$1 line=$2
  shift 2
  report "$name" "$@"
  local status=$?
  if [ $status -eq 0 ]; then
    miss "$name: the report passed"
  elif ! grep '^FAIL ' "$out/$name.log" | grep -qF -- "$line"; then
    miss "$name: not found: FAIL ... $line ($(grep -m 3 '^FAIL' "$out/$name.log"))"
  elif [ -e "$out/$name.view.txt" ]; then
    miss "$name: a view was written for a failing layout"
  else
    pass
  fi
}

# CLEAN LAYOUT
if report clean SPARE_DB="$layout"; then
  pass
else
  miss "clean: the report failed the unmodified layout: $(grep -m 3 '^FAIL' "$out/clean.log")"
fi

# BAD COPIES
# Each copy is written by the tool from the routed database and removed once
# its report has run, unless SPARE_BAD_KEEP is set.
bad_copy() {
  local name=$1 line=$2 case=$3 islands=$4
  shift 4
  if ! env SPARE_BAD_SOURCE="$layout" SPARE_BAD_DB="$out/$name.odb" SPARE_BAD_CASE=$case SPARE_BAD_ISLANDS="$islands" "$@" \
      "${timer[@]}" "$here/edit.tcl" > "$out/$name.edit.log" 2>&1; then
    miss "$name: no bad copy made: $(tail -2 "$out/$name.edit.log")"
    return
  fi
  expect_failure "$name" "$line" SPARE_DB="$out/$name.odb"
  [ -n "${SPARE_BAD_KEEP:-}" ] || rm -f "$out/$name.odb"
}

islands=$(awk '$1 == "island" { print $2 }' "$spare_list")
first=$(echo "$islands" | head -n 1)
last=$(echo "$islands" | tail -n 1)
if [ -z "$first" ]; then
  miss "no island in $spare_list"
  echo "$passed passed, $failed failed"
  exit 1
fi

bad_copy removed "$last: ${last}_flop_0 is missing from the layout" removed "$last"
bad_copy tie "${first}_flop_0/D is on " tie "$first"
bad_copy extra "${first}_nand2_extra is a spare cell that the spare list lacks" extra "$first"

# The first islands stand at the southwest corner of the core. Coverage is
# built 10 um inside the pitch, so one island alone can move without a
# cell falling beyond it: the first three move 1,000 um east.
corner=$(echo "$islands" | head -n 3 | tr '\n' ' ')
bad_copy moved "um from the nearest island" moved "$corner"

# Register file islands of fab_clk move onto the clock of a core_clk island
# there until only four are left, one fewer than the region needs.
fabric=$(awk '$1 == "island" && $3 == "registers" && $4 == "fab_clk" { print $2 }' "$spare_list")
core=$(awk '$1 == "island" && $3 == "registers" && $4 == "core_clk" { print $2; exit }' "$spare_list")
switched=$(echo "$fabric" | tail -n +5 | xargs)
if [ -z "$switched" ] || [ -z "$core" ]; then
  miss "clock: the list holds no core_clk island or at most four fab_clk islands in the register file"
else
  bad_copy clock "registers holds 4 fab_clk islands, fewer than 5" clock "$switched" SPARE_BAD_TARGET="$core"
  grep -qF "FAIL $(echo "$switched" | cut -d ' ' -f 1) is on core_clk, listed on fab_clk" "$out/clock.log" ||
    miss "clock: not found: FAIL ... is on core_clk, listed on fab_clk"
fi

bad_copy metal "u_regs.g_metal[3].u_metal_bit.u_high at " metal "$first" SPARE_BAD_METAL="u_regs.g_metal[3].u_metal_bit.u_high"

# BAD INPUTS
flop=$(awk -v island="$first" '$1 == "cell" && $2 == island "_flop_0" { print $2 }' "$spare_list")
grep -v "^  $flop\$" "$build/reports/scan_chains.txt" > "$out/scan_chains.txt"
expect_failure chain "$flop is in 0 scan chains" SPARE_DB="$layout" SPARE_CHAINS="$out/scan_chains.txt"

line=$(grep -n -m 1 '^island ' "$spare_list" | cut -d : -f 1)
sed "${line}s/^island /isle /" "$spare_list" > "$out/spare_list.txt"
expect_failure garbled "spare_list.txt line $line cannot be parsed" SPARE_DB="$layout" SPARE_LIST="$out/spare_list.txt"

expect_failure no_parasitics "cannot read $out/missing.spef" SPARE_DB="$layout" SPARE_SPEF="$out/missing.spef"

# A listed clock limit miss whose clock meets its limits is a stale row.
revision=${FLOW_REVISION:-base}
printf 'clock_limits_%s_final  a stale row\n' "$revision" > "$out/pending"
expect_failure stale_row "clock_limits_${revision}_final is listed in signoff/pending" SPARE_DB="$layout" \
  CLOCK_PENDING="$out/pending" CLOCK_INSERTION_LIMIT=100 CLOCK_SKEW_LIMIT=100

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
