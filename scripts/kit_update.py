#!/usr/bin/env python3
import argparse
import gzip
import itertools
import os
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor

# the kit update
CAP_SCALE = {layer: 1.10 for layer in (1, 2, 3, 4)} | {layer: 1.06 for layer in (5, 6, 7)}
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
LIBERTY_NAME = re.compile(r"^asap7sc7p5t_([A-Z0-9]+)_(RVT|LVT|SLVT|SRAM)_(SS|TT|FF)_nldm_([0-9A-Z]+)\.lib(\.gz)?$")
DRIVE_MARGIN = 0.03

TOKEN = re.compile(r"""
    (?P<space>(?:\s|\\[ \t]*\r?\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.|\\\r?\n)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>(?:[^\s"(){}:;,\\/]|/(?!\*))+)
  | (?P<bad>.)
""", re.S | re.X)


class LibertyError(Exception):
    pass


class Group:
    __slots__ = ("kind", "args", "attributes", "complex", "groups", "brace")

    def __init__(self, kind, args, brace):
        self.kind, self.args, self.brace = kind, args, brace
        self.attributes, self.complex, self.groups = {}, {}, []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1].replace("\\\n", "").replace("\\\r\n", "") if text.startswith('"') else text


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise LibertyError(f"{path}:{line}: unexpected character {match.group()!r}")
        tokens.append((match.group(), match.start(), kind))
    return tokens


# Liberty groups, simple and complex attributes; anything else stops the run
def parse_liberty(text, path):
    tokens = tokenize(text, path)
    position = 0

    def where(index):
        offset = tokens[min(index, len(tokens) - 1)][1]
        return f"{path}:{text.count(chr(10), 0, offset) + 1}"

    def expect(index, value):
        if index >= len(tokens) or tokens[index][0] != value:
            found = tokens[index][0] if index < len(tokens) else "end of file"
            raise LibertyError(f"{where(index)}: expected {value!r}, found {found!r}")

    def arguments(index):
        values = []
        while tokens[index][0] != ")":
            token, _, kind = tokens[index]
            if kind not in ("word", "string"):
                raise LibertyError(f"{where(index)}: bad argument {token!r}")
            values.append(unquote(token))
            index += 1
            if tokens[index][0] == ",":
                index += 1
        return values, index + 1

    def body(index, group):
        while True:
            if index >= len(tokens):
                raise LibertyError(f"{path}: group {group.kind} ({group.name()}) is not closed")
            token, _, kind = tokens[index]
            if token == "}":
                return index + 1
            if kind != "word":
                raise LibertyError(f"{where(index)}: statement starts with {token!r}")
            follower = tokens[index + 1][0]
            if follower == ":":
                value, _, value_kind = tokens[index + 2]
                if value_kind not in ("word", "string"):
                    raise LibertyError(f"{where(index)}: attribute {token} has no value")
                group.attributes[token] = unquote(value)
                # the kit ends a few attributes at the line's end, without the semicolon
                if tokens[index + 3][0] == ";":
                    index += 4
                elif "\n" in text[tokens[index + 2][1] + len(value):tokens[index + 3][1]]:
                    index += 3
                else:
                    expect(index + 3, ";")
            elif follower == "(":
                values, index = arguments(index + 2)
                if tokens[index][0] == "{":
                    child = Group(token, values, tokens[index][1])
                    index = body(index + 1, child)
                    group.groups.append(child)
                    if index < len(tokens) and tokens[index][0] == ";":
                        index += 1
                else:
                    expect(index, ";")
                    group.complex.setdefault(token, []).append(values)
                    index += 1
            else:
                raise LibertyError(f"{where(index)}: {token} is neither attribute nor group")

    if len(tokens) < 4 or tokens[0][0] != "library":
        raise LibertyError(f"{path}: no library group")
    expect(1, "(")
    values, position = arguments(2)
    expect(position, "{")
    library = Group("library", values, tokens[position][1])
    position = body(position + 1, library)
    if position != len(tokens):
        raise LibertyError(f"{where(position)}: text after the library group")
    return library


# Boolean functions of Liberty: ! and ' invert, * & and juxtaposition are AND, + | are OR, ^ is XOR
EXPRESSION = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_function(text):
    items = []
    for match in EXPRESSION.finditer(text):
        if match.group(1):
            items.append(("name", match.group(1)))
        elif match.group(2):
            items.append(("const", int(match.group(2))))
        elif match.group(3):
            if match.group(3) not in "!'*&+|^()":
                raise LibertyError(f"function {text!r}: unknown operator {match.group(3)!r}")
            items.append(("op", match.group(3)))
    position = 0

    def peek():
        return items[position] if position < len(items) else ("end", None)

    def primary():
        nonlocal position
        kind, value = peek()
        if kind == "op" and value == "!":
            position += 1
            operand = primary()
            node = ("not", operand)
        elif kind == "op" and value == "(":
            position += 1
            node = sum_of()
            if peek() != ("op", ")"):
                raise LibertyError(f"function {text!r}: unbalanced parenthesis")
            position += 1
        elif kind in ("name", "const"):
            position += 1
            node = (kind, value)
        else:
            raise LibertyError(f"function {text!r}: unexpected {value!r}")
        while peek() == ("op", "'"):
            position += 1
            node = ("not", node)
        return node

    def product():
        nonlocal position
        node = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                position += 1
                node = ("and", node, primary())
            elif kind in ("name", "const") or (kind == "op" and value in "!("):
                node = ("and", node, primary())
            else:
                return node

    def xor_of():
        nonlocal position
        node = product()
        while peek() == ("op", "^"):
            position += 1
            node = ("xor", node, product())
        return node

    def sum_of():
        nonlocal position
        node = xor_of()
        while peek()[0] == "op" and peek()[1] in "+|":
            position += 1
            node = ("or", node, xor_of())
        return node

    tree = sum_of()
    if position != len(items):
        raise LibertyError(f"function {text!r}: unparsed rest")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        if tree[1] not in values:
            raise LibertyError(f"function names {tree[1]}, which is no pin of the cell")
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def truth_table(text, inputs, fixed=None):
    tree = parse_function(text)
    table = []
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        values.update(fixed or {})
        table.append(evaluate(tree, values))
    return tuple(table)


def symmetric_table(inputs, rule):
    return tuple(rule(bits) for bits in itertools.product((0, 1), repeat=len(inputs)))


MAJORITY = symmetric_table("ABC", lambda bits: int(sum(bits) >= 2))
PARITY3 = symmetric_table("ABC", lambda bits: sum(bits) % 2)
AND2 = symmetric_table("AB", lambda bits: bits[0] & bits[1])
PARITY2 = symmetric_table("AB", lambda bits: bits[0] ^ bits[1])


def inverted(table):
    return tuple(1 - bit for bit in table)


def polarity(table, reference):
    if table == reference:
        return "true"
    if table == inverted(reference):
        return "inverted"
    return None


# pins of a cell, bundles taken as one pin
def cell_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind in ("pin", "bundle"):
            for name in group.args:
                pins[name] = group
        elif group.kind == "bus":
            raise LibertyError(f"cell {cell.name()}: bus pins are not handled")
    return pins


def direction(pin):
    value = pin.attributes.get("direction")
    if value not in ("input", "output", "inout", "internal"):
        raise LibertyError(f"pin {pin.name()}: direction {value!r}")
    return value


def table_values(group, library_templates):
    if "values" not in group.complex:
        raise LibertyError(f"table {group.kind} has no values")
    rows = [[float(number) for number in row.split(",")] for row in group.complex["values"][0]]
    template = library_templates.get(group.name(), {})
    index_1 = group.complex.get("index_1", [[template.get("index_1", "")]])[0][0]
    index_2 = group.complex.get("index_2", [[template.get("index_2", "")]])[0][0]
    loads = [float(number) for number in index_2.split(",")]
    slews = [float(number) for number in index_1.split(",")]
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        raise LibertyError(f"table {group.kind} does not match its indices")
    return slews, loads, rows


# drive resistance of the clock to output arcs, from the two largest loads at the middle slew
def drive_resistance(cell, pins, templates):
    slopes = []
    for name, pin in pins.items():
        if direction(pin) != "output":
            continue
        members = [pin] if pin.kind == "pin" else pin.children("pin")[:1]
        for member in members:
            for timing in member.children("timing"):
                if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                    continue
                for table in timing.groups:
                    if table.kind not in ("cell_rise", "cell_fall"):
                        continue
                    slews, loads, rows = table_values(table, templates)
                    row = rows[len(slews) // 2]
                    slopes.append((row[-1] - row[-2]) / (loads[-1] - loads[-2]))
    if not slopes:
        raise LibertyError(f"flop {cell.name()} has no clock to output delay table")
    return sum(slopes) / len(slopes)


def flop_signature(cell, pins):
    state = cell.children("ff") or cell.children("ff_bank")
    if len(state) != 1:
        raise LibertyError(f"flop {cell.name()} has {len(state)} ff groups")
    state = state[0]
    variables = state.args[:2]
    inputs = sorted(name for name, pin in pins.items() if direction(pin) == "input")
    controls = []
    for attribute in ("clocked_on", "next_state", "clear", "preset"):
        text = state.attributes.get(attribute)
        controls.append((attribute, truth_table(text, inputs) if text else None))
    controls.append(("clear_preset", state.attributes.get("clear_preset_var1"), state.attributes.get("clear_preset_var2")))
    outputs = []
    for name, pin in sorted(pins.items()):
        if direction(pin) != "output":
            continue
        if "function" not in pin.attributes:
            raise LibertyError(f"flop {cell.name()}: output {name} has no function")
        low = truth_table(pin.attributes["function"], [], {variables[0]: 0, variables[1]: 1})
        high = truth_table(pin.attributes["function"], [], {variables[0]: 1, variables[1]: 0})
        outputs.append((name, low + high))
    width = state.args[2] if len(state.args) > 2 else "1"
    return (tuple(inputs), tuple(outputs), tuple(controls), width)


def classify(cell, pins):
    inputs = sorted(name for name, pin in pins.items() if direction(pin) == "input")
    outputs = sorted(name for name, pin in pins.items() if direction(pin) == "output")
    if any(direction(pin) == "inout" for pin in pins.values()) or not outputs:
        return None
    tables = {}
    for name in outputs:
        text = pins[name].attributes.get("function")
        if text is None:
            return None
        tables[name] = truth_table(text, inputs)
    if len(inputs) == 3:
        carry = {name: polarity(table, MAJORITY) for name, table in tables.items() if polarity(table, MAJORITY)}
        total = {name: polarity(table, PARITY3) for name, table in tables.items() if polarity(table, PARITY3)}
        if len(outputs) == 2 and len(carry) == 1 and len(total) == 1:
            return {"kind": "full_adder", "inputs": inputs, "carry": carry, "sum": total}
        if len(outputs) == 1 and len(carry) == 1:
            return {"kind": "majority", "inputs": inputs, "carry": carry}
    if len(inputs) == 2 and len(outputs) == 2:
        carry = {name: polarity(table, AND2) for name, table in tables.items() if polarity(table, AND2)}
        total = {name: polarity(table, PARITY2) for name, table in tables.items() if polarity(table, PARITY2)}
        if len(carry) == 1 and len(total) == 1:
            return {"kind": "half_adder", "inputs": inputs, "carry": carry, "sum": total}
    return None


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="ascii") as handle:
        return handle.read()


# one Liberty file: the cells that the update bans and the flops by family
def survey(path):
    text = read_text(path)
    library = parse_liberty(text, path)
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            templates[group.name()] = {key: values[0][0] for key, values in group.complex.items() if key.startswith("index_")}
    cells, flops = {}, {}
    for cell in library.children("cell"):
        pins = cell_pins(cell)
        name = cell.name()
        if cell.children("ff") or cell.children("ff_bank"):
            if "clock_gating_integrated_cell" in cell.attributes:
                continue
            flops[name] = {"signature": flop_signature(cell, pins),
                           "resistance": drive_resistance(cell, pins, templates),
                           "area": float(cell.attributes["area"])}
        elif cell.children("latch") or cell.children("statetable") or "clock_gating_integrated_cell" in cell.attributes:
            continue
        else:
            found = classify(cell, pins)
            if found:
                cells[name] = found
    offsets = {cell.name(): cell.brace for cell in library.children("cell")}
    return {"path": path, "banned_logic": cells, "flops": flops, "offsets": offsets,
            "dont_use": {cell.name(): cell.attributes.get("dont_use") for cell in library.children("cell")}}


def rank_families(survey_of_file):
    families = {}
    for name, flop in survey_of_file["flops"].items():
        families.setdefault(flop["signature"], []).append(name)
    ranked = []
    for members in families.values():
        order = sorted(members, key=lambda name: -survey_of_file["flops"][name]["resistance"])
        ranked.append(order)
    return ranked


def lef_macros(paths):
    macros = {}
    for path in paths:
        name, pins = None, []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    if name is not None:
                        raise LibertyError(f"{path}:{number}: MACRO {words[1]} inside {name}")
                    name, pins, size = words[1], [], None
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise LibertyError(f"{path}:{number}: unreadable SIZE")
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pins.append(words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    if size is None:
                        raise LibertyError(f"{path}: macro {name} has no SIZE")
                    if name in macros:
                        raise LibertyError(f"{path}: macro {name} also in {macros[name]['path']}")
                    macros[name] = {"path": path, "size": size, "pins": sorted(pins)}
                    name = None
        if name is not None:
            raise LibertyError(f"{path}: macro {name} is not closed")
    return macros


def row_site_width(paths):
    widths = set()
    for path in paths:
        with open(path) as handle:
            for match in re.finditer(r"^SITE asap7sc7p5t\s.*?SIZE (\S+) BY", handle.read(), re.S | re.M):
                widths.add(float(match.group(1)))
    if len(widths) != 1:
        raise LibertyError(f"row site widths found in the LEF: {sorted(widths)}")
    return widths.pop()


def flavour_of(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        raise LibertyError(f"cell {cell} has no flavour suffix")
    return match.group(1)


def family_name(members):
    stems = [re.sub(r"x(p?\d+(p\d+)?)(DC)?_ASAP7_75t_(R|L|SL)$", "", member) for member in members]
    return stems[0] if len(set(stems)) == 1 else "/".join(sorted(set(stems)))


def write_liberty(source, target, banned, offsets, dont_use):
    text = read_text(source)
    marks = sorted((offsets[cell], cell) for cell in banned if cell in offsets)
    pieces, last = [], 0
    for offset, cell in marks:
        if dont_use.get(cell) not in (None, "true"):
            raise LibertyError(f"{source}: {cell} already has dont_use {dont_use[cell]}")
        if text[offset] != "{":
            raise LibertyError(f"{source}: cell {cell} does not open at its recorded brace")
        pieces.append(text[last:offset + 1])
        pieces.append("\n    dont_use : true;")
        last = offset + 1
    pieces.append(text[last:])
    if source.endswith(".gz"):
        with gzip.open(target, "wt", encoding="ascii", compresslevel=6) as handle:
            handle.write("".join(pieces))
    else:
        with open(target, "w", encoding="ascii") as handle:
            handle.write("".join(pieces))


# RC for placement and global route estimates
def write_set_rc(source, target):
    layer_line = re.compile(r"^set_layer_rc -layer M(\d+) -resistance (\S+) -capacitance (\S+)$")
    wire_line = re.compile(r"^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$")
    via_line = re.compile(r"^set_layer_rc -via V\d+ -resistance \S+$")
    lines, layers = [f"# generated by scripts/kit_update.py from {source}: wire capacitance "
                     "+10% on M1 to M4 and +6% on M5 to M7",
                     "# The averaged signal and clock figures take the larger factor."], set()
    with open(source) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            if match := layer_line.match(line):
                layer = int(match.group(1))
                scale = CAP_SCALE.get(layer, 1.0)
                layers.add(layer)
                lines.append(f"set_layer_rc -layer M{layer} -resistance {match.group(2)} "
                             f"-capacitance {float(match.group(3)) * scale:.6E}")
            elif match := wire_line.match(line):
                lines.append(f"set_wire_rc -{match.group(1)} -resistance {match.group(2)} "
                             f"-capacitance {float(match.group(3)) * max(CAP_SCALE.values()):.6E}")
            elif via_line.match(line):
                lines.append(line)
            else:
                raise LibertyError(f"{source}:{number}: unparsed line {line!r}")
    if not set(CAP_SCALE) <= layers:
        raise LibertyError(f"{source} sets no capacitance for M{sorted(set(CAP_SCALE) - layers)}")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# OpenRCX rules: a table row is distance, coupling, fringe and resistance; RESOVER rows hold resistance only
def write_rcx(source, target):
    header = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)(?: \d+(?: UNDER \d+)?)?$")
    dist = re.compile(r"^DIST count (\d+) width \S+$")
    keep = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL ON|LayerCount \d+|DensityRate .*|DensityModel \d+|"
                      r"END DensityModel \d+|WIDTH Table \d+ entries:.*)$")
    out, metal, section, scaled, rows = [], None, None, 0, 0
    with open(source) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line:
            out.append(lines[index - 1])
            continue
        if match := header.match(line):
            metal, section = int(match.group(1)), match.group(2)
            out.append(lines[index - 1])
        elif match := dist.match(line):
            if metal is None:
                raise LibertyError(f"{source}:{index}: DIST table outside a Metal section")
            out.append(lines[index - 1])
            scale = 1.0 if section == "RESOVER" else CAP_SCALE.get(metal, 1.0)
            for _ in range(int(match.group(1))):
                fields = lines[index].split()
                index += 1
                if len(fields) != 4:
                    raise LibertyError(f"{source}:{index}: table row has {len(fields)} fields")
                values = [float(field) for field in fields]
                if scale != 1.0:
                    values[1] *= scale
                    values[2] *= scale
                    scaled += 1
                rows += 1
                out.append(" ".join(f"{value:.6g}" for value in values))
            if lines[index].strip() != "END DIST":
                raise LibertyError(f"{source}:{index + 1}: table longer than its count")
            out.append(lines[index])
            index += 1
        elif keep.match(line):
            out.append(lines[index - 1])
        else:
            raise LibertyError(f"{source}:{index}: unparsed line {line!r}")
    if not scaled:
        raise LibertyError(f"{source}: no capacitance row was scaled")
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    return scaled, rows


def main():
    parser = argparse.ArgumentParser(description="Derive the updated ASAP7 kit: banned cells, marked Liberty, scaled RC.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit_update")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    library_dir = os.path.join(args.platform, "lib", "NLDM")
    if not os.path.isdir(library_dir):
        raise LibertyError(f"no Liberty folder {library_dir}")
    files, skipped = [], []
    for name in sorted(os.listdir(library_dir)):
        match = LIBERTY_NAME.match(name)
        if not name.startswith("asap7sc7p5t_"):
            continue
        if not match:
            raise LibertyError(f"{name}: cell library of unknown name")
        if match.group(2) == "SRAM":
            skipped.append(name)
            continue
        files.append(os.path.join(library_dir, name))
    if not files:
        raise LibertyError(f"no cell Liberty in {library_dir}")

    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        surveys = list(pool.map(survey, files))

    # bans by function and by flop family, which must agree over corners and releases
    banned, by_group = {}, {}
    for result in surveys:
        match = LIBERTY_NAME.match(os.path.basename(result["path"]))
        group_key = (match.group(1), match.group(2))
        found = {}
        for cell, logic in result["banned_logic"].items():
            found[cell] = {"kind": logic["kind"], "inputs": logic["inputs"],
                           "carry": logic.get("carry", {}), "sum": logic.get("sum", {}), "family": logic["kind"]}
        # A family of one drive loses that drive too, and with it the family: nothing of the
        # same function is left for an instance of it to take.
        for members in rank_families(result):
            smallest = members[0]
            weakest = result["flops"][smallest]["resistance"]
            successor = members[1] if len(members) > 1 else None
            if successor and weakest < (1 + DRIVE_MARGIN) * result["flops"][successor]["resistance"]:
                raise LibertyError(f"{result['path']}: drives of {smallest} and {successor} lie within "
                                   f"{DRIVE_MARGIN:.0%}, so the smallest cannot be told")
            found[smallest] = {"kind": "flop", "family": family_name(members), "members": members,
                               "resistance": weakest, "successor": successor}
        summary = {cell: (entry["kind"], entry.get("successor")) for cell, entry in found.items()}
        if group_key in by_group and by_group[group_key] != summary:
            raise LibertyError(f"{result['path']}: bans differ from another corner of {group_key[0]} {group_key[1]}")
        by_group[group_key] = summary
        for cell, entry in found.items():
            banned.setdefault(cell, entry)

    single = sorted({family_name(members) + "_" + flavour_of(members[0])
                     for result in surveys for members in rank_families(result) if len(members) == 1})

    lefs = [os.path.join(args.platform, "lef", name) for name in sorted(os.listdir(os.path.join(args.platform, "lef")))
            if name.startswith("asap7sc7p5t_") and name.endswith(".lef") and "_SRAM_" not in name]
    macros = lef_macros(lefs)
    site_width = row_site_width(lefs)
    for cell, entry in banned.items():
        if cell not in macros:
            raise LibertyError(f"banned cell {cell} has no LEF macro")
        entry["sites"] = round(macros[cell]["size"][0] / site_width)
        if entry["kind"] == "flop" and entry["successor"]:
            successor = entry["successor"]
            if successor not in macros or macros[successor]["pins"] != macros[cell]["pins"]:
                raise LibertyError(f"{successor} does not have the pins of {cell} in the LEF")

    os.makedirs(os.path.join(args.out, "lib"), exist_ok=True)
    for result in surveys:
        target = os.path.join(args.out, "lib", os.path.basename(result["path"]))
        marked = [cell for cell in result["offsets"] if cell in banned]
        if marked:
            write_liberty(result["path"], target, marked, result["offsets"], result["dont_use"])
        else:
            shutil.copyfile(result["path"], target)
    write_set_rc(os.path.join(args.platform, "setRC.tcl"), os.path.join(args.out, "setRC.tcl"))
    scaled, rows = write_rcx(os.path.join(args.platform, "rcx_patterns.rules"), os.path.join(args.out, "rcx_patterns.rules"))

    # lists for the ECO and the counter
    order = sorted(banned, key=lambda cell: (banned[cell]["kind"], flavour_of(cell), cell))
    with open(os.path.join(args.out, "banned.tsv"), "w") as handle:
        handle.write(f"# generated by scripts/kit_update.py from {library_dir}\n")
        handle.write("cell\tflavour\tkind\tfamily\tsites\treplacement\tdrive_kohm\n")
        for cell in order:
            entry = banned[cell]
            handle.write(f"{cell}\t{flavour_of(cell)}\t{entry['kind']}\t{entry['family']}\t{entry['sites']}\t"
                         f"{entry.get('successor') or '-'}\t{entry.get('resistance', 0.0):.3f}\n")
    with open(os.path.join(args.out, "banned.tcl"), "w") as handle:
        handle.write(f"# generated by scripts/kit_update.py from {library_dir}\n")
        handle.write("set kit_banned {\n")
        for cell in order:
            entry = banned[cell]
            if entry["kind"] == "flop":
                fields = f"kind flop successor {{{entry['successor'] or ''}}}"
            else:
                outputs = " ".join(f"{pin} {{carry {sense}}}" for pin, sense in entry["carry"].items())
                outputs += "".join(f" {pin} {{sum {sense}}}" for pin, sense in entry["sum"].items())
                fields = f"kind {entry['kind']} inputs {{{' '.join(entry['inputs'])}}} outputs {{{outputs}}}"
            handle.write(f"  {cell} {{{fields}}}\n")
        handle.write("}\n")

    report = [f"liberty files read: {len(files)} (SRAM flavour left out: {len(skipped)})",
              f"lef macros read: {len(macros)} from {len(lefs)} files"]
    kinds = {}
    for cell in order:
        entry = banned[cell]
        label = entry["kind"] if entry["kind"] != "flop" else f"flop {entry['family']}"
        if entry["kind"] == "flop" and not entry["successor"]:
            label += " (single drive)"
        kinds.setdefault((label, flavour_of(cell)), []).append(cell)
    for (label, flavour), cells in sorted(kinds.items()):
        report.append(f"banned {label:34} {flavour:2} {len(cells):2}  {' '.join(cells)}")
    report.append(f"banned cells: {len(banned)}")
    report.append(f"single-drive flop families, banned whole: {' '.join(single)}")
    report.append(f"rcx rows scaled: {scaled} of {rows}")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LibertyError, OSError, ValueError, KeyError) as fault:
        print(f"kit_update: FAIL: {fault}", file=sys.stderr)
        sys.exit(1)
