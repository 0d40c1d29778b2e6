#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "nickeline_dcn"
BENCH = ROOT / "tb" / "xprop" / f"{TOP}_xprop_tb.sv"
MODELS = sorted((ROOT / "tb" / "models").glob("*.sv")) + [ROOT / "tb" / "scan" / "ICGx1_ASAP7_75t_R.v"]
MEMORIES = ("fakeregfile_128x64", "fakeram7_64x256")
TIMEOUT = 600

# The RTL is simulated rather than a gate netlist, so every register starts at X and no
# synthesis step (Yosys's setundef -zero among them) has replaced an unknown by a constant.
# Icarus cannot read the RTL itself (unpacked array parameters, concurrent assertions), so Yosys
# writes a plain-Verilog copy with read_slang, proc and opt. Case statements become multiplexer
# trees (pmuxtree), because Icarus takes the default branch of a case on an unknown select and
# would hide a state machine that was never reset. opt keeps don't-care bits (-keepdc) and leaves
# enables and synchronous resets as multiplexers (-nodffe -nosdff), which pass X on.


class CheckFailed(Exception):
    pass


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckFailed(f"{name} is not installed")
    return path


def run(command, what, log, cwd=ROOT):
    try:
        result = subprocess.run(command, cwd=cwd, timeout=TIMEOUT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{what} timed out after {TIMEOUT} s")
    Path(log).write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-20:])
        raise CheckFailed(f"{what} failed with status {result.returncode}\n{tail}")
    return result.stdout


def convert(source_root, work):
    sources = run([tool("tclsh"), "flow/sources.tcl", TOP], "source list", work / "sources.log").split()
    files = [Path(source_root) / name for name in sources]
    for path in files:
        if not path.is_file():
            raise CheckFailed(f"{path} does not exist")
    library = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lib" / "NLDM"
    blackboxes = [library / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"] + [library / f"{name}.lib" for name in MEMORIES]
    for path in blackboxes:
        if not path.is_file():
            raise CheckFailed(f"{path} does not exist")
    design = work / f"{TOP}_rtl.v"
    script = "".join(f"read_liberty -lib {path}; " for path in blackboxes)
    script += "read_slang --ignore-assertions --top {} {} {}; ".format(
        TOP, " ".join(f"--blackboxed-module {name}" for name in MEMORIES), " ".join(str(path) for path in files))
    script += f"hierarchy -check -top {TOP}; proc; opt -keepdc -nodffe -nosdff; pmuxtree; bwmuxmap; bmuxmap; demuxmap; write_verilog -noattr {design}"
    run([tool("yosys"), "-q", "-p", script], "Yosys conversion", work / "yosys.log")
    return design


def main():
    arguments = argparse.ArgumentParser(description="four-state reset simulation of the top")
    arguments.add_argument("--source-root", default=str(ROOT), help="tree that holds rtl/, the repository by default")
    arguments.add_argument("--design", help="plain-Verilog design to simulate instead of converting the RTL")
    arguments.add_argument("--work", default=str(ROOT / "build" / "scansim" / "xprop"))
    options = arguments.parse_args()

    started = time.time()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        for path in MODELS + [BENCH]:
            if not path.is_file():
                raise CheckFailed(f"{path} does not exist")
        iverilog = tool("iverilog")
        vvp = tool("vvp")
        design = Path(options.design) if options.design else convert(options.source_root, work)
        if not design.is_file():
            raise CheckFailed(f"{design} does not exist")

        simulation = work / "xprop.vvp"
        simulation.unlink(missing_ok=True)
        run([iverilog, "-g2012", "-o", str(simulation), "-s", f"{TOP}_xprop_tb", str(BENCH)]
            + [str(path) for path in MODELS] + [str(design)], "Icarus compile", work / "compile.log")
        output = run([vvp, "-n", str(simulation)], "Icarus run", work / "run.log")
        print(f"design {design}")
        print(output.rstrip())
        verdicts = [line for line in output.splitlines() if line.startswith("xprop ")]
        if verdicts != [line for line in verdicts if line.startswith("xprop PASSED")] or len(verdicts) != 1:
            raise CheckFailed("the bench did not pass" if verdicts else "the bench gave no verdict")
        print(f"total {time.time() - started:.0f} s")
        return 0
    except CheckFailed as failure:
        print(f"xprop FAILED: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
