#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scan"
MEMORY_MODELS = sorted((ROOT / "tb" / "models").glob("*.sv"))

LEVELS = {
    "dcn_slice": {"chains": 4, "hclk_chains": ()},
    "nickeline_dcn": {"chains": 20, "hclk_chains": (19,)},
}
BLOCK = "dcn_slice"

# Verilator has two states, so X is found by shifting twice from different random power-up states:
# a scan output bit that differs between the runs depends on state the pattern never reached.
SEEDS = (11, 29)

# margin on top of twice the longest chain, also the fewest compared bits of a chain
MARGIN = 64

BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 600

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class CheckFailed(Exception):
    pass


# netlist reading
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.assigns = []


def constant_bits(token):
    width, value = token.split("'")
    base = value[1].lower() if value[0] in "sS" else value[0].lower()
    digits = value[2:] if value[0] in "sS" else value[1:]
    digits = digits.replace("_", "")
    bits_per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        text = format(int(digits), "b")
    else:
        text = "".join(
            ch * bits_per_digit[base] if ch in "xXzZ?" else format(int(ch, 16), f"0{bits_per_digit[base]}b")
            for ch in digits)
    width = int(width) if width else len(text)
    text = text.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in text]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckFailed(f"netlist syntax: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def bits(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            result = []
            while self.peek() != "}":
                result += self.bits(module)
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return result
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.buses.get(token, [token])


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    parser = Parser(TOKEN.findall(text))
    modules = {}
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        module = Module(parser.take())
        while parser.take() != ";":
            pass
        while True:
            keyword = parser.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                width = parser.range() if parser.peek() == "[" else None
                while True:
                    name = parser.take()
                    bits = bus_bits(name, *width) if width else [name]
                    if width:
                        module.buses[name] = bits
                    if keyword != "wire":
                        module.ports[name] = (keyword, bits)
                    if parser.take() == ";":
                        break
            elif keyword == "assign":
                target = parser.bits(module)
                parser.take("=")
                source = parser.bits(module)
                parser.take(";")
                if len(target) != len(source):
                    source = source[-len(target):] if len(source) > len(target) else \
                        ["1'b0"] * (len(target) - len(source)) + source
                module.assigns += list(zip(target, source))
            else:
                cell = keyword
                if parser.peek() == "#":
                    depth = 0
                    while True:
                        token = parser.take()
                        depth += token == "("
                        depth -= token == ")"
                        if token == ")" and depth == 0:
                            break
                name = parser.take()
                parser.take("(")
                pins = {}
                while parser.peek() != ")":
                    parser.take(".")
                    pin = parser.take()
                    parser.take("(")
                    pins[pin] = parser.bits(module)
                    parser.take(")")
                    if parser.peek() == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                module.instances.append((cell, name, pins))
        modules[module.name] = module
    return modules


# cell models
def library_files():
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7"
    files = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavour in ("LVT", "RVT", "SLVT"):
            found = sorted(glob.glob(str(platform / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if len(found) != 1:
                raise CheckFailed(f"expected one {group} {flavour} typical Liberty file under {platform}, found {len(found)}")
            files.append(found[0])
    return files


def write_cell_models(work):
    # Functions come from the platform's Liberty, which Yosys turns into plain Verilog. The
    # clock gate has no function there and has its own model in the bench folder.
    models = work / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in library_files())
    run([tool("yosys"), "-q", "-l", str(work / "cells.log"), "-p", script + f"write_verilog -noattr {models}"],
        "cell models", 300)
    return models


def module_outputs(path):
    outputs = {}
    module = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
            outputs[module] = set()
        for name in re.findall(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line):
            outputs[module].add(name)
    return outputs


def functionless_cells(path):
    # Yosys leaves the outputs of a Liberty cell that it cannot model (a latch) undriven
    text = Path(path).read_text()
    cells = set()
    for name, body in re.findall(r"module\s+(\w+)\(.*?\);(.*?)endmodule", text, flags=re.S):
        for output in re.findall(r"\boutput\s+(\w+);", body):
            if not re.search(rf"\bassign\s+{output}\s*=", body):
                cells.add(name)
    return cells


def undefined_cells(modules, defined, work):
    stubs = []
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell in defined or cell in modules or cell in stubs:
                continue
            if any(pins.values()):
                raise CheckFailed(f"no model for cell {cell} ({name})")
            stubs.append(cell)
    path = work / "physical_cells.v"
    path.write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(stubs)))
    return path


# chain tracing
class Level:
    def __init__(self, module, outputs, blocks):
        self.module = module
        self.blocks = blocks
        self.cells = {}
        self.drivers = {}
        self.connections = {}
        self.clock_roots = {}
        for name, (direction, bits) in module.ports.items():
            if direction == "input":
                for bit in bits:
                    self.drivers[bit] = ("port", bit)
        for target, source in module.assigns:
            self.drivers[target] = ("assign", source)
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            block = blocks.get(cell)
            connection = {}
            for pin, nets in pins.items():
                if block:
                    if pin not in block.module.ports:
                        raise CheckFailed(f"{name}.{pin} is no port of {cell}")
                    direction, pin_bits = block.module.ports[pin]
                    if len(pin_bits) != len(nets):
                        raise CheckFailed(f"{name}.{pin} connects {len(nets)} bits to a {len(pin_bits)}-bit port")
                    is_output = direction == "output"
                else:
                    pin_bits = [pin] if len(nets) == 1 else bus_bits(pin, len(nets) - 1, 0)
                    is_output = pin in outputs.get(cell, ())
                for pin_bit, net in zip(pin_bits, nets):
                    connection[pin_bit] = net
                    if is_output:
                        if net in self.drivers:
                            raise CheckFailed(f"net {net} has two drivers")
                        self.drivers[net] = ("cell", cell, name, pin_bit)
            self.connections[name] = connection

    def trace_chain(self, index):
        # backwards from the scan output, through buffers, inverters, scan flops and block chains
        chain = {"length": 0, "inversions": 0, "flops": [], "blocks": [], "fault": None}
        net = f"scan_out[{index}]"
        seen = set()
        while chain["fault"] is None:
            driver = self.drivers.get(net)
            if net in seen:
                chain["fault"] = f"loop at {net}"
            elif net.startswith("1'b"):
                chain["fault"] = f"tied to {net}"
            elif driver is None:
                chain["fault"] = f"{net} has no driver"
            elif driver[0] == "port":
                if net != f"scan_in[{index}]":
                    chain["fault"] = f"starts at {net}"
                return chain
            elif driver[0] == "assign":
                seen.add(net)
                net = driver[1]
            else:
                seen.add(net)
                _, cell, name, pin = driver
                connection = self.connections[name]
                if SCAN_FLOP.match(cell) and pin == "QN":
                    chain["flops"].append(name)
                    chain["length"] += 1
                    chain["inversions"] += 1
                    net = connection["SI"]
                elif cell in self.blocks and pin.startswith("scan_out["):
                    block_index = int(pin[len("scan_out["):-1])
                    inner = self.blocks[cell].chains[block_index]
                    chain["blocks"].append((name, block_index))
                    chain["length"] += inner["length"]
                    chain["inversions"] += inner["inversions"]
                    if inner["fault"]:
                        chain["fault"] = f"{name} chain {block_index}: {inner['fault']}"
                    net = connection[f"scan_in[{block_index}]"]
                elif BUFFER.match(cell) and pin == "Y":
                    net = connection["A"]
                elif INVERTER.match(cell) and pin == "Y":
                    chain["inversions"] += 1
                    net = connection["A"]
                else:
                    chain["fault"] = f"{net} is driven by {cell} {name}/{pin}"
        return chain

    def clock_root(self, net):
        # the clock port behind a net, and whether an odd number of inverters lies between
        path = []
        while net not in self.clock_roots:
            path.append(net)
            driver = self.drivers.get(net)
            if net.startswith("1'b"):
                self.clock_roots[net] = (f"tied to {net}", False)
            elif driver is None or len(path) > 10000:
                self.clock_roots[net] = (f"undriven {net}", False)
            elif driver[0] == "port":
                self.clock_roots[net] = (net, False)
            elif driver[0] == "assign":
                net = driver[1]
            else:
                _, cell, name, pin = driver
                connection = self.connections[name]
                if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y":
                    net = connection["A"]
                elif CLOCK_GATE.match(cell) and pin == "GCLK":
                    net = connection["CLK"]
                else:
                    self.clock_roots[net] = (f"{cell} {name}/{pin}", False)
        root, inverted = self.clock_roots[net]
        for step in reversed(path):
            driver = self.drivers.get(step)
            if driver and driver[0] == "cell" and INVERTER.match(driver[1]):
                inverted = not inverted
            self.clock_roots[step] = (root, inverted)
        return self.clock_roots[path[0]] if path else (root, inverted)

    def trace(self, chains):
        self.chains = [self.trace_chain(index) for index in range(chains)]
        for chain in self.chains:
            clocks = {self.clock_root(self.connections[flop]["CLK"]) for flop in chain["flops"]}
            for name, block_index in chain["blocks"]:
                for root, inverted in self.blocks[self.cells[name]].chains[block_index]["clocks"]:
                    if root in self.connections[name]:
                        outer, outer_inverted = self.clock_root(self.connections[name][root])
                        clocks.add((outer, outer_inverted != inverted))
                    else:
                        clocks.add((f"{name}/{root}", inverted))
            chain["clocks"] = clocks


# simulation
def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckFailed(f"{name} is not installed")
    return path


def run(command, what, timeout, log=None):
    try:
        result = subprocess.run(command, cwd=ROOT, timeout=timeout, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{what} timed out after {timeout} s")
    if log:
        Path(log).write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-20:])
        raise CheckFailed(f"{what} failed with status {result.returncode}\n{tail}")
    return result.stdout


def main():
    arguments = argparse.ArgumentParser(description="scan shift simulation of a gate netlist")
    arguments.add_argument("--level", choices=sorted(LEVELS), required=True)
    arguments.add_argument("--netlist", required=True)
    arguments.add_argument("--block-netlist", help="the slice's netlist, for the top")
    arguments.add_argument("--work", help="build folder, build/scansim/<level> by default")
    options = arguments.parse_args()

    started = time.time()
    level_name = options.level
    setup = LEVELS[level_name]
    work = Path(options.work or ROOT / "build" / "scansim" / level_name)
    work.mkdir(parents=True, exist_ok=True)
    report_lines = []

    def report(line):
        print(line, flush=True)
        report_lines.append(line)

    try:
        netlists = [Path(options.netlist)]
        if level_name != BLOCK:
            if not options.block_netlist:
                raise CheckFailed("the top needs --block-netlist")
            netlists.insert(0, Path(options.block_netlist))
        for path in netlists + MEMORY_MODELS:
            if not path.is_file():
                raise CheckFailed(f"{path} does not exist")
        verilator = tool("verilator")

        cells = write_cell_models(work)
        outputs = module_outputs(cells)
        for cell in functionless_cells(cells):
            del outputs[cell]
        for path in MEMORY_MODELS + [BENCH / "ICGx1_ASAP7_75t_R.v"]:
            outputs.update(module_outputs(path))

        # static trace, block first
        modules = {}
        level = None
        names = [BLOCK] if level_name == BLOCK else [BLOCK, level_name]
        for name, path in zip(names, netlists):
            found = read_netlist(path)
            if name not in found:
                raise CheckFailed(f"{path} holds no module {name}")
            modules.update(found)
            level = Level(found[name], outputs, {BLOCK: level} if level else {})
            level.trace(LEVELS[name]["chains"])
        stubs = undefined_cells(modules, set(outputs), work)

        chains = level.chains
        scan_flops = [name for name, cell in level.cells.items() if SCAN_FLOP.match(cell)]
        plain_flops = [name for name, cell in level.cells.items() if cell.startswith("DFF")]
        chained = [flop for chain in chains for flop in chain["flops"]]
        faults = []
        if len(set(chained)) != len(chained):
            faults.append("a scan flop sits on two chains")
        unchained = sorted(set(scan_flops) - set(chained))
        if unchained:
            faults.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
        report(f"{level_name}: {options.netlist}")
        report(f"scan flops {len(scan_flops)} in this netlist, {len(chained)} of them on chains; "
               f"plain flops (synchronizers) {len(plain_flops)}")

        # stimulus
        clock_of = {index: "hclk" if index in setup["hclk_chains"] else "core_clk" for index in range(setup["chains"])}
        phases = []
        for clock in ("core_clk", "hclk"):
            members = [index for index in clock_of if clock_of[index] == clock]
            if members:
                longest = max(chains[index]["length"] for index in members)
                phases.append((clock, members, 2 * longest + MARGIN))
        cycles = sum(length for _, _, length in phases)
        patterns = {index: random.Random(1000 + index) for index in clock_of}
        words = []
        inputs = {index: [] for index in clock_of}
        for clock, members, length in phases:
            for _ in range(length):
                word = 1 << (setup["chains"] + (clock == "hclk"))
                for index in clock_of:
                    bit = patterns[index].getrandbits(1) if index in members else 0
                    inputs[index].append(bit)
                    word |= bit << index
                words.append(word)
        digits = (setup["chains"] + 2 + 3) // 4
        stimulus = work / "stimulus.hex"
        stimulus.write_text("".join(f"{word:0{digits}x}\n" for word in words))

        # build and shift
        bench = f"{level_name}_scan_tb"
        objects = work / "obj"
        build_started = time.time()
        # a few thousand shift cycles run in under a second, so the C++ is compiled without optimization
        run([verilator, "--binary", "-j", "4", "--threads", "1", "--x-initial", "unique", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "--top-module", bench, "--Mdir", str(objects), "-o", "simulation",
             str(BENCH / "scan_shift_driver.sv"), str(BENCH / f"{bench}.sv"), str(BENCH / "ICGx1_ASAP7_75t_R.v"),
             str(cells), str(stubs)] + [str(path) for path in MEMORY_MODELS + netlists],
            "Verilator build", BUILD_TIMEOUT, work / "build.log")
        build_seconds = time.time() - build_started
        responses = []
        run_started = time.time()
        for seed in SEEDS:
            response = work / f"response_{seed}.txt"
            response.unlink(missing_ok=True)
            run([str(objects / "simulation"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
                 f"+stimulus={stimulus}", f"+response={response}", f"+cycles={cycles}"],
                "shift simulation", RUN_TIMEOUT, work / f"run_{seed}.log")
            if not response.is_file():
                raise CheckFailed(f"the simulation wrote no {response}")
            lines = response.read_text().split()
            if len(lines) != cycles or any(len(line) != setup["chains"] or set(line) - {"0", "1"} for line in lines):
                raise CheckFailed(f"{response} holds {len(lines)} malformed or missing lines, {cycles} expected")
            responses.append([[int(line[-1 - index]) for line in lines] for index in range(setup["chains"])])
        run_seconds = time.time() - run_started

        # compare every chain
        report(f"{'chain':>5} {'clock':>8} {'traced':>6} {'parity':>6} {'measured':>8} {'parity':>6}  result")
        start = 0
        for clock, members, length in phases:
            for index in members:
                chain = chains[index]
                expected_parity = chain["inversions"] % 2
                measured, parity, problem = measure(inputs[index][start:start + length],
                                                    [response[index][start:start + length] for response in responses])
                problems = [chain["fault"]] if chain["fault"] else []
                if problem:
                    problems.append(problem)
                else:
                    if measured != chain["length"]:
                        problems.append(f"shifts through {measured} flops, the netlist has {chain['length']}")
                    if parity != expected_parity:
                        problems.append("inversion parity differs from the netlist")
                if chain["clocks"] != {(clock, False)}:
                    problems.append("clocks " + ", ".join(
                        sorted(f"{root}{' inverted' if inverted else ''}" for root, inverted in chain["clocks"])))
                for other_start, (other_clock, _, other_length) in zip(phase_starts(phases), phases):
                    if other_clock == clock:
                        continue
                    for response in responses:
                        window = response[index][other_start:other_start + other_length]
                        if len(set(window)) > 1:
                            problems.append(f"moves while only {other_clock} runs")
                            break
                report(f"{index:>5} {clock:>8} {chain['length']:>6} {expected_parity:>6} "
                       f"{'-' if measured is None else measured:>8} {'-' if parity is None else parity:>6}  "
                       + ("; ".join(problems) if problems else "ok"))
                if problems:
                    faults.append(f"chain {index}")
            start += length
        report(f"{cycles} shift cycles, Verilator build {build_seconds:.0f} s, two runs {run_seconds:.1f} s, "
               f"total {time.time() - started:.0f} s")
        if faults:
            raise CheckFailed(", ".join(faults))
        report(f"scan shift PASSED: {setup['chains']} chains")
        (work / "report.txt").write_text("\n".join(report_lines) + "\n")
        return 0
    except CheckFailed as failure:
        report(f"scan shift FAILED: {failure}")
        (work / "report.txt").write_text("\n".join(report_lines) + "\n")
        return 1


def phase_starts(phases):
    starts = []
    position = 0
    for _, _, length in phases:
        starts.append(position)
        position += length
    return starts


def measure(inputs, runs):
    # the shortest delay at which every run repeats the input, possibly inverted, to the end
    total = len(inputs)
    for delay in range(0, total - MARGIN + 1):
        parity = runs[0][delay] ^ inputs[0]
        if all(run[position] == inputs[position - delay] ^ parity
               for run in runs for position in range(delay, total)):
            return delay, parity, None
    differing = [position for position in range(total) if len({run[position] for run in runs}) > 1]
    if differing and differing[-1] >= total - MARGIN:
        return None, None, f"X: the output depends on the power-up state up to shift cycle {differing[-1]}"
    if len({run[position] for run in runs for position in range(total - MARGIN, total)}) == 1:
        return None, None, "stuck at a constant"
    return None, None, "no delay repeats the pattern"


if __name__ == "__main__":
    sys.exit(main())
