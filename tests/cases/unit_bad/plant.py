#!/usr/bin/env python3
import re
import sys


def fail(text):
    sys.exit(f"plant: {text}")


def regressor_on_slot(text):
    # The delay copy loads only in a launch cycle. An ungated copy loads on the free clock, a
    # gated one (whole or lane by lane) through a clock gate, and either form is found by the
    # load of tap_delays.
    load = re.search(r"always_ff @\(posedge (\w+)\) begin\n(\s*)delays(\[lane\])? <= tap_delays(\[lane\])?;", text)
    if not load:
        fail("no load of delays from tap_delays")
    clock, indent = load.group(1), load.group(2)
    if clock == "clock":
        return text.replace(load.group(0),
                            f"always_ff @(posedge clock) begin\n{indent}if (launch != 2'd0)\n{indent}  delays <= tap_delays;", 1)
    gate = re.search(r"\.enable\s*\([^()]*(\([^()]*\)[^()]*)*\),(\s*\.scan_en\s*\(\w+\),\s*\.gated_clock\s*\(" + clock + r"\))", text)
    if not gate:
        fail(f"no clock gate drives {clock}")
    return text.replace(gate.group(0), ".enable      (launch != 2'd0)," + gate.group(2), 1)


def sched_late(text):
    # HOLD is taken one cycle after the symbol's start.
    block = "end else if (symbol_start) begin\n      lane_held <= config_hold;"
    if block not in text:
        fail("no capture of config_hold on symbol_start")
    text = text.replace(block, "end else if (symbol_start_late) begin\n      lane_held <= config_hold;", 1)
    anchor = "  // LANE HOLD\n"
    if anchor not in text:
        fail("no LANE HOLD section")
    late = ("  logic symbol_start_late;\n\n"
            "  always_ff @(posedge clock) begin\n"
            "    symbol_start_late <= symbol_start;\n"
            "  end\n\n")
    return text.replace(anchor, late + anchor, 1)


FAULTS = {
    "regressor_on_slot": ("chest_regressor.sv", regressor_on_slot),
    "sched_late": ("chest_sched.sv", sched_late),
}

if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
    fail(f"usage: plant.py {'|'.join(FAULTS)} RTL_DIR")
name, rtl = sys.argv[1], sys.argv[2]
file_name, plant = FAULTS[name]
path = f"{rtl}/{file_name}"
original = open(path).read()
changed = plant(original)
if changed == original:
    fail(f"{name} changed nothing")
open(path, "w").write(changed)
print(f"plant: {name} in {path}")
