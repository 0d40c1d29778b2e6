#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib


def read_nodes(path, layer):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows:
        raise ValueError(f"{path} is empty")
    header = [name.strip().lower() for name in rows[0]]

    def column(*words):
        for index, name in enumerate(header):
            if all(word in name.split() for word in words):
                return index
        raise ValueError(f"{path} has no column with {' '.join(words)} in {rows[0]}")

    x_column, y_column = column("x"), column("y")
    voltage_column, layer_column = column("voltage"), column("layer")
    nodes = []
    for row in rows[1:]:
        if not row:
            continue
        if len(row) != len(header):
            raise ValueError(f"{path}: unparsed row {row}")
        if row[layer_column].strip() != layer:
            continue
        nodes.append((float(row[x_column]), float(row[y_column]), float(row[voltage_column])))
    if not nodes:
        raise ValueError(f"{path} has no node on {layer}")
    return nodes


def colour(fraction):
    # white for no drop through yellow and red to black at the worst
    stops = [(0.0, (255, 255, 255)), (0.35, (255, 230, 80)), (0.7, (220, 40, 30)), (1.0, (40, 0, 0))]
    for (start, low), (end, high) in zip(stops, stops[1:]):
        if fraction <= end:
            weight = (fraction - start) / (end - start)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low, high))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the static drop of one rail, from the sign-off's NET.voltage.csv.")
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="the rail's ideal voltage in V (0 for a ground)")
    parser.add_argument("--layer", default="M1")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    nodes = read_nodes(args.voltage_csv, args.layer)
    x_low, x_high = min(n[0] for n in nodes), max(n[0] for n in nodes)
    y_low, y_high = min(n[1] for n in nodes), max(n[1] for n in nodes)
    height = max(1, round(args.width * (y_high - y_low) / max(x_high - x_low, 1e-9)))
    drops = [[None] * args.width for _ in range(height)]
    worst = 0.0
    for x, y, volts in nodes:
        drop = abs(args.supply - volts)
        column = min(args.width - 1, int((x - x_low) / max(x_high - x_low, 1e-9) * args.width))
        row = min(height - 1, int((y_high - y) / max(y_high - y_low, 1e-9) * height))
        drops[row][column] = drop if drops[row][column] is None else max(drops[row][column], drop)
        worst = max(worst, drop)

    # Rows between rails carry no node, so an empty pixel takes the node just above it. Larger
    # gaps, such as a hardened block or a macro, stay grey.
    reach = max(2, height // 60)
    for column in range(args.width):
        last, distance = None, 0
        for row in range(height):
            if drops[row][column] is not None:
                last, distance = drops[row][column], 0
            elif last is not None and distance < reach:
                drops[row][column] = last
                distance += 1
    pixels = [[(200, 200, 200) if drop is None else colour(drop / worst if worst else 0.0) for drop in row]
              for row in drops]
    write_png(args.png, args.width, height, pixels)
    print(f"{args.png}: {len(nodes)} nodes on {args.layer}, worst drop {worst * 1000:.2f} mV")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as fault:
        print(f"ir_image: FAIL: {fault}", file=sys.stderr)
        sys.exit(1)
