#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

LEVELS = {
    "dcn_slice": {
        "database": "build/dcn_slice/5_1_global_place.odb",
        "top_layer": "M6",
        "pin_sides": [("north", ["*"])],
        "pin_layer": "M5",
        "window_macro": "fakeregfile_128x64",
        "weight_macro": "fakeram7_64x256",
        "chains": 4,
    },
    "nickeline_dcn": {
        "database": "build/nickeline_dcn/2_floorplan.odb",
        "top_layer": "M7",
        "pin_sides": [
            ("west", ["feat_*", "desc_*"]),
            ("east", ["res_*"]),
            ("north", ["h*", "core_clk", "core_rst_n", "scan_*", "test_mode"]),
        ],
        "pin_layer": None,
        "partition": "dcn_slice",
        "partitions": 4,
        "psum_macro": "fakeregfile_128x64",
        "chains": 4,
    },
}

SETTINGS = ["signal_layers", "macro_halo", "target_utilization", "scan_chains", "die_width", "die_height",
            "slice_width", "slice_height", "slice_channel"]

# The slice is sized for 52% of the area outside macros and halos. The core is rounded to whole rows
# and to the macro grid, which can take up to three points off, and the buffers and tie cells that
# placement adds can put up to four on.
UTILIZATION_BAND = (49.0, 56.0)

# macro stacks sit against the core edges, beyond the halo by no more than this
EDGE_MARGIN_UM = 4.0

# synchronizer stages stay off the chains
SYNCHRONIZERS = ("dcn_sync", "dcn_reset_sync")

CHANNEL_MAX_UM = 12.0
EAST_COLUMN_UM = 28.0

SETTINGS_SCRIPT = r"""
proc quote {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }
proc as_list {items} { return "\[[join [lmap item $items { quote $item }] ,]\]" }
source flow/platform.tcl
source flow/[lindex $argv 0]/setup.tcl
set fields {}
foreach name [lrange $argv 1 end] {
  if {![info exists $name]} { continue }
  set value [set $name]
  if {$name eq "scan_chains"} {
    lappend fields "[quote $name]: \[[join [lmap chain $value { as_list $chain }] ,]\]"
  } elseif {$name eq "signal_layers"} {
    lappend fields "[quote $name]: [as_list $value]"
  } else {
    lappend fields "[quote $name]: [quote $value]"
  }
}
puts "{[join $fields ,]}"
"""


class Findings:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.judged = {}

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, name, detail):
        print(f"NOTE  {name}: {detail}")


def read_settings(level):
    result = subprocess.run(["tclsh", "/dev/stdin", level, *SETTINGS], input=SETTINGS_SCRIPT, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL  settings: flow/{level}/setup.tcl could not be read: {result.stderr.strip()}")
    try:
        return json.loads(result.stdout.strip().splitlines()[-1])
    except (ValueError, IndexError):
        raise SystemExit(f"FAIL  settings: unparsed output from flow/{level}/setup.tcl: {result.stdout.strip()[:200]}")


def number(settings, name, findings):
    if name in findings.judged:
        return findings.judged[name]
    findings.judged[name] = None
    if name not in settings:
        findings.item(f"settings/{name}", False, f"{name} is not set in the flow's settings")
        return None
    try:
        findings.judged[name] = float(settings[name])
        return findings.judged[name]
    except ValueError:
        findings.item(f"settings/{name}", False, f"{name} = {settings[name]!r} is not a number")
        return None


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class Layout:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise SystemExit(f"FAIL  database: {path} holds no block")
        self.block = chip.getBlock()
        self.units = self.block.getDbUnitsPerMicron()
        self.tech = self.db.getTech()

    def um(self, value):
        return value / self.units

    def box(self, rect):
        return tuple(self.um(v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def die(self):
        return self.box(self.block.getDieArea())

    def core(self):
        return self.box(self.block.getCoreArea())

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(box, frame):
    return (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))


def overlap(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def halo_of(layout, inst):
    halo = inst.getHalo()
    if halo is None:
        return None
    return tuple(layout.um(v) for v in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()))


def grown(box, margins):
    return (box[0] - margins[0], box[1] - margins[1], box[2] + margins[2], box[3] + margins[3])


def pin_side(layout, inst):
    boxes = [layout.box(iterm.getBBox()) for iterm in inst.getITerms()
             if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
    if not boxes:
        return None
    x = sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes)
    y = sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes)
    body = layout.box(inst.getBBox())
    dx, dy = x - (body[0] + body[2]) / 2, y - (body[1] + body[3]) / 2
    if abs(dx) >= abs(dy):
        return "east" if dx > 0 else "west"
    return "north" if dy > 0 else "south"


def check_routing_layers(layout, level, settings, findings):
    wanted = LEVELS[level]["top_layer"]
    layers = settings.get("signal_layers")
    if not isinstance(layers, list) or len(layers) != 2:
        findings.item("routing/settings", False, f"signal_layers is {layers!r}, not a bottom and a top layer")
    else:
        findings.item("routing/settings", layers[1] == wanted, f"the flow routes signals on {layers[0]} to {layers[1]}, wanted up to {wanted}")
    stored = layout.block.getMaxRoutingLayer()
    if stored and 0 < stored < layout.tech.getRoutingLayerCount():
        name = layout.tech.findRoutingLayer(stored).getName()
        findings.item("routing/database", name == wanted, f"the database's top routing layer is {name}")
    else:
        findings.note("routing/database", "the database holds the kit's default routing layers, so the settings alone are judged")


def check_outline(layout, settings, findings):
    width = number(settings, "die_width", findings)
    height = number(settings, "die_height", findings)
    if width is None or height is None:
        return
    die = layout.die()
    size = (die[2] - die[0], die[3] - die[1])
    findings.item("outline", abs(size[0] - width) < 0.01 and abs(size[1] - height) < 0.01,
                  f"die {size[0]:g} by {size[1]:g} um, the settings give {width:g} by {height:g} um")


def check_pins(layout, level, findings):
    die = layout.die()
    config = LEVELS[level]
    signals = [bterm for bterm in layout.block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    if not signals:
        findings.item("pins/present", False, "the database has no signal pins")
        return
    misplaced, unplaced, layer_faults, unassigned = [], [], [], []
    for bterm in signals:
        name = bterm.getName()
        side = next((side for side, patterns in config["pin_sides"] if matches(name, patterns)), None)
        if side is None:
            unassigned.append(name)
            continue
        shapes = [(box.getTechLayer().getName(), layout.box(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not shapes or not any(bpin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER") for bpin in bterm.getBPins()):
            unplaced.append(name)
            continue
        edge = {"north": lambda b: abs(b[3] - die[3]) < 1e-3, "south": lambda b: abs(b[1] - die[1]) < 1e-3,
                "west": lambda b: abs(b[0] - die[0]) < 1e-3, "east": lambda b: abs(b[2] - die[2]) < 1e-3}[side]
        if not all(edge(b) for _, b in shapes):
            misplaced.append(f"{name} (wanted {side})")
        if config["pin_layer"] and any(layer != config["pin_layer"] for layer, _ in shapes):
            layer_faults.append(f"{name} on {','.join(sorted({layer for layer, _ in shapes}))}")
    findings.item("pins/assigned", not unassigned, f"{len(signals)} signal pins; with no planned side: {', '.join(unassigned[:8]) or 'none'}")
    findings.item("pins/placed", not unplaced, f"unplaced: {', '.join(unplaced[:8]) or 'none'}")
    sides = ", ".join(f"{patterns[0] if len(patterns) == 1 else ' '.join(patterns)} {side}" for side, patterns in config["pin_sides"])
    findings.item("pins/sides", not misplaced, f"{sides}; off their edge: {', '.join(misplaced[:8]) or 'none'}" + (f" and {len(misplaced) - 8} more" if len(misplaced) > 8 else ""))
    if config["pin_layer"]:
        findings.item("pins/layer", not layer_faults, f"all on {config['pin_layer']}; others: {', '.join(layer_faults[:8]) or 'none'}")


def check_keepouts(layout, settings, stage, findings):
    halo = number(settings, "macro_halo", findings)
    macros = layout.macros()
    if halo is None or not macros:
        if not macros:
            findings.item("keepout/macros", False, "the database has no macros")
        return
    findings.item("keepout/setting", halo > 0, f"macro_halo is {halo:g} um")
    blockages = [layout.box(blockage.getBBox()) for blockage in layout.block.getBlockages()]
    rows = [layout.box(row.getBBox()) for row in layout.block.getRows()]
    without, crowded = [], []
    cells = [(inst.getName(), layout.box(inst.getBBox())) for inst in layout.block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    for macro in macros:
        body = layout.box(macro.getBBox())
        margins = halo_of(layout, macro)
        ring = grown(body, (halo,) * 4)
        # a halo on the instance, a placement blockage over the ring, or rows cut back by the halo all serve
        if margins is None or min(margins) < halo - 1e-3:
            rows_clear = not any(overlap(row, grown(body, (halo - 1e-3,) * 4)) for row in rows)
            if not rows_clear and not any(overlap(ring, blockage) for blockage in blockages):
                without.append(macro.getName())
        intruders = [name for name, box in cells if overlap(box, ring)]
        if intruders:
            crowded.append(f"{macro.getName()} ({len(intruders)}, e.g. {intruders[0]})")
    findings.item("keepout/macros", not without, f"{len(macros)} macros kept {halo:g} um clear by a halo, a blockage or cut rows; without: {', '.join(without) or 'none'}")
    if stage == "placed":
        findings.item("keepout/cells", not crowded, f"standard cells inside a macro halo: {', '.join(crowded[:4]) or 'none'}")
    else:
        findings.note("keepout/cells", f"cells are legalized out of the halos later, so {len(crowded)} macros with cells inside theirs are not judged at this stage")


def check_orientation(layout, findings):
    core = layout.core()
    outside = [inst.getName() for inst in layout.macros() if clip(layout.box(inst.getBBox()), core) != layout.box(inst.getBBox())]
    unplaced = [inst.getName() for inst in layout.macros() if not inst.isPlaced()]
    findings.item("macros/inside", not outside and not unplaced, f"outside the core: {', '.join(outside) or 'none'}; unplaced: {', '.join(unplaced) or 'none'}")
    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in layout.macros() if inst.getOrient() not in ("R0", "R180", "MX", "MY")]
    findings.item("macros/orientation", not turned, f"macros turned by 90 degrees: {', '.join(turned) or 'none'}")


def check_slice_macros(layout, findings):
    core = layout.core()
    config = LEVELS["dcn_slice"]
    window = [inst for inst in layout.macros() if inst.getMaster().getName() == config["window_macro"]]
    weight = [inst for inst in layout.macros() if inst.getMaster().getName() == config["weight_macro"]]
    findings.item("macros/count", len(window) == 8 and len(weight) == 1, f"{len(window)} window banks and {len(weight)} weight memory, planned 8 and 1")
    if len(window) != 8 or len(weight) != 1:
        return
    middle = (core[0] + core[2]) / 2
    stacks = {"west": [], "east": []}
    for inst in window:
        body = layout.box(inst.getBBox())
        stacks["west" if (body[0] + body[2]) / 2 < middle else "east"].append((inst, body))
    findings.item("macros/stacks", all(len(stack) == 4 for stack in stacks.values()),
                  f"{len(stacks['west'])} window banks west and {len(stacks['east'])} east, planned 4 and 4")
    for side, stack in stacks.items():
        if not stack:
            continue
        lefts = {round(body[0], 3) for _, body in stack}
        ordered = sorted(body for _, body in stack)
        ordered.sort(key=lambda b: b[1])
        disjoint = all(one[3] <= two[1] + 1e-3 for one, two in zip(ordered, ordered[1:]))
        findings.item(f"macros/{side}_stack", len(lefts) == 1 and disjoint, f"left edges at {', '.join(f'{x:g}' for x in sorted(lefts))} um, " + ("one above another" if disjoint else "overlapping in y"))
        if side == "west":
            gap = min(body[0] for _, body in stack) - core[0]
        else:
            gap = core[2] - max(body[2] for _, body in stack)
        findings.item(f"macros/{side}_edge", 0 <= gap <= EDGE_MARGIN_UM, f"{gap:.2f} um inside the core's {side} edge, allowed 0 to {EDGE_MARGIN_UM:g}")
        inward = "east" if side == "west" else "west"
        facing = [f"{inst.getName()} {inst.getOrient()} faces {pin_side(layout, inst)}" for inst, _ in stack if pin_side(layout, inst) != inward]
        findings.item(f"macros/{side}_facing", not facing, f"pins must face {inward}; others: {', '.join(facing) or 'none'}")
    inst = weight[0]
    body = layout.box(inst.getBBox())
    gap = body[1] - core[1]
    findings.item("macros/weight_south", 0 <= gap <= EDGE_MARGIN_UM, f"{inst.getName()} {gap:.2f} um above the core's south edge, allowed 0 to {EDGE_MARGIN_UM:g}")
    west = max((b[2] for _, b in stacks["west"]), default=core[0])
    east = min((b[0] for _, b in stacks["east"]), default=core[2])
    findings.item("macros/weight_between", west <= body[0] and body[2] <= east, f"from {body[0]:g} to {body[2]:g} um, between the stacks at {west:g} and {east:g} um")


def check_top_macros(layout, settings, findings):
    config = LEVELS["nickeline_dcn"]
    die = layout.die()
    width = number(settings, "slice_width", findings)
    height = number(settings, "slice_height", findings)
    channel = number(settings, "slice_channel", findings)
    if channel is not None:
        findings.item("partitions/channel_setting", 0 < channel <= CHANNEL_MAX_UM, f"slice_channel is {channel:g} um, allowed up to {CHANNEL_MAX_UM:g}")
    parts = sorted((layout.box(inst.getBBox()), inst.getName()) for inst in layout.block.getInsts()
                   if inst.getMaster().getName() == config["partition"])
    findings.item("partitions/count", len(parts) == config["partitions"], f"{len(parts)} copies of {config['partition']}, planned {config['partitions']}")
    if parts:
        if width is not None and height is not None:
            sizes = [f"{name} {box[2] - box[0]:g} by {box[3] - box[1]:g}" for box, name in parts
                     if abs(box[2] - box[0] - width) > 0.01 or abs(box[3] - box[1] - height) > 0.01]
            findings.item("partitions/size", not sizes, f"each {width:g} by {height:g} um as set; others: {', '.join(sizes) or 'none'}")
        bottoms = {round(box[1], 3) for box, _ in parts}
        gaps = [two[0] - one[2] for (one, _), (two, _) in zip(parts, parts[1:])]
        findings.item("partitions/row", len(bottoms) == 1, f"bottom edges at {', '.join(f'{y:g}' for y in sorted(bottoms))} um")
        findings.item("partitions/channels", all(0 <= gap <= CHANNEL_MAX_UM for gap in gaps),
                      f"channels of {', '.join(f'{gap:.2f}' for gap in gaps) or 'none'} um, allowed 0 to {CHANNEL_MAX_UM:g}")
    psums = [inst for inst in layout.macros() if inst.getMaster().getName() == config["psum_macro"]]
    findings.item("macros/psum_count", len(psums) == 2, f"{len(psums)} partial-sum memories, planned 2")
    outside = [inst.getName() for inst in psums if layout.box(inst.getBBox())[0] < die[2] - EAST_COLUMN_UM]
    findings.item("macros/psum_east", not outside, f"in the east column ({EAST_COLUMN_UM:g} um); outside it: {', '.join(outside) or 'none'}")


def check_utilization(layout, settings, findings):
    target = number(settings, "target_utilization", findings)
    halo = number(settings, "macro_halo", findings)
    if target is None or halo is None:
        return
    findings.item("utilization/setting", abs(target - 0.52) < 1e-6, f"target_utilization is {target:g}, planned 0.52")
    core = layout.core()
    blocked = sum(area(clip(grown(layout.box(inst.getBBox()), (halo,) * 4), core)) for inst in layout.macros())
    cells = [inst for inst in layout.block.getInsts() if not inst.getMaster().isBlock()
             and not inst.getMaster().isFiller() and inst.getMaster().getType() not in ("CORE_SPACER",)]
    if not cells:
        findings.item("utilization/cells", False, "the database has no standard cells")
        return
    used = sum(layout.um(inst.getMaster().getWidth()) * layout.um(inst.getMaster().getHeight()) for inst in cells)
    free = area(core) - blocked
    share = 100.0 * used / free if free > 0 else float("inf")
    low, high = UTILIZATION_BAND
    findings.item("utilization/placed", low <= share <= high,
                  f"{share:.1f}% of {free:.0f} um2 outside macros and halos ({len(cells)} cells, {used:.0f} um2), band {low:g} to {high:g}%")


def synchronizer(inst):
    module = inst.getModule()
    return module is not None and module.getName().startswith(SYNCHRONIZERS)


def is_flop(master):
    return master.getName().startswith(("DFF", "SDF"))


def single_stage(master):
    inputs = [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND") and m.getIoType() == "INPUT"]
    outputs = [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND") and m.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and not master.isSequential()


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def clock_root(inst):
    iterm = inst.findITerm("CLK")
    net = iterm.getNet() if iterm else None
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        master = driver.getMaster()
        if master.getName().startswith("ICG"):
            pin = driver.findITerm("CLK")
        elif single_stage(master):
            pin = next(it for it in driver.getITerms() if it.isInputSignal())
        else:
            return None
        net = pin.getNet()
    return None


def chain_stops(net, ends):
    stops, seen, waiting = [], set(), [net]
    while waiting:
        current = waiting.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        stops += [("port", bterm.getName()) for bterm in current.getBTerms() if bterm.getName() in ends]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and is_flop(inst.getMaster()):
                stops.append(("flop", inst))
            elif single_stage(inst.getMaster()):
                waiting.append(output_net(inst))
    return stops


def check_chains(layout, level, settings, stage, findings):
    chains = settings.get("scan_chains")
    expected = LEVELS[level]["chains"]
    if not isinstance(chains, list) or not all(isinstance(chain, list) and len(chain) == 3 for chain in chains):
        findings.item("scan/settings", False, f"scan_chains is {chains!r}, not a list of clock, scan input and scan output")
        return
    findings.item("scan/settings", len(chains) == expected, f"{len(chains)} chains in the flow's settings, planned {expected}")
    ports = {bterm.getName(): bterm for bterm in layout.block.getBTerms()}
    missing = [name for _, start, end in chains for name in (start, end) if name not in ports]
    findings.item("scan/ports", not missing, f"scan ports missing: {', '.join(missing) or 'none'}")
    flops = [inst for inst in layout.block.getInsts() if is_flop(inst.getMaster())]
    scan = [inst for inst in flops if inst.findITerm("SI") is not None]
    findings.item("scan/flops", bool(scan), f"{len(scan)} scan flops of {len(flops)} flops")
    if missing or not scan:
        return
    ends = {end for _, _, end in chains}
    stitched = any(ports[start].getNet() is not None and chain_stops(ports[start].getNet(), ends) for _, start, _ in chains)
    if stage == "floorplan" and not stitched:
        findings.note("scan/chains", "chains are stitched after global placement, so they are not judged at this stage")
        return
    undriven = []
    for inst in scan:
        net = inst.findITerm("SI").getNet()
        drivers = [] if net is None else [it for it in net.getITerms() if it.isOutputSignal()] + \
            [bt for bt in net.getBTerms() if bt.getIoType() == "INPUT"]
        tied = drivers and all(hasattr(d, "getInst") and d.getInst().getMaster().getName().startswith("TIE") for d in drivers)
        if not drivers or tied:
            undriven.append(inst.getName())
    findings.item("scan/si_driven", not undriven, f"scan flops whose SI is open or tied: {len(undriven)}" + (f", e.g. {undriven[0]}" if undriven else ""))
    on_chain, faults, mixed, lengths = set(), [], [], []
    for clock, start, end in chains:
        net, members, reached = ports[start].getNet(), [], None
        while net is not None:
            stops = chain_stops(net, ends)
            if len(stops) != 1:
                faults.append(f"{start}: {len(stops)} successors after {members[-1].getName() if members else start}")
                break
            kind, what = stops[0]
            if kind == "port":
                reached = what
                break
            if what.getName() in on_chain:
                faults.append(f"{start}: {what.getName()} is on a chain already")
                break
            on_chain.add(what.getName())
            members.append(what)
            net = output_net(what)
        if reached != end:
            faults.append(f"{start} ends at {reached or 'nothing'}, not {end}")
        roots = {clock_root(inst) for inst in members}
        if roots != {clock}:
            mixed.append(f"{start} on {', '.join(sorted(str(root) for root in roots))}")
        lengths.append(len(members))
    findings.item("scan/chains", not faults, f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops; faults: {'; '.join(faults[:4]) or 'none'}")
    findings.item("scan/clocks", not mixed, f"each chain on its own clock; mixed or untraced: {', '.join(mixed[:4]) or 'none'}")
    off = [inst.getName() for inst in scan if inst.getName() not in on_chain]
    findings.item("scan/coverage", not off, f"scan flops on no chain: {len(off)}" + (f", e.g. {off[0]}" if off else ""))
    plain = [inst.getName() for inst in flops if inst.findITerm("SI") is None and not synchronizer(inst)]
    findings.item("scan/plain_flops", not plain, f"flops without scan outside synchronizers: {len(plain)}" + (f", e.g. {plain[0]}" if plain else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("database", nargs="?")
    parser.add_argument("--level", choices=sorted(LEVELS), default="dcn_slice")
    parser.add_argument("--stage", choices=["floorplan", "global", "placed"], default="global")
    args = parser.parse_args()
    database = args.database or LEVELS[args.level]["database"]

    if odb is None:
        command = ["openroad", "-python", "-exit", "-no_splash", "-no_init", os.path.abspath(__file__),
                   "--level", args.level, "--stage", args.stage, database]
        try:
            return subprocess.run(command).returncode
        except FileNotFoundError:
            print("FAIL  openroad: not found, so the database cannot be read")
            return 2

    if not os.path.isfile(database):
        print(f"FAIL  database: {database} does not exist")
        return 2
    settings = read_settings(args.level)
    layout = Layout(database)
    findings = Findings()
    print(f"{args.level} at the {args.stage} stage, from {database}")

    if args.level == "dcn_slice":
        check_outline(layout, settings, findings)
    check_routing_layers(layout, args.level, settings, findings)
    check_pins(layout, args.level, findings)
    check_keepouts(layout, settings, args.stage, findings)
    check_orientation(layout, findings)
    if args.level == "dcn_slice":
        check_slice_macros(layout, findings)
        check_utilization(layout, settings, findings)
    else:
        check_top_macros(layout, settings, findings)
    check_chains(layout, args.level, settings, args.stage, findings)

    if findings.failed:
        print(f"FLOORPLAN FAIL: {findings.failed} of {findings.passed + findings.failed} items failed")
        return 1
    print(f"FLOORPLAN PASS: {findings.passed} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
