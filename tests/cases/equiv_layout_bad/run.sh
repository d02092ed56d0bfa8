#!/bin/bash
# The layout proof must find each bad copy of the routed netlist different, through the same make rule.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
revision=${FLOW_REVISION:-base}
build=${FLOW_BUILD_DIR:-$root/build/flow/$revision}
source=${EQUIV_LAYOUT_BAD_SOURCE:-$build/final.v}
spare_list=${EQUIV_LAYOUT_BAD_SPARES:-$build/reports/spare_list.txt}
# The checker refuses paths through a link, and build/ may be one.
mkdir -p "${EQUIV_LAYOUT_BAD_DIR:-$build/equiv_layout_bad}"
work=$(cd "${EQUIV_LAYOUT_BAD_DIR:-$build/equiv_layout_bad}" && pwd -P)

passed=0
failed=0

# The register behind hrdata[8] reads 1 at REVISION and 0 at an unused address, so a constant on its D shows
# in the data phase of a read.
for case in and_to_or "spare_on_d hrdata[8]"; do
  read -r case port <<< "$case"
  rm -rf "$work/$case" "$work/$case.v"
  if ! python3 "$here/mutate.py" "$case" "$source" "$spare_list" "$work/$case.v" ${port:+"$port"} > "$work/$case.mutate.log" 2>&1; then
    failed=$((failed + 1))
    echo "$case: no bad copy made: $(tail -1 "$work/$case.mutate.log")"
    continue
  fi
  echo "$case: $(cat "$work/$case.mutate.log")"

  start=$SECONDS
  make --no-print-directory -C "$root" LAYOUT_NETLIST="$work/$case.v" EQUIV_LAYOUT_DIR="$work/$case" equiv-layout \
    > "$work/$case.log" 2>&1
  status=$(cat "$work/$case/exit_status" 2>/dev/null || echo none)

  # Only a difference counts (exit 1), since an undecided proof shows nothing.
  if [ "$status" = 1 ]; then
    passed=$((passed + 1))
    echo "$case: different after $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "$case: the proof ended with $status, not with a difference"
    tail -3 "$work/$case.log"
  fi
  rm -f "$work/$case.v"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
