#!/usr/bin/env python3
"""Static drop map of one supply net from the sign-off run's voltage table."""

import argparse
import csv
import re
import struct
import sys
import zlib

BLOB_BUFFER = "fakeram_256x64"
BLOB_BUFFER_SIZE = (16.72, 42.0)


def read_voltages(path, net, supply):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            points.append((x, y, drop))
    if not points:
        sys.exit(f"{path}: no voltage rows")
    return points


def blob_buffer_box(def_path):
    units = None
    corners = []
    pattern = re.compile(r"-\s+\S+\s+" + BLOB_BUFFER + r"\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.search(line)
            if match:
                corners.append((int(match.group(1)), int(match.group(2))))
    if units is None or len(corners) != 8:
        sys.exit(f"{def_path}: expected 8 placed {BLOB_BUFFER} and the DEF units, found {len(corners)}")
    xs = [x / units for x, _ in corners]
    ys = [y / units for _, y in corners]
    return (min(xs), min(ys), max(xs) + BLOB_BUFFER_SIZE[0], max(ys) + BLOB_BUFFER_SIZE[1])


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(fraction):
    # blue at no drop, through green and yellow to red at the limit
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.33, (30, 170, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return [round(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb)]
    return list(stops[-1][1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of the sign-off run")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the power corner in volts")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the blob-buffer band")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--png", help="drop map, scaled to the limit")
    parser.add_argument("--bin-um", type=float, default=2.0)
    parser.add_argument("--zoom", type=int, default=3, help="pixels per bin")
    args = parser.parse_args()

    points = read_voltages(args.voltages, args.net, args.supply)
    band = blob_buffer_box(args.def_path)
    limit = args.supply * args.limit_pct / 100.0

    worst = max(points, key=lambda point: point[2])
    inside = [point for point in points if band[0] <= point[0] <= band[2] and band[1] <= point[1] <= band[3]]
    if not inside:
        sys.exit("no supply pin lies in the blob-buffer band")
    worst_band = max(inside, key=lambda point: point[2])

    print(f"net {args.net}, {len(points)} supply pins, limit {limit * 1000:.1f} mV ({args.limit_pct}%)")
    print(f"worst drop {worst[2] * 1000:.2f} mV ({100 * worst[2] / args.supply:.2f}%) at ({worst[0]:.1f}, {worst[1]:.1f}) um")
    print(f"blob-buffer band ({band[0]:.1f}, {band[1]:.1f}) to ({band[2]:.1f}, {band[3]:.1f}) um: {len(inside)} pins, "
          f"worst {worst_band[2] * 1000:.2f} mV ({100 * worst_band[2] / args.supply:.2f}%)")

    if args.png:
        width = int(max(point[0] for point in points) / args.bin_um) + 1
        height = int(max(point[1] for point in points) / args.bin_um) + 1
        grid = [None] * (width * height)
        for x, y, drop in points:
            cell = (height - 1 - int(y / args.bin_um)) * width + int(x / args.bin_um)
            if grid[cell] is None or drop > grid[cell]:
                grid[cell] = drop
        pixels = []
        for row in range(height):
            line = []
            for value in grid[row * width:(row + 1) * width]:
                line.extend(([0, 0, 0] if value is None else colour(value / limit)) * args.zoom)
            pixels.extend(line * args.zoom)
        write_png(args.png, width * args.zoom, height * args.zoom, pixels)
        print(f"map {args.png}: {width} x {height} bins of {args.bin_um} um, full scale {limit * 1000:.1f} mV")

    return 1 if worst[2] > limit else 0


if __name__ == "__main__":
    sys.exit(main())
