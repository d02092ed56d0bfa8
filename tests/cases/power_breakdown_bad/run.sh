#!/bin/bash
# The power breakdown must pass a sign-off run as written and fail each bad copy of it.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
run=${POWER_RUN:-$root/build/signoff/base}
out=${POWER_BAD_DIR:-$root/build/power_breakdown_bad}
breakdown="python3 $root/scripts/power_breakdown.py"

passed=0
failed=0
pass() { passed=$((passed + 1)); }
miss() { failed=$((failed + 1)); echo "$1"; }

rm -rf "$out"
mkdir -p "$out"

# GOOD RUN
netlist=()
[ -f "$run/layout/final.v" ] && netlist=(--netlist "$run/layout/final.v")
if $breakdown "$run" "${netlist[@]}" > "$out/good.log" 2>&1 && grep -q '^power breakdown: PASS' "$out/good.log"; then
  pass
else
  miss "the good run failed: $(grep -m 3 '^FAIL' "$out/good.log")"
fi

# BAD COPIES
# Each copy links the run's files and replaces the one under test, cut short where the fault allows.
copy() {
  local name=$1
  mkdir -p "$out/$name/power" "$out/$name/activity"
  ln -s "$run/report.json" "$out/$name/report.json"
  ln -s "$run/power/instances.tsv" "$out/$name/power/instances.tsv"
  ln -s "$run/activity/activity.tcl" "$out/$name/activity/activity.tcl"
  rm "$out/$name/$2"
}

expect_failure() {
  local name=$1 line=$2
  $breakdown "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    miss "$name: the breakdown passed"
  elif [ $status -ne 1 ]; then
    miss "$name: exit $status, not 1 ($(tail -1 "$out/$name.log"))"
  elif ! grep '^FAIL ' "$out/$name.log" | grep -qF "$line"; then
    miss "$name: not found: FAIL ... $line ($(grep -m 1 '^FAIL' "$out/$name.log"))"
  else
    pass
  fi
  rm -rf "${out:?}/$name"
}

copy truncated power/instances.tsv
head -n 300000 "$run/power/instances.tsv" > "$out/truncated/power/instances.tsv"
expect_failure truncated "the instances add up to "

copy unparsed power/instances.tsv
head -n 2000 "$run/power/instances.tsv" | sed '1000s/\t[^\t]*$/\tnan/' > "$out/unparsed/power/instances.tsv"
expect_failure unparsed "instances.tsv: line 1000 cannot be parsed"

copy no_figure report.json
python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
del report["checks"]["power"]["figures"]["clock_power_mw"]
json.dump(report, open(sys.argv[2], "w"))' "$run/report.json" "$out/no_figure/report.json"
expect_failure no_figure "power figure clock_power_mw is missing"

copy group_changed report.json
python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
report["checks"]["power"]["figures"]["sequential_power_mw"]["value"] += 5.0
json.dump(report, open(sys.argv[2], "w"))' "$run/report.json" "$out/group_changed/report.json"
expect_failure group_changed "the groups add up to "

# The cut activity keeps the clock ports, every register clock pin but the first and the closing loop.
copy no_clock_pin activity/activity.tcl
first=$(grep -m 1 -E '_DFF[A-Z0-9_]*\.CLK\)"' "$run/activity/activity.tcl")
register=$(sed -E 's/^set "::so::activity\((.*)\.CLK\)".*/\1/; s/\\(.)/\1/g' <<< "$first")
{
  grep -E '^set "::so::activity\((core_clk|fab_clk)\)"' "$run/activity/activity.tcl"
  grep -F '.CLK)"' "$run/activity/activity.tcl" | grep -vxF "$first"
  sed -n '/^foreach /,$p' "$run/activity/activity.tcl"
} > "$out/no_clock_pin/activity/activity.tcl"
expect_failure no_clock_pin "register clock pin $register.CLK has no activity"

copy activity_cut activity/activity.tcl
head -n 1000 "$run/activity/activity.tcl" > "$out/activity_cut/activity/activity.tcl"
expect_failure activity_cut "activity.tcl ends without the loop that applies it"

copy no_file activity/activity.tcl
expect_failure no_file "cannot read $out/no_file/activity/activity.tcl"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
