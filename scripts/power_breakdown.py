#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys

GROUPS = (
    ("clock network", "clock_power_mw"),
    ("registers", "sequential_power_mw"),
    ("logic", "combinational_power_mw"),
    ("memories", "macro_power_mw"),
)
OPTIONAL_GROUPS = (("pads", "pad_power_mw"),)
REQUIRED_FIGURES = ("power_mw", "leakage_power_mw") + tuple(key for _, key in GROUPS)
TOLERANCE = 0.005
CLOCK_PORTS = ("core_clk", "fab_clk")
CORE_CLOCK = "core_clk"

RATE_BINS = (
    ("every cycle (>= 99%)", 0.99, None),
    ("70 to 99%", 0.70, 0.99),
    ("1 to 70%", 0.01, 0.70),
    ("under 1%", None, 0.01),
)

REGISTER_CELL = re.compile(r"sg13g2_\w*df\w*$")
GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
MACRO_CELL = re.compile(r"RM_")
PHYSICAL_CELL = re.compile(r"sg13g2_(fill|decap|antenna)\w*$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_INPUTS = {"X": "A", "Y": "A", "GCLK": "CLK"}

CHANNEL_UNITS = {
    "u_rx_buffer": "rx buffer", "u_ref_buffer": "reference buffer", "u_regressor": "regressor",
    "u_seed": "seeding", "u_sched": "scheduler", "u_output": "output",
    "u_sample_memory": "sample memory", "u_reference_memory": "reference memory", "u_tap_memory": "tap memory",
}
LANE_UNITS = {"u_sequencer": "sequencer", "u_recip": "reciprocal"}
CLOCK_TREE = "clock tree"
SPARES = "spares"
PORTS = "ports"
PHYSICAL = "fill and antenna cells"
UNASSIGNED = "logic without hierarchy"


class BreakdownError(Exception):
    pass


def milliwatts(value):
    return "%.3f" % (value * 1e3)


# INPUTS
def read_figures(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except OSError as error:
        raise BreakdownError("cannot read %s (%s)" % (path, error.strerror))
    except ValueError as error:
        raise BreakdownError("%s is not JSON (%s)" % (path, error))
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise BreakdownError("%s has no power check" % path)
    figures = {}
    for key in REQUIRED_FIGURES + tuple(key for _, key in OPTIONAL_GROUPS):
        entry = power.get("figures", {}).get(key)
        value = entry.get("value") if isinstance(entry, dict) else None
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            if key in REQUIRED_FIGURES:
                raise BreakdownError("%s: power figure %s is missing" % (path, key))
            continue
        figures[key] = float(value)
    total = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    if not total:
        raise BreakdownError("%s: power check has no item 'total'" % path)
    return report.get("name", "?"), total[0], figures


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    try:
        with open(path) as source:
            first = source.readline().rstrip("\n").split("\t")
            if first != header:
                raise BreakdownError("%s: line 1 is not the header %s" % (path, " ".join(header)))
            for number, line in enumerate(source, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise BreakdownError("%s: line %d cannot be parsed: %s" % (path, number, line.strip()[:120]))
                try:
                    internal, switching, leakage, total = (float(value) for value in fields[2:])
                    if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                        raise ValueError
                except ValueError:
                    raise BreakdownError("%s: line %d cannot be parsed: %s" % (path, number, line.strip()[:120]))
                if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                    raise BreakdownError("%s: line %d: internal, switching and leakage do not add up to total"
                                         % (path, number))
                if fields[0] in instances:
                    raise BreakdownError("%s: line %d: instance %s appears twice" % (path, number, fields[0]))
                instances[fields[0]] = (fields[1], total, leakage)
    except OSError as error:
        raise BreakdownError("cannot read %s (%s)" % (path, error.strerror))
    if not instances:
        raise BreakdownError("%s has no instances" % path)
    return instances


# The activity file ends with the Tcl loop that applies it. A file without that loop was cut short.
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    complete = False
    try:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                line = line.rstrip("\n")
                if line.startswith("foreach "):
                    complete = True
                    break
                match = ACTIVITY_LINE.match(line)
                if not match:
                    raise BreakdownError("%s: line %d cannot be parsed: %s" % (path, number, line[:120]))
                try:
                    rate = float(match.group(2))
                    if not math.isfinite(rate) or rate < 0:
                        raise ValueError
                except ValueError:
                    raise BreakdownError("%s: line %d cannot be parsed: %s" % (path, number, line[:120]))
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = rate
    except OSError as error:
        raise BreakdownError("cannot read %s (%s)" % (path, error.strerror))
    if not complete:
        raise BreakdownError("%s ends without the loop that applies it, so it was cut short" % path)
    for port in CLOCK_PORTS:
        if not activity.get(port):
            raise BreakdownError("%s: no activity for the clock port %s" % (path, port))
    return activity


# NETLIST
# Only cell instances are read. Names lose their escapes, as in the instance table.
STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
SKIPPED = ("module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1")


def bare(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise BreakdownError("cannot read %s (%s)" % (path, error.strerror))
    cells = {}
    ports = set()
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("output", "inout"):
            ports.update(bare(name) for name in re.sub(r"\[[^]]*\]", " ", words[1]).split(","))
        if words[0] in SKIPPED or words[0].startswith("//"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise BreakdownError("%s: cannot parse the statement '%s'" % (path, " ".join(statement.split())[:120]))
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            nets = net.strip("{}").split(",") if net.startswith("{") else [net]
            pins[pin] = [bare(name) for name in nets if name.strip()]
        cells[bare(match.group(2))] = (match.group(1), pins)
    if not cells:
        raise BreakdownError("%s has no cell instances" % path)
    return cells, ports


def is_output(cell, pin):
    return pin in OUTPUT_PINS or (MACRO_CELL.match(cell) is not None and "DOUT" in pin)


def connectivity(cells):
    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if is_output(cell, pin):
                    drivers[net] = (name, pin)
                else:
                    sinks[net].append(name)
    return drivers, sinks


# UNITS
def unit_of(name, cell):
    # Spare islands and the spare tap gates with their ties and drivers
    if name.startswith("spare_"):
        return SPARES
    if name.startswith("clkbuf_") or name.startswith("clock_"):
        return CLOCK_TREE
    lane = re.match(r"g_lane\[(\d+)\]\.u_lane\.(g_column\[(\d+)\]\.u_column\.|(\w+)\.)?", name)
    if lane:
        if lane.group(3) is not None:
            return "lane %s column %s" % (lane.group(1), lane.group(3))
        return "lane %s %s" % (lane.group(1), LANE_UNITS.get(lane.group(4), "rest"))
    channel = re.match(r"g_channel\[(\d+)\]\.(\w+)\.", name)
    if channel:
        return "channel %s %s" % (channel.group(1), CHANNEL_UNITS.get(channel.group(2), "rest"))
    if name.startswith("u_regs."):
        return "register file"
    if name.startswith("u_core_reset."):
        return "core reset"
    if PHYSICAL_CELL.match(cell):
        return PHYSICAL
    if "." in name or REGISTER_CELL.match(cell) or MACRO_CELL.match(cell):
        return "top"
    return None


# Logic without a hierarchical name is given the unit that most of its loads belong to,
# following buffers and gates forward until a named cell or an output port is reached.
def attribute(units, cells, sinks, ports):
    resolved = {}
    for start in [name for name, unit in units.items() if unit is None]:
        if start in resolved:
            continue
        stack = [(start, False)]
        visiting = set()
        while stack:
            name, expanded = stack.pop()
            if name in resolved:
                continue
            loads = []
            cell, pins = cells.get(name, ("", {}))
            for pin, nets in pins.items():
                if is_output(cell, pin):
                    for net in nets:
                        if re.sub(r"\[\d+\]$", "", net) in ports:
                            loads.append(PORTS)
                        loads.extend(sinks.get(net, ()))
            if not expanded:
                visiting.add(name)
                stack.append((name, True))
                for load in loads:
                    if load != PORTS and units.get(load, "") is None and load not in resolved \
                            and load not in visiting:
                        stack.append((load, False))
                continue
            votes = collections.Counter()
            for load in loads:
                if load == PORTS:
                    votes[PORTS] += 1
                elif units.get(load) is not None:
                    votes[units[load]] += 1
                elif load in resolved:
                    votes[resolved[load]] += 1
            resolved[name] = votes.most_common(1)[0][0] if votes else UNASSIGNED
            visiting.discard(name)
    for name, unit in resolved.items():
        units[name] = unit


# CLOCK DOMAINS
# A register's clock is traced back through the tree's buffers, inverters and gates to a clock port.
# The nearest gate on the way is the gate that drives it.
def trace_clocks(registers, cells, drivers):
    known = {}
    domains = {}
    for register in registers:
        net = cells[register][1].get("CLK", [None])[0]
        path = []
        while net not in known and net not in CLOCK_PORTS:
            driver = drivers.get(net)
            if driver is None:
                raise BreakdownError("clock pin %s.CLK is on net %s, which no cell drives and no clock port is"
                                     % (register, net))
            name, pin = driver
            cell, pins = cells[name]
            source = CLOCK_INPUTS.get(pin)
            if source not in pins:
                raise BreakdownError("clock pin %s.CLK traces to pin %s of %s (%s), not to a clock port"
                                     % (register, pin, name, cell))
            path.append((net, name if GATE_CELL.match(cell) else None))
            net = pins[source][0]
        root, gate = known.get(net, (net, None))
        for step, step_gate in reversed(path):
            gate = step_gate or gate
            known[step] = (root, gate)
        domains[register] = known.get(path[0][0]) if path else (root, gate)
    return domains


def breakdown(run, netlist_path):
    name, total_text, figures = read_figures(os.path.join(run, "report.json"))
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    cells = drivers = None
    if netlist_path:
        cells, ports = read_netlist(netlist_path)
        drivers, sinks = connectivity(cells)
        missing = [instance for instance, (cell, _, _) in instances.items()
                   if instance not in cells and not PHYSICAL_CELL.match(cell)]
        if missing:
            raise BreakdownError("%d instances of the power table are not in %s, such as %s"
                                 % (len(missing), netlist_path, missing[0]))

    # CLASSES
    kinds = {}
    for instance, (cell, _, _) in instances.items():
        if MACRO_CELL.match(cell):
            kinds[instance] = "memories"
        elif REGISTER_CELL.match(cell):
            kinds[instance] = "registers"
        elif instance.startswith("clkbuf_") or instance.startswith("clock_") or GATE_CELL.match(cell):
            kinds[instance] = "clock network"
        else:
            kinds[instance] = "logic"

    # SUMS
    failures = []
    power = figures["power_mw"] / 1e3
    group_sum = sum(figures[key] for _, key in GROUPS + OPTIONAL_GROUPS if key in figures) / 1e3
    instance_sum = sum(total for _, total, _ in instances.values())
    leakage_sum = sum(leakage for _, _, leakage in instances.values())
    by_kind = collections.Counter()
    for instance, (_, total, _) in instances.items():
        by_kind[kinds[instance]] += total
    if abs(group_sum - power) > TOLERANCE * power:
        failures.append("the groups add up to %s mW against power_mw %s mW"
                        % (milliwatts(group_sum), milliwatts(power)))
    if abs(instance_sum - power) > TOLERANCE * power:
        failures.append("the instances add up to %s mW against power_mw %s mW"
                        % (milliwatts(instance_sum), milliwatts(power)))
    for label, key in GROUPS:
        if abs(by_kind[label] - figures[key] / 1e3) > TOLERANCE * power:
            failures.append("%s: the instances give %s mW against %s %s mW"
                            % (label, milliwatts(by_kind[label]), key, milliwatts(figures[key] / 1e3)))
    leakage = figures["leakage_power_mw"] / 1e3
    if abs(leakage_sum - leakage) > TOLERANCE * max(leakage, 1e-6):
        failures.append("leakage: the instances give %s mW against leakage_power_mw %s mW"
                        % (milliwatts(leakage_sum), milliwatts(leakage)))
    if failures:
        raise BreakdownError("; ".join(failures))

    lines = ["power breakdown of %s: %s" % (name, total_text), ""]
    lines.append("%-16s %10s" % ("group", "mW"))
    for label, key in GROUPS + OPTIONAL_GROUPS:
        if key in figures:
            lines.append("%-16s %10.3f" % (label, figures[key]))
    lines.append("%-16s %10.3f   power_mw %.3f, instances %.3f (%d)"
                 % ("sum", group_sum * 1e3, figures["power_mw"], instance_sum * 1e3, len(instances)))
    lines.append("%-16s %10.3f   included above" % ("leakage", figures["leakage_power_mw"]))
    lines.append("")

    # UNITS
    units = {instance: unit_of(instance, cell) for instance, (cell, _, _) in instances.items()}
    if cells is not None:
        attribute(units, cells, sinks, ports)
    else:
        units = {instance: unit or UNASSIGNED for instance, unit in units.items()}
    table = collections.defaultdict(collections.Counter)
    for instance, (_, total, _) in instances.items():
        table[units[instance]][kinds[instance]] += total
    columns = ("registers", "logic", "clock network", "memories")
    row_format = "%-28s" + " %10s" * 5
    lines.append(row_format % ("unit (mW)", "registers", "logic", "clock", "memories", "total"))
    for unit in sorted(table, key=unit_order):
        row = table[unit]
        lines.append(row_format % ((unit,) + tuple(milliwatts(row[column]) for column in columns)
                                   + (milliwatts(sum(row.values())),)))
    lines.append(row_format % (("total",) + tuple(milliwatts(by_kind[column]) for column in columns)
                               + (milliwatts(instance_sum),)))
    if cells is None:
        lines.append("Logic without a hierarchical name is not given a unit, since no netlist was given.")
    lines.append("")

    # REGISTER CLOCK RATES
    registers = sorted(instance for instance, kind in kinds.items() if kind == "registers")
    missing = [register for register in registers if register + ".CLK" not in activity]
    if missing:
        raise BreakdownError("register clock pin %s.CLK has no activity%s"
                             % (missing[0], " (nor %d more)" % (len(missing) - 1) if len(missing) > 1 else ""))
    if cells is not None:
        domains = trace_clocks(registers, cells, drivers)
        domain_note = "Each register is measured against the clock port that its clock pin traces back to."
    else:
        fabric = activity["fab_clk"]
        domains = {register: ("fab_clk" if abs(activity[register + ".CLK"] - fabric) <= 1e-3 * fabric else CORE_CLOCK,
                              None) for register in registers}
        domain_note = ("Without a netlist, a register whose clock pin toggles at the rate of fab_clk is taken as "
                       "a fab_clk register, and every other one is measured against core_clk.")
    bins = [[collections.Counter(), 0.0] for _ in RATE_BINS]
    every_cycle = collections.defaultdict(lambda: [0, 0.0])
    for register in registers:
        domain = domains[register][0]
        ratio = activity[register + ".CLK"] / activity[domain]
        for index, (_, low, high) in enumerate(RATE_BINS):
            if (low is None or ratio >= low) and (high is None or ratio < high):
                bins[index][0][domain] += 1
                bins[index][1] += instances[register][1]
                if index == 0:
                    every_cycle[units[register]][0] += 1
                    every_cycle[units[register]][1] += instances[register][1]
                break
    lines.append("register clock pin against its clock's full rate (%s)"
                 % ", ".join("%s %.4g toggles/s" % (port, activity[port]) for port in CLOCK_PORTS))
    lines.append(domain_note)
    lines.append("%-28s %10s %10s %10s %10s" % (("rate",) + CLOCK_PORTS + ("registers", "mW")))
    for (label, _, _), (counts, total) in zip(RATE_BINS, bins):
        lines.append("%-28s %10d %10d %10d %10s" % ((label,) + tuple(counts[port] for port in CLOCK_PORTS)
                                                   + (sum(counts.values()), milliwatts(total))))
    lines.append("%-28s %10d %10d %10d %10s" % (("total",) + tuple(
        sum(counts[port] for counts, _ in bins) for port in CLOCK_PORTS)
        + (len(registers), milliwatts(sum(total for _, total in bins)))))
    lines.append("")
    lines.append("%-28s %10s %10s" % ("clocked every cycle, unit", "registers", "mW"))
    for unit in sorted(every_cycle, key=unit_order):
        lines.append("%-28s %10d %10s" % (unit, every_cycle[unit][0], milliwatts(every_cycle[unit][1])))
    lines.append("")

    # CLOCK TREE CELLS
    # A leaf counts as toggling when its output runs at 1% of core_clk or more.
    slots = ("leaves", "toggling leaves", "other levels", "hand-placed")
    masters = collections.defaultdict(lambda: {slot: [0, 0.0] for slot in slots})
    delay = [0, 0.0]
    for instance, (cell, total, _) in instances.items():
        if instance.startswith("clock_delay_"):
            delay[0] += 1
            delay[1] += total
            continue
        if instance.startswith("clkbuf_leaf_"):
            chosen = ["leaves"]
            output = max(activity.get(instance + ".X", 0.0), activity.get(instance + ".Y", 0.0))
            if output >= 0.01 * activity[CORE_CLOCK]:
                chosen.append("toggling leaves")
        elif instance.startswith("clkbuf_"):
            chosen = ["other levels"]
        elif instance.startswith("clock_"):
            chosen = ["hand-placed"]
        else:
            continue
        for slot in chosen:
            masters[cell][slot][0] += 1
            masters[cell][slot][1] += total
    lines.append("%-28s" % "clock tree master" + "".join("%22s" % (slot + " (mW)") for slot in slots))
    for cell in sorted(masters, key=lambda cell: -sum(masters[cell][slot][1] for slot in slots if slot != slots[1])):
        entry = masters[cell]
        lines.append("%-28s" % cell + "".join(
            "%22s" % ("%d (%s)" % (entry[slot][0], milliwatts(entry[slot][1])) if entry[slot][0] else "-")
            for slot in slots))
    lines.append("%-28s%22s" % ("delay buffers clock_delay_*", "%d (%s)" % (delay[0], milliwatts(delay[1]))))
    lines.append("")

    # CLOCK GATES
    gate_rows = collections.defaultdict(lambda: [0, 0.0, 0])
    driven = collections.Counter(gate for _, gate in domains.values() if gate)
    for instance, (cell, total, _) in instances.items():
        if GATE_CELL.match(cell):
            row = gate_rows[units[instance]]
            row[0] += 1
            row[1] += total
            row[2] += driven[instance]
    counted = cells is not None
    lines.append("%-28s %10s %10s %10s" % ("clock gates, unit", "gates", "mW", "registers" if counted else ""))
    for unit in sorted(gate_rows, key=unit_order):
        row = gate_rows[unit]
        lines.append("%-28s %10d %10s %10s" % (unit, row[0], milliwatts(row[1]), row[2] if counted else ""))
    gate_count = sum(row[0] for row in gate_rows.values())
    lines.append("%-28s %10d %10s %10s" % ("total", gate_count, milliwatts(sum(row[1] for row in gate_rows.values())),
                                           sum(row[2] for row in gate_rows.values()) if counted else ""))
    if counted:
        small = sorted(gate for gate in driven if driven[gate] < 8)
        unused = gate_count - len(driven)
        lines.append("%d gates drive fewer than 8 registers, %d drive none, and %d registers are on no gate."
                     % (len(small), unused, sum(1 for _, gate in domains.values() if gate is None)))
        for gate in small:
            lines.append("  %s drives %d" % (gate, driven[gate]))
    else:
        lines.append("Registers per gate are not counted, since no netlist was given (--netlist).")
    lines.append("")
    lines.append("power breakdown: PASS, %s mW in %d instances" % (milliwatts(instance_sum), len(instances)))
    return "\n".join(line.rstrip() for line in lines) + "\n"


def unit_order(unit):
    match = re.match(r"(lane|channel) (\d+) (.*)", unit)
    fixed = ["register file", "core reset", "top", PORTS, CLOCK_TREE, SPARES, UNASSIGNED, PHYSICAL]
    if match:
        order = list(LANE_UNITS.values()) + list(CHANNEL_UNITS.values()) + ["rest"]
        rest = match.group(3)
        return (0 if match.group(1) == "lane" else 1, int(match.group(2)),
                order.index(rest) + 1 if rest in order else 0, rest)
    return (2, fixed.index(unit) if unit in fixed else len(fixed), 0, unit)


def main():
    parser = argparse.ArgumentParser(description="Breaks the workload power of a sign-off run down by unit, "
                                                 "register clock rate and clock tree cell.")
    parser.add_argument("run", help="folder of a sign-off run")
    parser.add_argument("--netlist", help="routed netlist, which gives the clock of every register and the "
                        "registers of every clock gate")
    parser.add_argument("--report", help="file for the report")
    arguments = parser.parse_args()
    try:
        text = breakdown(arguments.run, arguments.netlist)
    except BreakdownError as error:
        text = "FAIL %s\npower breakdown: FAIL\n" % error
        status = 1
    else:
        status = 0
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    sys.stdout.write(text)
    sys.exit(status)


if __name__ == "__main__":
    main()
