#!/usr/bin/env python3
import argparse
import math
import sys

SKEW_LIMIT_PS = 100.0

NAMES = ["mode", "corner", "clocks", "slices", "top_netlist", "slice_netlist"]
TIMING = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]
SKEW = ["core_clk_sinks", "late_first_ps", "late_last_ps", "late_skew_ps", "early_skew_ps"]


def read_session(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 2:
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
            figures[words[0]] = words[1:]
    missing = [key for key in NAMES + TIMING + SKEW if key not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    for key in TIMING + SKEW:
        value = float(figures[key][0])
        if not math.isfinite(value):
            raise ValueError(f"{path}: {key} is {value}")
        figures[key][0] = value
    return figures


def timing(sessions):
    lines = [f"{'mode':6} {'corner':6} {'setup_wns_ps':>12} {'setup_tns_ps':>12} {'hold_wns_ps':>12} {'hold_tns_ps':>12}  verdict"]
    missed = 0
    for figures in sessions:
        met = figures["setup_wns_ps"][0] >= 0 and figures["hold_wns_ps"][0] >= 0
        missed += not met
        values = " ".join(f"{figures[key][0]:12.1f}" for key in TIMING)
        lines.append(f"{figures['mode'][0]:6} {figures['corner'][0]:6} {values}  {'met' if met else 'MISSED'}")
    verdict = f"{missed} of {len(sessions)} sessions miss setup or hold" if missed else f"{len(sessions)} sessions meet setup and hold"
    return lines, missed == 0, verdict


def skew(sessions):
    lines = [f"{'mode':6} {'corner':6} {'sinks':>6} {'late_skew_ps':>12} {'early_skew_ps':>13}  verdict"]
    missed = 0
    for figures in sessions:
        spread = max(figures["late_skew_ps"][0], figures["early_skew_ps"][0])
        met = spread <= SKEW_LIMIT_PS
        missed += not met
        lines.append(f"{figures['mode'][0]:6} {figures['corner'][0]:6} {int(figures['core_clk_sinks'][0]):6d} "
                     f"{figures['late_skew_ps'][0]:12.1f} {figures['early_skew_ps'][0]:13.1f}  {'met' if met else 'MISSED'}")
        lines.append(f"  first {figures['late_first_ps'][0]:.1f} ps at {figures['late_first_ps'][1]}")
        lines.append(f"  last {figures['late_last_ps'][0]:.1f} ps at {figures['late_last_ps'][1]}")
    verdict = f"{missed} of {len(sessions)} corners spread core_clk over more than {SKEW_LIMIT_PS:g} ps" if missed \
        else f"core_clk within {SKEW_LIMIT_PS:g} ps at {len(sessions)} corners"
    return lines, missed == 0, verdict


def main():
    parser = argparse.ArgumentParser(description="Judges the flat sessions' slack or core clock skew.")
    parser.add_argument("check", choices=["flat_timing", "hierarchy_skew"])
    parser.add_argument("output")
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()

    try:
        sessions = [read_session(path) for path in args.sessions]
        first = sessions[0]
        lines = [f"netlists {first['top_netlist'][0]} {first['slice_netlist'][0]}"]
        if args.check == "flat_timing":
            lines.append(f"{first['slices'][0]} slices, slack on {first['clocks'][0]} clocks")
            body, passed, verdict = timing(sessions)
        else:
            lines.append(f"{first['slices'][0]} slices, arrivals on propagated clocks")
            body, passed, verdict = skew(sessions)
        lines += body
    except (OSError, ValueError, IndexError) as fault:
        lines, passed, verdict = [], False, f"cannot be judged: {fault}"
    lines.append(f"{args.check} {'PASS' if passed else 'FAIL'}: {verdict}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
