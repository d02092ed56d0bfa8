#!/usr/bin/env python3
"""Check that the hand-off timing models of the three corners are each their own corner's.

A timing model written with several corners loaded takes the slow corner's clock-to-output into
the fast model, which hides hold misses at the chip level. This check reads the Liberty model of
each corner and fails unless, for every clock-to-output arc and every clock tree path of the
block, the fast model's smallest delay lies below the typical one's and the typical one's below
the slow one's. It also fails on a missing model, a model without such arcs, arcs that differ
between the models, or text it cannot parse.

usage: check_views.py VIEW_DIR [--design chirk_chest] [--report FILE]
"""
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("fast", "typ", "slow")
EDGE_TYPES = {"rising_edge", "falling_edge"}
TREE_TYPES = {"max_clock_tree_path", "min_clock_tree_path"}
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
TOKEN = re.compile(r"""
    (?P<space>\s+|/\*.*?\*/|\\\n)
  | (?P<group>[A-Za-z_][\w.]*\s*\((?P<gargs>[^()]*)\)\s*\{)
  | (?P<complex>[A-Za-z_][\w.]*\s*\((?P<cargs>(?:[^()"]|"[^"]*")*)\)\s*;?)
  | (?P<simple>[A-Za-z_][\w.]*\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;)
  | (?P<close>\})
""", re.S | re.X)


class ParseError(Exception):
    pass


def parse(text, path):
    """Liberty text as nested groups: {'name', 'args', 'attrs', 'complex', 'groups'}."""
    root = {"name": "", "args": "", "attrs": {}, "complex": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{path}:{line}: cannot parse {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup if match.lastgroup not in ("gargs", "cargs", "value") else None
        if match.group("space") is not None:
            continue
        if match.group("group") is not None:
            name = match.group("group").split("(")[0].strip()
            group = {"name": name, "args": match.group("gargs").strip().strip('"'),
                     "attrs": {}, "complex": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("close") is not None:
            if len(stack) == 1:
                raise ParseError(f"{path}: unbalanced closing brace")
            stack.pop()
        elif match.group("complex") is not None:
            name = match.group("complex").split("(")[0].strip()
            stack[-1]["complex"].setdefault(name, []).append(match.group("cargs"))
        elif match.group("simple") is not None:
            name = match.group("simple").split(":")[0].strip()
            stack[-1]["attrs"][name] = match.group("value").strip().strip('"')
        del kind
    if len(stack) != 1:
        raise ParseError(f"{path}: {len(stack) - 1} groups not closed at the end of the file")
    return root


def walk(group, name):
    for child in group["groups"]:
        if child["name"] == name:
            yield child
        yield from walk(child, name)


def read_arcs(path):
    """Map (pin, related pin, timing type, index) to the smallest delay in its tables."""
    root = parse(path.read_text(), path)
    arcs = {}
    for pin in walk(root, "pin"):
        count = {}
        for timing in (g for g in pin["groups"] if g["name"] == "timing"):
            kind = timing["attrs"].get("timing_type", "combinational")
            if kind not in EDGE_TYPES | TREE_TYPES:
                continue
            tables = ("cell_rise", "cell_fall") if kind in EDGE_TYPES else ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
            values = []
            for table in (g for g in timing["groups"] if g["name"] in tables):
                for entry in table["complex"].get("values", []):
                    values.extend(float(v) for v in NUMBER.findall(entry))
            if not values:
                raise ParseError(f"{path}: pin {pin['args']}: {kind} arc without delay values")
            key = (pin["args"], timing["attrs"].get("related_pin", ""), kind)
            index = count.get(key, 0)
            count[key] = index + 1
            arcs[key + (index,)] = min(values)
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view_dir")
    parser.add_argument("--design", default="chirk_chest")
    parser.add_argument("--report")
    args = parser.parse_args()
    lines = []
    failures = []
    models = {}
    for corner in CORNERS:
        path = Path(args.view_dir) / f"{args.design}_{corner}.lib"
        if not path.is_file():
            failures.append(f"missing timing model {path}")
            continue
        try:
            models[corner] = read_arcs(path)
        except (ParseError, ValueError) as error:
            failures.append(str(error))
            continue
        if not models[corner]:
            failures.append(f"{path}: no clock-to-output arc or clock tree path")
    if len(models) == len(CORNERS) and all(models.values()):
        keys = set(models["slow"])
        for corner in ("fast", "typ"):
            if set(models[corner]) != keys:
                failures.append(f"the {corner} model's arcs differ from the slow model's: "
                                f"{len(set(models[corner]) ^ keys)} arcs in only one of them")
        common = sorted(keys & set(models["fast"]) & set(models["typ"]))
        ratios = []
        for key in common:
            fast, typ, slow = (models[c][key] for c in CORNERS)
            name = f"{key[1]} -> {key[0]} ({key[2]} {key[3]})" if key[1] else f"{key[0]} ({key[2]} {key[3]})"
            if not fast < typ < slow:
                failures.append(f"{name}: fast {fast:.4f}, typ {typ:.4f}, slow {slow:.4f} ns not in corner order")
            if slow > 0:
                ratios.append((fast / slow, name, fast, typ, slow))
        outputs = sum(1 for key in common if key[2] in EDGE_TYPES)
        lines.append(f"arcs compared: {outputs} clock-to-output, {len(common) - outputs} clock tree paths")
        if ratios:
            ratios.sort()
            for label, entry in (("lowest", ratios[0]), ("highest", ratios[-1])):
                lines.append(f"{label} fast/slow ratio {entry[0]:.3f}: {entry[1]}: "
                             f"fast {entry[2]:.4f}, typ {entry[3]:.4f}, slow {entry[4]:.4f} ns")
    for failure in failures[:40]:
        lines.append(f"FAIL {failure}")
    if len(failures) > 40:
        lines.append(f"FAIL and {len(failures) - 40} more")
    lines.append("views: FAIL" if failures else "views: PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
