#!/usr/bin/env python3
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF without the nets named in a list.")
    parser.add_argument("spef")
    parser.add_argument("nets", help="one net name a line, as the database gives it")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.nets) as handle:
        dropped = {plain(line.strip()) for line in handle if line.strip()}
    names, kept, skipped, section = {}, 0, 0, None
    skip = False
    with open(args.spef) as source, open(args.output, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*PORTS") and " " in line:
                index, name = line.split(None, 1)
                names[index] = plain(name.strip())
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    raise ValueError(f"unreadable line {line.strip()!r}")
                name = names.get(fields[1], plain(fields[1]))
                skip = name in dropped
                if skip:
                    skipped += 1
                else:
                    kept += 1
            if not skip:
                target.write(line)
            if skip and line.startswith("*END"):
                skip = False
    missing = len(dropped) - skipped
    print(f"drop_nets: {kept} nets kept, {skipped} dropped, {missing} of the list not in {args.spef}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as fault:
        print(f"drop_nets: FAIL: {fault}", file=sys.stderr)
        sys.exit(1)
