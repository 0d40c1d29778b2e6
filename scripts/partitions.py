#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

from check_floorplan import CHANNEL_MAX_UM, LEVELS, UTILIZATION_BAND, Layout, area, clip, grown, odb, read_settings

PARTITION = LEVELS["nickeline_dcn"]["partition"]
PARTITIONS = LEVELS["nickeline_dcn"]["partitions"]


# standard cells against the core outside macros, hardened slices and their halos
def utilization(path, level):
    if not os.path.isfile(path):
        raise ValueError(f"{path} does not exist")
    halo = float(read_settings(level)["macro_halo"])
    layout = Layout(path)
    if layout.block.getName() != level:
        raise ValueError(f"{path} holds {layout.block.getName()}, not {level}")
    core = layout.core()
    blocked = sum(area(clip(grown(layout.box(inst.getBBox()), (halo,) * 4), core)) for inst in layout.macros())
    cells = [inst for inst in layout.block.getInsts() if not inst.getMaster().isBlock()
             and not inst.getMaster().isFiller() and inst.getMaster().getType() != "CORE_SPACER"]
    if not cells:
        raise ValueError(f"{path} holds no standard cells")
    used = sum(layout.um(inst.getMaster().getWidth()) * layout.um(inst.getMaster().getHeight()) for inst in cells)
    free = area(core) - blocked
    return len(cells), used, free, 100.0 * used / free


def check_utilization(args):
    low, high = UTILIZATION_BAND
    lines = [f"{'level':14} {'database':40} {'cells':>7} {'cell_um2':>9} {'free_um2':>9} {'util_pct':>8}  verdict"]
    rows = [("dcn_slice", args.slice_start, True), ("dcn_slice", args.slice, False), ("nickeline_dcn", args.top, False)]
    faults = []
    for level, path, start in rows:
        cells, used, free, percent = utilization(path, level)
        met = low <= percent <= high if start else True
        if not met:
            faults.append(f"{level} starts at {percent:.1f}%")
        verdict = ("met" if met else "MISSED") if start else "reported"
        lines.append(f"{level:14} {path:40} {cells:7d} {used:9.0f} {free:9.0f} {percent:8.1f}  {verdict}")
    summary = "; ".join(faults) + f", outside {low:g} to {high:g}%" if faults else f"the slice starts within {low:g} to {high:g}%"
    return lines, not faults, summary


def check_channels(args):
    if not os.path.isfile(args.top):
        raise ValueError(f"{args.top} does not exist")
    layout = Layout(args.top)
    parts = sorted((layout.box(inst.getBBox()), inst.getName()) for inst in layout.block.getInsts()
                   if inst.getMaster().getName() == PARTITION)
    if len(parts) != PARTITIONS:
        raise ValueError(f"{args.top} holds {len(parts)} copies of {PARTITION}, planned {PARTITIONS}")
    lines = [f"database {args.top}", f"{'west':10} {'east':10} {'width_um':>8}  verdict"]
    faults = []
    for (west, west_name), (east, east_name) in zip(parts, parts[1:]):
        if west[3] <= east[1] or east[3] <= west[1]:
            raise ValueError(f"{west_name} and {east_name} do not stand in one row")
        width = east[0] - west[2]
        met = 0 <= width <= CHANNEL_MAX_UM
        if not met:
            faults.append(f"{west_name} to {east_name}")
        lines.append(f"{west_name:10} {east_name:10} {width:8.3f}  {'met' if met else 'MISSED'}")
    summary = f"{', '.join(faults)} outside 0 to {CHANNEL_MAX_UM:g} um" if faults \
        else f"{len(parts) - 1} channels within 0 to {CHANNEL_MAX_UM:g} um"
    return lines, not faults, summary


def main():
    parser = argparse.ArgumentParser(description="Utilization of each level and channel widths between the slices at the top.")
    parser.add_argument("check", choices=["partition_utilization", "channel_width"])
    parser.add_argument("--slice-start", help="the slice's placed database, which must start in the utilization band")
    parser.add_argument("--slice", help="the slice's database")
    parser.add_argument("--top", required=True, help="the top's database")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if odb is None:
        command = ["openroad", "-python", "-exit", "-no_splash", "-no_init", "-threads", "4", os.path.abspath(__file__), *sys.argv[1:]]
        try:
            return subprocess.run(command).returncode
        except FileNotFoundError:
            print(f"{args.check} FAIL: openroad not found, so the databases cannot be read")
            return 2

    try:
        if args.check == "partition_utilization" and not (args.slice and args.slice_start):
            raise ValueError("the slice's databases are not given")
        lines, passed, summary = (check_utilization if args.check == "partition_utilization" else check_channels)(args)
    except (OSError, ValueError, KeyError, SystemExit) as fault:
        lines, passed, summary = [], False, f"cannot be judged: {fault}"
    lines.append(f"{args.check} {'PASS' if passed else 'FAIL'}: {summary}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
