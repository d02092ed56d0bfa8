#!/bin/bash
# The release equivalence must find a copy of the RTL whose regressor copies each lane's delays in the
# cycle of the seed write, one cycle early, so that the last delay of a seeding is never copied.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
# The checker refuses paths through a link, and build/ may be one.
mkdir -p "$root/build"
work=$(cd "$root/build" && pwd -P)/equiv_release_bad
rm -rf "$work"
mkdir -p "$work/src"
cd "$root"
cp -r --parents design.json rtl "$work/src"

file=$work/src/rtl/chest_regressor.sv
sed -i 's/\.enable      (delay_written\[lane\]),/.enable      (seed_tap_valid[lane]),/' "$file"
if [ "$(grep -c -F '.enable      (seed_tap_valid[lane]),' "$file")" != 1 ]; then
  echo "equiv_release_bad: the delay gate's enable was not found in $file"
  exit 1
fi

files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' "$work/src")
make --no-print-directory SYNTH_COPY_DIR="$work" RTL_COPY_FILES="$files" synth-copy > "$work/synth.log" 2>&1 || {
  tail -5 "$work/synth.log"
  echo "equiv_release_bad: the bad copy did not synthesize"
  exit 1
}

make --no-print-directory EQUIV_RELEASE_NETLIST="$work/chirk_chest.synth.v" EQUIV_RELEASE_STAGES="$work/stages" \
  EQUIV_RELEASE_DIR="$work/equiv" RELEASE_1_1_DIR="$work/release_1_1" equiv-release > "$work/equiv.log" 2>&1
status=$(cat "$work/equiv/exit_status" 2>/dev/null || echo none)
tail -3 "$work/equiv.log"

# Only a difference counts (exit 1), since an undecided proof shows nothing.
if [ "$status" = 1 ]; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "equiv_release_bad: the proof ended with $status, not with a difference"
echo "0 passed, 1 failed"
exit 1
