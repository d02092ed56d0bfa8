#!/usr/bin/env python3
"""Write a copy of a flat netlist with one functional change."""
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(sg13g2_\w+)[ \t]+(\\\S+ |\w+)[ \t]*\((.*?)\);[ \t]*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^(){}\s]*)\s*\)")


def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        found[match.group(2).strip()] = (match.group(1), pins, match)
    return found


def readers(found):
    loads = {}
    for name, (cell, pins, _) in found.items():
        for pin, net in pins.items():
            if net:
                loads.setdefault(net, []).append((name, pin))
    return loads


def is_flop(cell):
    return re.fullmatch(r"sg13g2_sdfrbpq?_\d", cell) is not None


# AND TO OR
# The first two-input AND, in name order of the register that it feeds, whose output is one register's D alone.
def and_to_or(text, spares):
    found = instances(text)
    loads = readers(found)
    choices = []
    for name, (cell, pins, match) in found.items():
        if not re.fullmatch(r"sg13g2_and2_\d", cell) or name in spares:
            continue
        sinks = [sink for sink in loads.get(pins.get("X"), []) if sink[0] != name]
        if len(sinks) == 1 and sinks[0][1] == "D" and is_flop(found[sinks[0][0]][0]):
            choices.append((sinks[0][0], name))
    if not choices:
        sys.exit("mutate: no two-input AND drives a register's D alone")
    register, name = min(choices)
    cell, _, match = found[name]
    start = match.start(1)
    print("%s: %s becomes %s, on the D of %s" % (name, cell, cell.replace("and2", "or2"), register))
    return text[:start] + cell.replace("and2", "or2") + text[match.end(1):]


# SPARE FLOP ON D
# The register that drives PORT, through buffers at most, takes the output of the first spare flop of the list
# as its D.
def spare_on_d(text, spares, port):
    found = instances(text)
    drivers = {}
    for name, (cell, pins, _) in found.items():
        for pin in ("X", "Q"):
            if pins.get(pin):
                drivers[pins[pin]] = name
    register = drivers.get(port)
    while register and re.fullmatch(r"sg13g2_buf_\d+", found[register][0]):
        register = drivers.get(found[register][1]["A"])
    if not register or not is_flop(found[register][0]) or register in spares:
        sys.exit("mutate: no functional register drives %s" % port)
    spare = next((name for name in spares if name in found and is_flop(found[name][0])), None)
    if spare is None:
        sys.exit("mutate: no spare flop of the list is in the netlist")
    net = found[spare][1]["Q"]
    cell, pins, match = found[register]
    body = match.group(3)
    old = ".D(%s%s)" % (pins["D"], " " if pins["D"].startswith("\\") else "")
    if body.count(old) != 1:
        sys.exit("mutate: the D pin of %s was not found once" % register)
    print("%s: D moves from %s to %s, the output of %s" % (register, pins["D"], net, spare))
    return text[:match.start(3)] + body.replace(old, ".D(%s)" % net) + text[match.end(3):]


def main():
    if len(sys.argv) not in (5, 6) or sys.argv[1] not in ("and_to_or", "spare_on_d"):
        sys.exit("usage: mutate.py and_to_or|spare_on_d IN.v SPARE_LIST OUT.v [PORT]")
    case, source, spare_list, target = sys.argv[1:5]
    spares = [line.split()[1] for line in open(spare_list) if line.startswith("cell ")]
    if not spares:
        sys.exit("mutate: no cell in %s" % spare_list)
    text = open(source).read()
    if case == "and_to_or":
        text = and_to_or(text, set(spares))
    elif len(sys.argv) == 6:
        text = spare_on_d(text, spares, sys.argv[5])
    else:
        sys.exit("mutate: spare_on_d needs a port")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
