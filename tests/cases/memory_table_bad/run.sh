#!/bin/bash
# The memory table check must pass a layout that keeps the table's memories and fail each bad copy of it.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
table=${MEMORY_TABLE:?MEMORY_TABLE must name a memory table}
layout=${MEMORY_TABLE_DEF:?MEMORY_TABLE_DEF must name a layout whose memories match the table}
out=${MEMORY_BAD_DIR:-$root/build/memory_table_bad}
check="python3 $root/scripts/memory_table.py --check"

passed=0
failed=0
pass() { passed=$((passed + 1)); }
miss() { failed=$((failed + 1)); echo "$1"; }

rm -rf "$out"
mkdir -p "$out"

# CLEAN LAYOUT
# The copies keep the header and the COMPONENTS section, which is all that the check reads.
if $check "$table" "$layout" > "$out/layout.log" 2>&1; then
  pass
else
  miss "layout: the check failed: $(grep -m 3 '^FAIL' "$out/layout.log")"
fi
{ sed -n '1,/^DIEAREA/p; /^COMPONENTS /,/^END COMPONENTS/p' "$layout"; echo "END DESIGN"; } > "$out/clean.def"
if $check "$table" "$out/clean.def" > "$out/clean.log" 2>&1; then
  pass
else
  miss "clean: the check failed: $(grep -m 3 '^FAIL' "$out/clean.log")"
fi

# BAD COPIES
# Each copy changes one memory line of the clean copy; the check must fail and name the memory.
expect_failure() {
  local name=$1 memory=$2 against=${3:-$table}
  $check "$against" "$out/$name.def" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    miss "$name: the check passed"
  elif ! grep '^FAIL ' "$out/$name.log" | grep -qF "$memory"; then
    miss "$name: not found: FAIL $memory ($(grep -m 3 '^FAIL' "$out/$name.log"))"
  else
    pass
  fi
}

# The first memory of the table, and its line in the layout.
memory=$(awk -F'\t' 'NR > 1 && $1 != "units" && $1 != "name" && $1 !~ /^#/ { print $1; exit }' "$table")
if [ -z "$memory" ]; then
  miss "no memory in $table"
else
  edit() {
    local name=$1 expression=$2
    python3 - "$out/clean.def" "$out/$name.def" "$memory" "$expression" <<'PY'
import re, sys
source, target, memory, expression = sys.argv[1:]
text = open(source).read()
start = text.index("- %s " % memory)
end = text.index(";", start)
component = text[start:end]
changed = eval(expression)
if changed == component:
    sys.exit("the edit changed nothing")
open(target, "w").write(text[:start] + changed + text[end:])
PY
  }
  # One site (0.48 um) east.
  edit site_east 're.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", lambda m: "( %d %s )" % (int(m.group(1)) + 480, m.group(2)), component)' &&
    expect_failure site_east "$memory"
  # One row (3.78 um) north.
  edit row_north 're.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", lambda m: "( %s %d )" % (m.group(1), int(m.group(2)) + 3780), component)' &&
    expect_failure row_north "$memory"
  # Mirrored.
  edit mirrored 're.sub(r"\)\s*(N|FS)\b", lambda m: ") " + ("FS" if m.group(1) == "N" else "N"), component)' &&
    expect_failure mirrored "$memory"
  # Left to the placer.
  edit placed 'component.replace("FIXED", "PLACED").replace("FIRM", "PLACED")' &&
    expect_failure placed "$memory"
  # Another master.
  edit master 're.sub(r"RM_IHPSG13_(1P|2P)_256x(32|64)", lambda m: "RM_IHPSG13_%s_256x%s" % (m.group(1), "16" if m.group(2) != "16" else "8"), component, count=1)' &&
    expect_failure master "$memory"
  # Renamed, so the table's memory is missing and the layout has one the table lacks.
  edit renamed 'component.replace(memory, memory + "_moved", 1)' &&
    expect_failure renamed "$memory"
  # A table without the memory.
  grep -vF "$memory	" "$table" > "$out/short.tsv"
  cp "$out/clean.def" "$out/short_table.def"
  expect_failure short_table "$memory" "$out/short.tsv"
fi

echo "memory table bad cases: $passed passed, $failed missed"
[ $failed -eq 0 ]
