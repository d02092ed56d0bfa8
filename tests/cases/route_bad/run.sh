#!/bin/bash
# The routed-layout check must fail on each broken summary or report and pass a clean one.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
: > "$out/clean.rpt"
cp "$here/violations.rpt" "$out/violations.rpt"
printf 'violation type: Short\nsomething else\n' > "$out/unknown.rpt"
: > "$out/pending"

summary() {
  printf 'setup WNS %s ns, TNS 0.000 ns\nhold WNS %s ns, TNS 0.000 ns\nrouter DRC report %s\nantenna violations %s\n' "$@"
}

passed=0
failed=0
expect() {
  local want=$1 name=$2
  python3 "$root/scripts/check_route.py" "$out/$name.txt" "$out/pending" > "$out/$name.log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "$name: expected $want"
    cat "$out/$name.log"
  fi
}

summary 0.010 0.020 clean.rpt 0 > "$out/clean.txt"
summary -0.010 0.020 clean.rpt 0 > "$out/setup.txt"
summary 0.010 -0.020 clean.rpt 0 > "$out/hold.txt"
summary 0.010 0.020 violations.rpt 0 > "$out/drc.txt"
summary 0.010 0.020 unknown.rpt 0 > "$out/unknown.txt"
summary 0.010 0.020 missing.rpt 0 > "$out/missing.txt"
summary 0.010 0.020 clean.rpt 3 > "$out/antennas.txt"
head -2 "$out/clean.txt" > "$out/short.txt"
expect pass clean
expect fail setup
expect fail hold
expect fail drc
expect fail unknown
expect fail missing
expect fail antennas
expect fail short

# A listed miss passes.
echo "route_drc  a listed miss" > "$out/pending"
expect pass drc

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
