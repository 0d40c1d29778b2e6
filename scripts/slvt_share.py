#!/usr/bin/env python3
import argparse
import re
import sys

SLVT_LIMIT_PCT = 32.0

FLAVOURS = {"L": "lvt", "R": "rvt", "SL": "slvt"}
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter", "localparam"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(words):
    current, depth = [], 0
    for word in words:
        current.append(word)
        if word in "([{":
            depth += 1
        elif word in ")]}":
            depth -= 1
        elif word == ";" and depth == 0:
            yield current
            current = []
        elif word == "endmodule" and depth == 0:
            yield current
            current = []
    if current:
        raise ValueError(f"unterminated statement {' '.join(current[:6])}")


def read_netlist(path):
    modules, name = {}, None
    with open(path) as handle:
        words = tokens(handle.read())
    for statement in statements(words):
        head = statement[0]
        if head == "module":
            name = statement[1]
            modules[name] = {}
        elif head == "endmodule":
            name = None
        elif name is None:
            raise ValueError(f"{path}: {' '.join(statement[:6])} stands outside a module")
        elif head in DECLARATIONS:
            continue
        elif len(statement) >= 4 and statement[2] == "(" or len(statement) >= 3 and statement[1] == "#":
            modules[name][head] = modules[name].get(head, 0) + 1
        else:
            raise ValueError(f"{path}: unparsed statement {' '.join(statement[:6])}")
    if not modules:
        raise ValueError(f"{path} holds no module")
    return modules


# cell counts by flavour, with every module below the top expanded
def count(modules, top, counts=None, copies=1):
    counts = counts if counts is not None else {"lvt": 0, "rvt": 0, "slvt": 0, "physical": 0, "other": {}}
    for cell, number in modules[top].items():
        match = CELL.search(cell)
        if cell in modules:
            count(modules, cell, counts, copies * number)
        elif cell.startswith(PHYSICAL):
            counts["physical"] += copies * number
        elif match:
            counts[FLAVOURS[match.group(1)]] += copies * number
        else:
            counts["other"][cell] = counts["other"].get(cell, 0) + copies * number
    return counts


def share(counts):
    cells = counts["lvt"] + counts["rvt"] + counts["slvt"]
    return cells, 100.0 * counts["slvt"] / cells if cells else float("nan")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in each level and in the whole design.")
    parser.add_argument("--top", required=True, help="the top's netlist")
    parser.add_argument("--slice", required=True, help="the slice's netlist")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines, faults = [f"netlists {args.top} {args.slice}"], []
    try:
        top_modules = read_netlist(args.top)
        slice_modules = read_netlist(args.slice)
        for level, modules in (("nickeline_dcn", top_modules), ("dcn_slice", slice_modules)):
            if level not in modules:
                raise ValueError(f"no module {level} in the netlist of {level}")
        top = count(top_modules, "nickeline_dcn")
        part = count(slice_modules, "dcn_slice")
        copies = top["other"].pop("dcn_slice", 0)
        if not copies:
            raise ValueError(f"{args.top} holds no dcn_slice instance")
        whole = {key: top[key] + copies * part[key] for key in ("lvt", "rvt", "slvt")}

        lines.append(f"{'level':14} {'cells':>7} {'lvt':>7} {'rvt':>7} {'slvt':>7} {'slvt_pct':>8}  verdict")
        for label, counts in (("dcn_slice", part), ("nickeline_dcn", top), ("design", whole)):
            cells, percent = share(counts)
            met = cells > 0 and percent <= SLVT_LIMIT_PCT
            if not met:
                faults.append(label)
            lines.append(f"{label:14} {cells:7d} {counts['lvt']:7d} {counts['rvt']:7d} {counts['slvt']:7d} {percent:8.1f}  {'met' if met else 'MISSED'}")
        macros = {cell: copies * number for cell, number in part["other"].items()}
        for cell, number in top["other"].items():
            macros[cell] = macros.get(cell, 0) + number
        lines.append(f"design is {copies} slices and the top; macros apart: "
                     + ", ".join(f"{number} {cell}" for cell, number in sorted(macros.items())))
        verdict = f"{', '.join(faults)} over {SLVT_LIMIT_PCT:g}% SLVT" if faults else f"every level within {SLVT_LIMIT_PCT:g}% SLVT"
    except (OSError, ValueError) as fault:
        faults.append("input")
        verdict = f"cannot be judged: {fault}"
    lines.append(f"slvt_share {'FAIL' if faults else 'PASS'}: {verdict}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
