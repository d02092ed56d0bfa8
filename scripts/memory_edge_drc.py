#!/usr/bin/env python3
"""Design rules at the memories' edges, where sign-off's drc does not look.

Sign-off's drc takes the kit's memories as black boxes, so a shape inside a
memory is never held against a shape inside its neighbour: two memories that
stand back to back can break the kit's rules along their shared edge and
still pass. This check cuts a ring around the boundary of every memory out of
the routed GDS, flat, with everything drawn there (the memory's own shapes,
the other memory of its pair, cells and wires), and runs the kit's DRC on it:
the main deck and the extra rules (sg13g2_maximal), density left out since a
ring has no meaningful density.

The ring reaches MARGIN um to either side of the boundary. A cut makes
markers of its own where it crosses shapes, so a marker counts only where it
touches the band of BAND um on either side of the boundary, MARGIN - BAND um
inside the cut, and only if the same ring around a lone copy of that memory
(same master, same orientation), checked in the same way, does not show the
same rule on the same box. The lone copies stand east of the die. Rings that
overlap, the two memories of a pair, are cut together, so that their shapes
join as drawn; the rings are shared out among PARTS runs of the decks side by
side. A rule that reaches further than MARGIN - BAND um, such as the
latch-up distance to a tie, also sees the cut's edges, and at the band its
markers are judged only by the comparison with the lone copies.

A missing memory, deck log or results file, a deck that did not complete, a
run past its time-out and a marker that can't be placed all fail the check.
The runner's exit status is printed, not judged: it is 1 wherever the cut
holds a marker.

Usage: memory_edge_drc.py GDS --top CELL --run-dir DIR --report FILE
           [--expect N] [--margin UM] [--band UM] [--threads N] [--parts N] [--timeout S]
           [--window X1,Y1,X2,Y2]
"""
import argparse
import glob
import os
import re
import signal
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as krdb

MEMORY_PATTERN = re.compile(r"^RM_IHPSG13_")
BOUNDARY_LAYER = (189, 4)


class CheckError(Exception):
    pass


def boundary_box(layout, cell):
    """The cell's placement boundary (prBoundary), in database units."""
    index = layout.find_layer(*BOUNDARY_LAYER)
    if index is not None:
        box = kdb.Region(cell.begin_shapes_rec(index)).bbox()
        if not box.empty():
            return box
    raise CheckError(f"memory {cell.name} has no boundary shape on layer {BOUNDARY_LAYER[0]}/{BOUNDARY_LAYER[1]}")


def ring_boxes(box, margin):
    """Four boxes that together cover the ring of MARGIN on both sides of the box's boundary."""
    outer = box.enlarged(margin, margin)
    inner = box.enlarged(-margin, -margin)
    return [
        kdb.Box(outer.left, outer.bottom, outer.right, inner.bottom),
        kdb.Box(outer.left, inner.top, outer.right, outer.top),
        kdb.Box(outer.left, inner.bottom, inner.left, inner.top),
        kdb.Box(inner.right, inner.bottom, outer.right, inner.top),
    ]


def band_region(box, band):
    return kdb.Region(box.enlarged(band, band)) - kdb.Region(box.enlarged(-band, -band))


def cut(layout, rings, box_margin):
    """Flat shapes of every layer inside the rings, merged: {layer info: Region}.

    RINGS is a list of (cell, box): the ring around BOX, cut from CELL. The rings are cut as one
    clip, so that where two overlap their shapes join as drawn."""
    clip = kdb.Region()
    for cell, box in rings:
        for piece in ring_boxes(box, box_margin):
            clip.insert(piece)
    clip.merge()
    shapes = {}
    for index in layout.layer_indexes():
        region = kdb.Region()
        for cell, box in rings:
            for piece in ring_boxes(box, box_margin):
                region += kdb.Region(cell.begin_shapes_rec_touching(index, piece))
        if region.is_empty():
            continue
        region = (region & clip).merged()
        if not region.is_empty():
            shapes[layout.get_info(index)] = region
    return shapes


def group(rings, margin, parts):
    """RINGS shared out among PARTS lists. Rings that touch or overlap stay in one part, and the
    groups go, largest first, to the part with the least edge so far."""
    parent = list(range(len(rings)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    outer = [box.enlarged(margin, margin) for _, box in rings]
    for first in range(len(rings)):
        for second in range(first + 1, len(rings)):
            if rings[first][0] is rings[second][0] and outer[first].touches(outer[second]):
                parent[root(first)] = root(second)
    groups = {}
    for index in range(len(rings)):
        groups.setdefault(root(index), []).append(rings[index])
    shares = [[] for _ in range(min(parts, len(groups)))]
    loads = [0] * len(shares)
    for members in sorted(groups.values(), key=lambda members: -sum(box.perimeter() for _, box in members)):
        target = loads.index(min(loads))
        shares[target].extend(members)
        loads[target] += sum(box.perimeter() for _, box in members)
    return shares


def marker_box(item):
    box = None
    for value in item.each_value():
        shape = None
        if value.is_polygon():
            shape = value.polygon().bbox()
        elif value.is_edge_pair():
            shape = value.edge_pair().bbox()
        elif value.is_edge():
            shape = value.edge().bbox()
        elif value.is_box():
            shape = value.box()
        elif value.is_path():
            shape = value.path().bbox()
        if shape is not None:
            box = shape if box is None else box + shape
    return box


def orientation_key(cell, trans):
    orientation = kdb.Trans(trans)
    orientation.disp = kdb.Vector(0, 0)
    return (cell.cell_index(), str(orientation))


def relative_to(rule, box, origin_box):
    return (rule, box.left - origin_box.left, box.bottom - origin_box.bottom,
            box.right - origin_box.left, box.top - origin_box.bottom)


def start_decks(gds, top, run_dir, threads):
    deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc")
    runner = os.path.join(deck_dir, "run_drc.py")
    if not os.path.isfile(runner):
        raise CheckError(f"the kit's DRC runner {runner} is missing")
    command = [sys.executable, runner, f"--path={gds}", f"--topcell={top}", f"--run_dir={run_dir}",
               f"--mp={threads}", "--density_thr=1", "--no_density"]
    return subprocess.Popen(command, stdout=open(os.path.join(run_dir, "drc.log"), "w"), stderr=subprocess.STDOUT,
                            start_new_session=True)


def stop(runs):
    """Ends every run's whole process group: the runner's workers and their KLayout jobs too."""
    for _, process in runs:
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
        process.wait()


def deck_results(run_dir, status):
    """The merged results file of a finished run, once every deck in it has completed."""
    logs = [path for path in glob.glob(os.path.join(run_dir, "*.log"))
            if not os.path.basename(path).startswith(("drc.log", "drc_run_"))]
    if not any(path.endswith("_sg13g2_maximal.log") for path in logs):
        raise CheckError(f"the extra rules (sg13g2_maximal) did not run: no log in {run_dir} (runner exit {status})")
    if len(logs) < 2:
        raise CheckError(f"the main deck did not run: no table logs in {run_dir} (runner exit {status})")
    for path in logs:
        with open(path) as text:
            if "completed in" not in text.read():
                raise CheckError(f"{path} did not complete (runner exit {status})")
    results = glob.glob(os.path.join(run_dir, "*_full.lyrdb"))
    if len(results) != 1:
        raise CheckError(f"expected one merged results file in {run_dir}, found {len(results)} (runner exit {status})")
    return results[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", type=int, default=0, help="the number of memories the layout must hold")
    parser.add_argument("--margin", type=float, default=4.0)
    parser.add_argument("--band", type=float, default=1.5)
    parser.add_argument("--threads", type=int, default=8, help="threads in all, shared among the parts")
    parser.add_argument("--parts", type=int, default=4, help="runs side by side, each on a share of the rings")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds that the runs may take in all")
    parser.add_argument("--window", help="X1,Y1,X2,Y2 in um: check only the memories that touch this box")
    args = parser.parse_args()

    lines = [f"layout {args.gds}", f"cell   {args.top}",
             f"ring {args.margin:g} um either side of each memory's boundary; markers counted within {args.band:g} um of it"]
    runs = []
    try:
        if args.band >= args.margin:
            raise CheckError("the band must lie inside the cut")
        layout = kdb.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top)
        if top is None:
            raise CheckError(f"{args.gds} has no cell {args.top}")
        dbu = layout.dbu
        margin = int(round(args.margin / dbu))
        band = int(round(args.band / dbu))

        memories = []
        for instance in top.each_inst():
            cell = instance.cell
            if not MEMORY_PATTERN.match(cell.name):
                continue
            if instance.is_regular_array() and instance.size() > 1:
                raise CheckError(f"memory {cell.name} is placed as an array")
            if instance.is_complex():
                raise CheckError(f"memory {cell.name} is placed magnified or off-axis")
            trans = kdb.Trans(instance.trans)
            box = boundary_box(layout, cell).transformed(trans)
            memories.append((cell, trans, box))
        if not memories:
            raise CheckError("no memory found in the layout")
        if args.expect and len(memories) != args.expect:
            raise CheckError(f"found {len(memories)} memories, expected {args.expect}")
        if args.window:
            try:
                x1, y1, x2, y2 = (int(round(float(value) / dbu)) for value in args.window.split(","))
            except ValueError:
                raise CheckError(f"window not understood: {args.window}")
            window = kdb.Box(x1, y1, x2, y2)
            memories = [memory for memory in memories if memory[2].touches(window)]
            if not memories:
                raise CheckError(f"no memory touches the window {args.window}")
            lines.append(f"{len(memories)} memories checked, those that touch the window {args.window} um")
        else:
            lines.append(f"{len(memories)} memories")

        # The rings: one around each memory, and one around a lone copy of each master and
        # orientation, east of the die. They are shared out among the parts, each cut into a
        # file of its own and checked in a run of its own, all at once; rings that overlap
        # (the two memories of a pair) are cut together.
        die = top.bbox()
        rings = [(top, box) for cell, trans, box in memories]
        lone = {}
        next_x = die.right + int(round(200.0 / dbu))
        for cell, trans, box in memories:
            key = orientation_key(cell, trans)
            if key in lone:
                continue
            orientation = kdb.Trans(trans)
            orientation.disp = kdb.Vector(0, 0)
            local = boundary_box(layout, cell).transformed(orientation)
            shift = kdb.Vector(next_x - local.left, die.bottom - local.bottom)
            place = kdb.Trans(orientation)
            place.disp = shift
            holder = layout.create_cell(f"lone_{len(lone)}")
            holder.insert(kdb.CellInstArray(cell.cell_index(), place))
            lone[key] = local.moved(shift)
            rings.append((holder, lone[key]))
            next_x = lone[key].right + int(round(200.0 / dbu))
        lines.append(f"{len(lone)} lone copies (master and orientation)")

        shares = group(rings, margin, max(1, args.parts))
        parts = len(shares)
        os.makedirs(args.run_dir, exist_ok=True)
        for part, share in enumerate(shares):
            output = kdb.Layout()
            output.dbu = dbu
            out_top = output.create_cell("memory_edges")
            for info, region in cut(layout, share, margin).items():
                out_top.shapes(output.layer(info)).insert(region)
            part_dir = os.path.join(args.run_dir, f"part{part}")
            os.makedirs(part_dir, exist_ok=True)
            for old in glob.glob(os.path.join(part_dir, "*")):
                os.remove(old)
            cut_gds = os.path.join(part_dir, "memory_edges.gds")
            output.write(cut_gds)
            runs.append((part_dir, start_decks(cut_gds, "memory_edges", part_dir, max(1, args.threads // parts))))
        markers = set()
        statuses = []
        deadline = time.monotonic() + args.timeout
        for part_dir, process in runs:
            try:
                status = process.wait(timeout=max(0.0, deadline - time.monotonic()))
            except subprocess.TimeoutExpired:
                stop(runs)
                raise CheckError(f"the decks did not finish within {args.timeout} s")
            statuses.append(status)
            results = deck_results(part_dir, status)
            database = krdb.ReportDatabase("memory_edges")
            database.load(results)
            for item in database.each_item():
                rule = database.category_by_id(item.category_id()).name()
                box = marker_box(item)
                if box is None:
                    raise CheckError(f"a {rule} marker in {results} has no shape")
                markers.add((rule, kdb.Box(int(round(box.left / dbu)), int(round(box.bottom / dbu)),
                                           int(round(box.right / dbu)), int(round(box.top / dbu)))))
        lines.append(f"decks: the kit's main deck and extra rules, density left out, in {parts} parts "
                     f"(runner exits {' '.join(str(status) for status in statuses)})")

        lone_markers = {}
        for rule, box in markers:
            for key, lone_box in lone.items():
                if lone_box.enlarged(margin, margin).touches(box):
                    lone_markers.setdefault(key, set()).add(relative_to(rule, box, lone_box))
        bands = [(cell, trans, mbox, band_region(mbox, band)) for cell, trans, mbox in memories]
        faults = {}
        own = 0
        for rule, box in markers:
            if box.left > die.right:
                continue
            probe = kdb.Region(box if box.width() > 0 and box.height() > 0 else box.enlarged(1, 1))
            touched = [(cell, trans, mbox) for cell, trans, mbox, region in bands if not (region & probe).is_empty()]
            if not touched:
                continue
            if any(relative_to(rule, box, mbox) in lone_markers.get(orientation_key(cell, trans), set())
                   for cell, trans, mbox in touched):
                own += 1
                continue
            faults.setdefault(rule, []).append(box)
        lines.append(f"{len(markers)} markers in the cut, {own} at the band that the lone copies show too")
        for rule in sorted(faults):
            boxes = faults[rule]
            places = "; ".join(f"({b.left * dbu:.3f}, {b.bottom * dbu:.3f})" for b in boxes[:3])
            lines.append(f"FAIL {rule}: {len(boxes)} markers at a memory's edge, at {places}{' and more' if len(boxes) > 3 else ''} um")
        count = sum(len(boxes) for boxes in faults.values())
        verdict = "PASS" if count == 0 else "FAIL"
        lines.append(f"memory edges: {verdict}, {count} markers, {len(memories)} memories")
        status = 0 if count == 0 else 1
    except (CheckError, OSError, RuntimeError) as error:
        stop(runs)
        lines.append(f"FAIL can't run: {error}")
        lines.append("memory edges: FAIL, the check did not run")
        status = 1
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
