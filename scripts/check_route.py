#!/usr/bin/env python3
"""Fails on router DRC violations, antenna violations or negative slack of the routed layout unless signoff/pending lists them."""
import os
import re
import sys

PATTERNS = {
    "setup": r"setup WNS (-?[0-9.]+) ns, TNS (-?[0-9.]+) ns",
    "hold": r"hold WNS (-?[0-9.]+) ns, TNS (-?[0-9.]+) ns",
    "drc_report": r"router DRC report (\S+)",
    "antennas": r"antenna violations ([0-9]+)",
}


def read_summary(path):
    found = {}
    for line in open(path):
        for key, pattern in PATTERNS.items():
            match = re.fullmatch(pattern, line.strip())
            if match:
                found[key] = match.groups()
    missing = [key for key in PATTERNS if key not in found]
    if missing:
        sys.exit("check_route: %s has no line for %s" % (path, ", ".join(missing)))
    return found


def count_violations(path):
    # Every top-level line must open a violation; anything else is a format this script does not know.
    count = 0
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line[0] in " \t":
            continue
        if not line.startswith("violation type:"):
            sys.exit("check_route: unknown line %d in %s: %s" % (number, path, line.rstrip()))
        count += 1
    return count


def pending_keys(path):
    if not os.path.exists(path):
        return set()
    return {line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")}


def main():
    summary, pending = sys.argv[1], sys.argv[2]
    if not os.path.exists(summary):
        sys.exit("check_route: %s is missing" % summary)
    found = read_summary(summary)
    report = os.path.join(os.path.dirname(summary), found["drc_report"][0])
    if not os.path.exists(report):
        sys.exit("check_route: %s is missing" % report)
    figures = {
        "route_setup": float(found["setup"][0]),
        "route_hold": float(found["hold"][0]),
        "route_drc": count_violations(report),
        "route_antennas": int(found["antennas"][0]),
    }
    listed = pending_keys(pending)
    failed = False
    for key, value in figures.items():
        bad = value < 0 if key in ("route_setup", "route_hold") else value > 0
        state = "miss, listed as pending" if bad and key in listed else "FAIL" if bad else "ok"
        failed = failed or (bad and key not in listed)
        print("%-15s %10s  %s" % (key, value, state))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
