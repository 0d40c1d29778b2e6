#!/usr/bin/env python3
import argparse
import re
import sys

SHARE_LIMIT_PCT = 8.0
FILL = ("FILLER", "DECAP")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REPLACEMENT = re.compile(r"_ban_\d+$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_banned(path):
    banned = set()
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
    if not rows or rows[0][:3] != ["cell", "flavour", "kind"]:
        raise ValueError(f"{path} has no banned-cell header")
    for row in rows[1:]:
        if len(row) != len(rows[0]):
            raise ValueError(f"{path}: row {row[:1]} has {len(row)} fields")
        banned.add(row[0])
    if not banned:
        raise ValueError(f"{path} lists no banned cell")
    return banned


def read_def(path):
    components, die, declared = {}, None, None
    statement, inside = "", False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DIEAREA":
                    die = line.strip()
                elif words[0] == "COMPONENTS":
                    declared, inside = int(words[1]), True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                inside = False
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            if fields[0] != "-" or len(fields) < 3:
                raise ValueError(f"{path}: unparsed component {statement[:80]!r}")
            found = PLACEMENT.search(statement)
            place = (found.group(1), int(found.group(2)), int(found.group(3)), found.group(4)) if found else ("UNPLACED",)
            if fields[1] in components:
                raise ValueError(f"{path}: component {fields[1]} appears twice")
            components[fields[1]] = (fields[2], place)
            statement = ""
    if declared is None or inside:
        raise ValueError(f"{path} has no complete COMPONENTS section")
    if len(components) != declared:
        raise ValueError(f"{path} declares {declared} components and holds {len(components)}")
    if die is None:
        raise ValueError(f"{path} has no DIEAREA")
    return die, components


def compare(start_path, final_path, banned):
    start_die, start = read_def(start_path)
    final_die, final = read_def(final_path)
    start = {name: cell for name, cell in start.items() if not cell[0].startswith(FILL)}
    final = {name: cell for name, cell in final.items() if not cell[0].startswith(FILL)}
    counts = {"start_cells": len(start), "banned_start": 0, "banned_left": 0, "replacing": 0,
              "added": 0, "removed": 0, "resized": 0, "moved": 0, "macros_moved": 0}
    banned_start = {name for name, (master, _) in start.items() if master in banned}
    counts["banned_start"] = len(banned_start)
    by_master = {}
    for name in banned_start:
        by_master[start[name][0]] = by_master.get(start[name][0], 0) + 1
    notes = ["banned at the start: " + ", ".join(f"{number} {master}" for master, number in sorted(by_master.items()))]
    for name, (master, place) in final.items():
        if master in banned:
            counts["banned_left"] += 1
            if len(notes) < 5:
                notes.append(f"banned {master} at {name}")
        origin = REPLACEMENT.sub("", name)
        if origin in banned_start:
            counts["replacing"] += 1
            continue
        if name not in start:
            counts["added"] += 1
        elif start[name][0] != master:
            counts["resized"] += 1
        elif start[name][1] != place:
            counts["moved"] += 1
            if not STANDARD_CELL.search(master) and not master.startswith("TAPCELL"):
                counts["macros_moved"] += 1
                notes.append(f"macro {name} ({master}) moved from {start[name][1]} to {place}")
    counts["removed"] = sum(1 for name in start if name not in final and name not in banned_start)
    counts["beyond"] = counts["added"] + counts["removed"] + counts["resized"] + counts["moved"]
    counts["share_pct"] = 100.0 * counts["beyond"] / counts["start_cells"] if counts["start_cells"] else float("nan")
    if start_die != final_die:
        notes.append(f"die area changed: {start_die} to {final_die}")
    return counts, notes


def main():
    parser = argparse.ArgumentParser(description="Banned cells left and instances changed by the ECO, per level.")
    parser.add_argument("--banned", required=True, help="banned.tsv of the kit update")
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "START_DEF", "FINAL_DEF"), required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    columns = ("start_cells", "banned_start", "replacing", "added", "removed", "resized", "moved", "beyond")
    lines, faults = [f"{'level':14} " + " ".join(f"{column:>12}" for column in columns) + f" {'share_pct':>9} {'banned_left':>11}  verdict"], []
    try:
        banned = read_banned(args.banned)
        for name, start_path, final_path in args.level:
            counts, notes = compare(start_path, final_path, banned)
            misses = []
            if counts["banned_left"]:
                misses.append(f"{counts['banned_left']} banned left")
            if not counts["share_pct"] <= SHARE_LIMIT_PCT:
                misses.append(f"share over {SHARE_LIMIT_PCT:g}%")
            if counts["macros_moved"]:
                misses.append(f"{counts['macros_moved']} macros moved")
            if any(note.startswith("die area") for note in notes):
                misses.append("die area changed")
            if misses:
                faults.append(f"{name}: {', '.join(misses)}")
            lines.append(f"{name:14} " + " ".join(f"{counts[column]:12d}" for column in columns)
                         + f" {counts['share_pct']:9.2f} {counts['banned_left']:11d}  {'MISSED' if misses else 'met'}")
            lines.extend(f"  {name}: {note}" for note in notes)
        verdict = "; ".join(faults) if faults else f"no banned cell left and at most {SHARE_LIMIT_PCT:g}% changed at every level"
    except (OSError, ValueError) as fault:
        faults.append("input")
        verdict = f"cannot be judged: {fault}"
    lines.append(f"eco_changes {'FAIL' if faults else 'PASS'}: {verdict}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
