#!/usr/bin/env python3
"""Summary of a detailed-route marker report (OpenROAD's -output_drc format).

Counts the markers by type, by layer and by area of the top floorplan: the
top region, the channels, and each bank footprint (taken from the
placement of the tapir_bank instances in a DEF-like list, given with
--banks as lines 'name x0 y0 x1 y1' in um). Without --banks the markers
are binned by x in 10 um columns. Exits non-zero on a report that has no
marker block, a marker without a box, or a line it cannot read.

Usage: drc_summary.py REPORT [--banks FILE] [--top N]
"""
import argparse
import collections
import re
import sys

BOX = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")


def read_markers(path):
    markers = []
    kind = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                if kind is not None:
                    sys.exit(f"drc_summary: {path}:{number}: marker '{kind}' has no box")
                kind = text.split(":", 1)[1].strip()
            elif text.startswith("bbox"):
                match = BOX.match(text)
                if not match or kind is None:
                    sys.exit(f"drc_summary: {path}:{number}: cannot read '{text}'")
                x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
                markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
            elif text.startswith(("srcs:", "congestion information:", "comment:")):
                continue
            else:
                sys.exit(f"drc_summary: {path}:{number}: cannot read '{text}'")
    if kind is not None:
        sys.exit(f"drc_summary: {path}: last marker '{kind}' has no box")
    return markers


def read_banks(path):
    banks = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"drc_summary: {path}: cannot read '{line.strip()}'")
            banks.append((fields[0], *(float(v) for v in fields[1:])))
    return banks


def area_of(banks, x, y, top):
    for name, x0, y0, x1, y1 in banks:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "over " + name
    if top and top[0] <= x <= top[1]:
        return "top region"
    return "channels"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--banks")
    parser.add_argument("--top-region", nargs=2, type=float, metavar=("X0", "X1"))
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()
    markers = read_markers(args.report)
    if not markers:
        sys.exit(f"drc_summary: {args.report} holds no marker")
    banks = read_banks(args.banks) if args.banks else []
    print(f"drc_summary: {len(markers)} markers in {args.report}")
    for title, key in (("type", lambda m: m[0]), ("layer", lambda m: m[1]),
                       ("type and layer", lambda m: f"{m[0]} {m[1]}")):
        print(f"by {title}:")
        for value, count in collections.Counter(map(key, markers)).most_common(args.top):
            print(f"  {count:8d}  {value}")
    if banks or args.top_region:
        counts = collections.Counter(area_of(banks, m[2], m[3], args.top_region) for m in markers)
        print("by area:")
        for value, count in counts.most_common():
            print(f"  {count:8d}  {value}")
    print("by 10 um column of x:")
    for value, count in sorted(collections.Counter(int(m[2] // 10) * 10 for m in markers).items()):
        print(f"  {count:8d}  x {value}-{value + 10}")


if __name__ == "__main__":
    main()
