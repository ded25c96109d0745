#!/usr/bin/env python3
# IR-drop map from a sign-off IR run

import argparse
import csv
import os
import re
import struct
import sys
import zlib


def fail(message):
    print(f"ir_map: FAIL: {message}", flush=True)
    sys.exit(1)


def supply_volts(run_dir):
    path = os.path.join(run_dir, "VDD.tcl")
    if not os.path.isfile(path):
        fail(f"no {path}")
    match = re.search(r'set ::so::volts "([0-9.]+)"', open(path).read())
    if not match:
        fail(f"no supply voltage in {path}")
    return float(match.group(1))


def read_drops(path, volts, ground):
    if not os.path.isfile(path):
        fail(f"no {path}")
    points = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            try:
                x, y, value = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                fail(f"unread line in {path}: {row}")
            drop = value if ground else volts - value
            points.append((x, y, 100.0 * drop / volts))
    if not points:
        fail(f"no points in {path}")
    return points


# Blue at no drop, through green and yellow, to red at the limit and beyond
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def raster(points, width_um, height_um, bin_um, scale, limit_pct):
    width = max(1, int(width_um / bin_um) + 1)
    height = max(1, int(height_um / bin_um) + 1)
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column = min(width - 1, max(0, int(x / bin_um)))
        row = min(height - 1, max(0, height - 1 - int(y / bin_um)))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    image = []
    for line in worst:
        pixels = [(235, 235, 235) if drop is None else colour(drop / limit_pct) for drop in line]
        wide = [pixel for pixel in pixels for _ in range(scale)]
        image.extend([wide] * scale)
    return image


def write_png(path, rows):
    height, width = len(rows), len(rows[0])
    data = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(data, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the worst drop of each pixel of a sign-off IR run.")
    parser.add_argument("run_dir", help="the ir folder of a sign-off run")
    parser.add_argument("out", help="PNG to write, VDD above VSS")
    parser.add_argument("--limit", type=float, required=True, help="drop in percent drawn red")
    parser.add_argument("--bin-um", type=float, default=1.0, help="square of layout that one colour covers")
    parser.add_argument("--scale", type=int, default=4, help="pixels a side for each square")
    args = parser.parse_args()

    volts = supply_volts(args.run_dir)
    rails = {}
    for net, ground in (("VDD", False), ("VSS", True)):
        rails[net] = read_drops(os.path.join(args.run_dir, f"{net}.voltage.csv"), volts, ground)
    width_um = max(x for points in rails.values() for x, _, _ in points) + 1.0
    height_um = max(y for points in rails.values() for _, y, _ in points) + 1.0
    image = []
    for net, points in rails.items():
        worst = max(drop for _, _, drop in points)
        print(f"ir_map: {net} worst {worst:.3f}% over {len(points)} points", flush=True)
        if image:
            image.extend([[(255, 255, 255)] * len(image[0])] * 2 * args.scale)
        image.extend(raster(points, width_um, height_um, args.bin_um, args.scale, args.limit))
    write_png(args.out, image)
    print(f"ir_map: wrote {args.out} ({len(image[0])} x {len(image)} pixels, red at {args.limit}%)", flush=True)


if __name__ == "__main__":
    main()
