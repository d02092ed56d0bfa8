#!/usr/bin/env python3
"""Bad copies of a routed GDS for the memory edge check.

  edit.py back_to_back IN OUT   the north memory of the lowest pair of two-port memories moves
                                south until it abuts its partner; prints the pair's box (um)
  edit.py drop IN OUT           the first memory is taken out
"""
import re
import sys

import klayout.db as kdb

MEMORY = re.compile(r"^RM_IHPSG13_")
TOP = "chirk_chest"


def main():
    mode, source, target = sys.argv[1:4]
    layout = kdb.Layout()
    layout.read(source)
    top = layout.cell(TOP)
    memories = [instance for instance in top.each_inst() if MEMORY.match(instance.cell.name)]
    if not memories:
        sys.exit("no memory in the layout")
    dbu = layout.dbu
    if mode == "drop":
        memories[0].delete()
    elif mode == "back_to_back":
        two_port = [instance for instance in memories if "_2P_" in instance.cell.name]
        north = sorted((instance for instance in two_port if instance.trans.is_mirror()),
                       key=lambda instance: (instance.bbox().bottom, instance.bbox().left))
        pair = None
        for upper in north:
            for lower in two_port:
                if lower.trans.is_mirror() or lower.bbox().left != upper.bbox().left:
                    continue
                gap = upper.bbox().bottom - lower.bbox().top
                if 0 < gap < int(round(5.0 / dbu)):
                    pair = (upper, lower, gap)
                    break
            if pair:
                break
        if pair is None:
            sys.exit("no pair of two-port memories standing back to back with a gap")
        upper, lower, gap = pair
        trans = kdb.Trans(upper.trans)
        trans.disp = trans.disp - kdb.Vector(0, gap)
        upper.trans = trans
        box = upper.bbox() + lower.bbox()
        print(f"{box.left * dbu:.3f},{box.bottom * dbu:.3f},{box.right * dbu:.3f},{box.top * dbu:.3f}")
    else:
        sys.exit(f"unknown edit {mode}")
    layout.write(target)


if __name__ == "__main__":
    main()
