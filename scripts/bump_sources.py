#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

PAD_UM = 16.0
PITCH_UM = 40.0
LAYER = "M9"
RAILS = ("VDD", "VSS")

# three feed points on each strap that crosses a pad, spread over the pad's footprint
SPREAD_UM = 6.0


def pads(die, rail, boxes):
    # Each rail has its bumps on a 40 um lattice, centred on its own straps across them, and the
    # VSS rows sit half a pitch above the VDD rows.
    left, bottom, right, top = die
    half = PAD_UM / 2
    across_x = sum(b[3] - b[1] > b[2] - b[0] for b in boxes) * 2 >= len(boxes)
    centres = sorted({round((b[0] + b[2]) / 2 if across_x else (b[1] + b[3]) / 2, 3) for b in boxes})
    low, high = (left, right) if across_x else (bottom, top)
    centres = [c for c in centres if c - half >= low and c + half <= high]
    if not centres:
        return []
    lanes = [c for c in centres if abs((c - centres[0]) / PITCH_UM - round((c - centres[0]) / PITCH_UM)) * PITCH_UM < 0.5]
    start, end = (bottom, top) if across_x else (left, right)
    middle = (start + end) / 2 + (PITCH_UM / 2 if rail == "VSS" else 0.0)
    reach = int((end - start) / PITCH_UM) + 1
    rows = [middle + k * PITCH_UM for k in range(-reach, reach + 1)]
    rows = [r for r in rows if r - half >= start and r + half <= end]
    return [(lane, row) if across_x else (row, lane) for lane in lanes for row in rows]


def straps(block, rail, units, layer_name):
    net = block.findNet(rail)
    if net is None:
        raise SystemExit(f"the database has no net {rail}")
    boxes = []
    for wire in net.getSWires():
        for box in wire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() == layer_name and not box.isVia():
                boxes.append(tuple(v / units for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return boxes


def feed_points(centre, boxes):
    x, y = centre
    half = PAD_UM / 2
    points = []
    for left, bottom, right, top in boxes:
        if right <= x - half or left >= x + half or top <= y - half or bottom >= y + half:
            continue
        along_x = (right - left) > (top - bottom)
        for offset in (-SPREAD_UM, 0.0, SPREAD_UM):
            if along_x:
                px = min(max(x + offset, left), right)
                py = (bottom + top) / 2
            else:
                px = (left + right) / 2
                py = min(max(y + offset, bottom), top)
            points.append((round(px, 3), round(py, 3)))
    return points


def main():
    parser = argparse.ArgumentParser(description="Prints the [power] sources of the top for bumps over its M9 straps.")
    parser.add_argument("database")
    parser.add_argument("--layer", default=LAYER)
    args = parser.parse_args()
    if odb is None:
        command = ["openroad", "-python", "-exit", "-no_splash", "-no_init", os.path.abspath(__file__), args.database, "--layer", args.layer]
        return subprocess.run(command).returncode
    if not os.path.isfile(args.database):
        print(f"{args.database} does not exist", file=sys.stderr)
        return 2

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    area = block.getDieArea()
    die = tuple(v / units for v in (area.xMin(), area.yMin(), area.xMax(), area.yMax()))

    lines, faults = [], []
    for rail in RAILS:
        boxes = straps(block, rail, units, args.layer)
        if not boxes:
            faults.append(f"{rail} has no straps on {args.layer}")
            continue
        centres = pads(die, rail, boxes)
        points = []
        for centre in centres:
            under = feed_points(centre, boxes)
            if not under:
                faults.append(f"the {rail} bump at {centre[0]:.1f}, {centre[1]:.1f} um covers no {rail} strap")
            points += under
        rows = ",\n  ".join(", ".join(f'["{args.layer}", {x:g}, {y:g}]' for x, y in points[i:i + 4]) for i in range(0, len(points), 4))
        lines.append(f"sources.{rail} = [\n  {rows},\n]")
        print(f"# {rail}: {len(centres)} bumps, {len(points)} feed points", file=sys.stderr)
    if faults:
        for fault in faults:
            print(fault, file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
