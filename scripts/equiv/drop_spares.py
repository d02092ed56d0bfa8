#!/usr/bin/env python3
"""Copy a flat Verilog netlist without its spare cells, their scan outputs tied low."""
import re
import sys

# Spare cells are not in the RTL. With scan_en held at 0 the only loads of a spare flop, the scan inputs
# after it in its chain, are not selected, so the output is tied low and the spares leave the proof.
INSTANCE = re.compile(r"^\s*sg13g2_\w+\s+spare_\w+\s*\(.*?\);\s*$", re.M | re.S)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drop_spares.py IN.v OUT.v")
    text = open(sys.argv[1]).read()
    outputs = []
    for match in INSTANCE.finditer(text):
        outputs.extend(net.strip() for net in re.findall(r"\.Q\(([^)]*)\)", match.group(0)) if net.strip())
    text, count = INSTANCE.subn("", text)
    if count == 0:
        sys.exit("drop_spares: no spare cell in %s" % sys.argv[1])
    end = text.rfind("endmodule")
    if end < 0:
        sys.exit("drop_spares: no endmodule in %s" % sys.argv[1])
    ties = "".join("  assign %s = 1'b0;\n" % net for net in outputs)
    open(sys.argv[2], "w").write(text[:end] + ties + text[end:])
    print("drop_spares: %d spare cells left out, %d scan outputs tied low" % (count, len(outputs)))


if __name__ == "__main__":
    main()
