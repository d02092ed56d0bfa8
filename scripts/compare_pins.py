#!/usr/bin/env python3
import argparse
import sys

KEPT_EDGES = ("west", "north", "south")
CLOCK_ENTRY = "core_clk"
SUPPLY_USES = ("POWER", "GROUND")
PLACEMENTS = ("PLACED", "FIXED", "COVER")


class ParseError(Exception):
    pass


# DEF READING
# Only the header and the PINS section are read, so the file is streamed and left at END PINS.
def read_def(path):
    units = None
    die = None
    statements = []
    count = None
    in_pins = False
    current = []
    try:
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if not in_pins:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[0] == "DIEAREA":
                        die = die_box(words, path)
                    elif words[0] == "PINS":
                        count = int(words[1])
                        in_pins = True
                    continue
                if words[:2] == ["END", "PINS"]:
                    break
                current.extend(words)
                if current and current[-1] == ";":
                    statements.append(current[:-1])
                    current = []
                elif current and current[-1].endswith(";"):
                    current[-1] = current[-1][:-1]
                    statements.append(current)
                    current = []
            else:
                if in_pins:
                    raise ParseError("%s: no END PINS" % path)
    except OSError as error:
        raise ParseError("cannot read %s (%s)" % (path, error.strerror))
    except ValueError as error:
        raise ParseError("%s: %s" % (path, error))
    if units is None:
        raise ParseError("%s: no UNITS DISTANCE MICRONS" % path)
    if die is None:
        raise ParseError("%s: no DIEAREA" % path)
    if count is None:
        raise ParseError("%s: no PINS section" % path)
    if current:
        raise ParseError("%s: pin statement without its ';'" % path)

    pins = {}
    for words in statements:
        pin = parse_pin(words, path)
        if pin["name"] in pins:
            raise ParseError("%s: pin %s appears twice" % (path, pin["name"]))
        pins[pin["name"]] = pin
    if len(pins) != count:
        raise ParseError("%s: PINS %d but %d pins read" % (path, count, len(pins)))
    return {"path": path, "units": units, "die": [value / units for value in die],
            "pins": {name: finish_pin(pin, units, path) for name, pin in pins.items()}}


def die_box(words, path):
    if words[-1] != ";":
        raise ParseError("%s: DIEAREA without its ';'" % path)
    points = read_points(words[1:-1], path, "DIEAREA")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    corners = {(box[0], box[1]), (box[2], box[3]), (box[0], box[3]), (box[2], box[1])}
    if len(points) not in (2, 4) or (len(points) == 4 and set(points) != corners):
        raise ParseError("%s: DIEAREA is not a rectangle" % path)
    return box


def read_points(words, path, where):
    points = []
    index = 0
    while index < len(words):
        if words[index] != "(":
            raise ParseError("%s: %s: expected '(' at '%s'" % (path, where, words[index]))
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise ParseError("%s: %s: unclosed point" % (path, where))
        try:
            points.append((int(words[index + 1]), int(words[index + 2])))
        except ValueError:
            raise ParseError("%s: %s: bad point ( %s %s )" % (path, where, words[index + 1], words[index + 2]))
        index += 4
    return points


# PIN STATEMENTS
# A pin is "- NAME + NET N ... [+ PORT] + LAYER L ( x y ) ( x y ) + PLACED ( x y ) ORIENT", one
# group of shapes and one placement a port. Keywords that carry no geometry are skipped.
def parse_pin(words, path):
    if len(words) < 2 or words[0] != "-":
        raise ParseError("%s: a pin statement starts with '%s'" % (path, " ".join(words[:3])))
    name = words[1]
    pin = {"name": name, "direction": "", "use": "SIGNAL", "special": False, "ports": []}
    groups = []
    for word in words[2:]:
        if word == "+":
            groups.append([])
        elif not groups:
            raise ParseError("%s: pin %s: '%s' before the first '+'" % (path, name, word))
        else:
            groups[-1].append(word)

    port = None
    for group in groups:
        if not group:
            raise ParseError("%s: pin %s: empty '+'" % (path, name))
        keyword, arguments = group[0], group[1:]
        where = "pin %s" % name
        if keyword == "USE":
            pin["use"] = arguments[0] if arguments else ""
        elif keyword == "DIRECTION":
            pin["direction"] = arguments[0] if arguments else ""
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            port["shapes"].append(parse_shape(keyword, arguments, path, where))
        elif keyword in PLACEMENTS:
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            points = read_points(arguments[:4], path, where)
            if len(points) != 1 or len(arguments) != 5:
                raise ParseError("%s: %s: bad %s" % (path, where, keyword))
            port["placement"] = (points[0], arguments[4])
            port["status"] = keyword
    return pin


def parse_shape(keyword, arguments, path, where):
    if not arguments:
        raise ParseError("%s: %s: %s without a layer" % (path, where, keyword))
    layer = arguments[0]
    rest = arguments[1:]
    while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        rest = rest[2:]
    if keyword == "VIA":
        points = read_points(rest, path, where)
        if len(points) != 1:
            raise ParseError("%s: %s: bad VIA" % (path, where))
        return ("VIA " + layer, ((points[0][0], points[0][1]),))
    points = read_points(rest, path, where)
    if keyword == "LAYER" and len(points) != 2:
        raise ParseError("%s: %s: LAYER %s needs two points" % (path, where, layer))
    if keyword == "POLYGON" and len(points) < 3:
        raise ParseError("%s: %s: POLYGON %s needs three points" % (path, where, layer))
    return (layer, tuple(points))


# Orientations turn the shapes about the pin's origin.
TURNS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def finish_pin(pin, units, path):
    shapes = []
    xs = []
    ys = []
    for port in pin["ports"]:
        if port["placement"] is None:
            if pin["use"] in SUPPLY_USES:
                continue
            raise ParseError("%s: pin %s has a port that is not placed" % (path, pin["name"]))
        (origin_x, origin_y), orientation = port["placement"]
        if orientation not in TURNS:
            raise ParseError("%s: pin %s: unknown orientation %s" % (path, pin["name"], orientation))
        turn = TURNS[orientation]
        for layer, points in port["shapes"]:
            turned = [turn(x, y) for x, y in points]
            if layer.startswith("VIA ") or len(turned) > 2:
                shape = tuple(turned)
            else:
                (x1, y1), (x2, y2) = turned
                shape = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                turned = [(x1, y1), (x2, y2)]
            shapes.append((layer, shape))
            xs.extend(origin_x + x for x, _ in turned)
            ys.extend(origin_y + y for _, y in turned)
    pin["shape"] = sorted(shapes)
    pin["layers"] = sorted({layer for layer, _ in shapes})
    if xs:
        pin["box"] = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
        pin["centre"] = ((min(xs) + max(xs)) / 2 / units, (min(ys) + max(ys)) / 2 / units)
    elif pin["use"] not in SUPPLY_USES:
        raise ParseError("%s: pin %s has no shape" % (path, pin["name"]))
    return pin


# EDGES
# A pin belongs to the die edge nearest to its shapes, and must touch it.
def edge_of(pin, die):
    x_low, y_low, x_high, y_high = pin["box"]
    distances = {
        "west": abs(x_low - die[0]), "east": abs(die[2] - x_high),
        "south": abs(y_low - die[1]), "north": abs(die[3] - y_high),
    }
    nearest = min(distances.values())
    edges = [edge for edge, distance in distances.items() if distance == nearest]
    if nearest > 1e-6 or len(edges) != 1:
        return None
    return edges[0]


def same(first, second):
    return abs(first - second) < 0.5e-3


def micron(value):
    return "%.3f" % value


def compare(base, strip):
    failures = []
    rows = []
    base_pins = base["pins"]
    strip_pins = strip["pins"]
    if base["die"][0] != strip["die"][0] or base["die"][1] != strip["die"][1] or base["die"][3] != strip["die"][3]:
        failures.append("die: the strip keeps the base's west, south and north edges, found %s against %s"
                        % (strip["die"], base["die"]))
    if base["units"] != strip["units"]:
        failures.append("units: %d a micron in the base, %d in the strip, so shapes cannot be compared"
                        % (base["units"], strip["units"]))
    strip_width = strip["die"][2]

    names = sorted(set(base_pins) | set(strip_pins))
    supply = [name for name in names if (base_pins.get(name) or strip_pins.get(name))["use"] in SUPPLY_USES]
    for name in names:
        if name not in strip_pins:
            failures.append("%s: missing from the strip layout" % name)
        elif name not in base_pins:
            failures.append("%s: missing from the base layout" % name)

    east = []
    for name in names:
        if name in supply or name not in base_pins or name not in strip_pins:
            continue
        old = base_pins[name]
        new = strip_pins[name]
        old_edge = edge_of(old, base["die"])
        new_edge = edge_of(new, strip["die"])
        move = (new["centre"][0] - old["centre"][0], new["centre"][1] - old["centre"][1])
        rows.append((name, old_edge or "none", "/".join(old["layers"]), old["centre"],
                     new_edge or "none", "/".join(new["layers"]), new["centre"], move))

        if old_edge is None:
            failures.append("%s: on no edge of the base die" % name)
            continue
        if new_edge is None:
            failures.append("%s: on no edge of the strip die" % name)
        if old["layers"] != new["layers"]:
            failures.append("%s: layer %s in the base, %s in the strip" % (name, "/".join(old["layers"]),
                                                                         "/".join(new["layers"])))
        elif old["shape"] != new["shape"]:
            failures.append("%s: shape %s in the base, %s in the strip (database units)"
                            % (name, old["shape"], new["shape"]))
        if new_edge in ("north", "south") and new["box"][2] > strip_width + 1e-6:
            failures.append("%s: %s pin at x = %s um beyond the strip die width of %s um"
                            % (name, new_edge, micron(new["centre"][0]), micron(strip_width)))

        if old_edge in KEPT_EDGES or name == CLOCK_ENTRY:
            if not (same(move[0], 0) and same(move[1], 0)):
                kind = "clock entry" if name == CLOCK_ENTRY else old_edge + " pin"
                failures.append("%s: %s moved by (%s, %s) um" % (name, kind, micron(move[0]), micron(move[1])))
            elif new_edge != old_edge:
                failures.append("%s: on the %s edge in the base, %s in the strip" % (name, old_edge, new_edge))
        else:
            east.append(name)
            if new_edge not in (None, "east"):
                failures.append("%s: east pin on the %s edge in the strip" % (name, new_edge))

    failures.extend(compare_east(east, base, strip))
    return rows, supply, east, failures


# EAST PINS
# Order runs south to north. Spacing is the gap to the next pin and the depth from the east edge.
def compare_east(east, base, strip):
    failures = []
    if not east:
        return ["east: the base layout has no east pin"]
    order = {}
    for revision, layout in (("base", base), ("strip", strip)):
        order[revision] = sorted(east, key=lambda name: (layout["pins"][name]["centre"][1], name))
    if order["base"] != order["strip"]:
        for index, (old, new) in enumerate(zip(order["base"], order["strip"])):
            if old != new:
                failures.append("east: out of order from place %d, %s in the base and %s in the strip"
                                % (index + 1, old, new))
                break
    for lower, upper in zip(order["base"], order["base"][1:]):
        gaps = [layout["pins"][upper]["centre"][1] - layout["pins"][lower]["centre"][1] for layout in (base, strip)]
        if not same(*gaps):
            failures.append("east: spacing %s to %s %s um in the base, %s um in the strip"
                            % (lower, upper, micron(gaps[0]), micron(gaps[1])))
    for name in order["base"]:
        depths = [layout["die"][2] - layout["pins"][name]["centre"][0] for layout in (base, strip)]
        if not same(*depths):
            failures.append("east: %s stands %s um from the east edge in the base, %s um in the strip"
                            % (name, micron(depths[0]), micron(depths[1])))
    return failures


# REPORT
def write_report(path, base, strip, rows, supply, east, failures):
    lines = []
    if base and strip:
        lines.append("base  %s, die %s x %s um" % (base["path"], micron(base["die"][2] - base["die"][0]),
                                                   micron(base["die"][3] - base["die"][1])))
        lines.append("strip %s, die %s x %s um (%.2f%% of the base width)"
                     % (strip["path"], micron(strip["die"][2] - strip["die"][0]),
                        micron(strip["die"][3] - strip["die"][1]),
                        100.0 * (strip["die"][2] - strip["die"][0]) / (base["die"][2] - base["die"][0])))
        lines.append("%d signal pins compared, %d of them east pins; supply pins not compared: %s"
                     % (len(rows), len(east), ", ".join(supply) or "none"))
        lines.append("")
        lines.append("%-16s %-6s %-7s %10s %10s   %-6s %-7s %10s %10s   %9s %9s"
                     % ("pin", "edge", "layer", "base_x", "base_y", "edge", "layer", "strip_x", "strip_y",
                        "move_x", "move_y"))
        for name, old_edge, old_layer, old_centre, new_edge, new_layer, new_centre, move in rows:
            lines.append("%-16s %-6s %-7s %10s %10s   %-6s %-7s %10s %10s   %9s %9s"
                         % (name, old_edge, old_layer, micron(old_centre[0]), micron(old_centre[1]),
                            new_edge, new_layer, micron(new_centre[0]), micron(new_centre[1]),
                            micron(move[0]), micron(move[1])))
        lines.append("")
    lines.extend("FAIL " + failure for failure in failures)
    lines.append("pin placement: %s" % ("FAIL, %d findings" % len(failures) if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    if path:
        with open(path, "w") as report:
            report.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Compares the pins of the base and strip layouts.")
    parser.add_argument("base_def")
    parser.add_argument("strip_def")
    parser.add_argument("--report", help="file for the pin-placement report")
    arguments = parser.parse_args()

    base = strip = None
    rows, supply, east = [], [], []
    try:
        base = read_def(arguments.base_def)
        strip = read_def(arguments.strip_def)
        rows, supply, east, failures = compare(base, strip)
    except ParseError as error:
        base = strip = None
        failures = [str(error)]

    write_report(arguments.report, base, strip, rows, supply, east, failures)
    for failure in failures:
        print("FAIL " + failure)
    print("pin placement: %s, %d pins" % ("FAIL" if failures else "PASS", len(rows)))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
