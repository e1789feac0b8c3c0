#!/usr/bin/env python3
# ============================================================================
# bump_sources.py -- supply feed points of the bump array
# ============================================================================
"""Prints sign-off's power.sources for the bump array of the top: the
points on each net's straps of the given layer under each of its pads.

  bump_sources.py --def D [--pitch 50] [--vss-offset 25] [--pad 16]
                  [--layer M9] [--points 3]

VDD pads are centred on a square grid of the pitch from the die origin, VSS
pads on the same grid moved by the offset in x and y. A pad is used if it
lies wholly on the die. Every strap of the pad's net whose width lies under
the pad gets the given number of points along its middle, spread over the
pad's height. A pad with no strap of its net under it is an error.
"""

import argparse
import re
import sys


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit(f"bump_sources: {path} lacks UNITS, DIEAREA or SPECIALNETS")
    scale = float(units[1])
    box = [int(value) / scale for value in die.groups()]
    return scale, box, section[1]


def straps(section, scale, layer):
    """{net: [(x_low, x_high, y_low, y_high)]} of the layer's straight wires."""
    found = {}
    for block in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        net = block.split()[0]
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)([^;]*?)(?=\bNEW\b|;|$)", block, re.S):
            if match[1] != layer:
                continue
            width = int(match[2]) / scale
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match[3])
            if len(points) != 2 or "*" in points[0]:
                continue
            (x1, y1), (x2, y2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (int(value) / scale for value in (x1, y1, x2, y2))
            half = width / 2
            if x1 == x2:
                found.setdefault(net, []).append((x1 - half, x1 + half, min(y1, y2), max(y1, y2)))
            elif y1 == y2:
                found.setdefault(net, []).append((min(x1, x2), max(x1, x2), y1 - half, y1 + half))
    return found


def pads(box, pitch, offset, size):
    x_low, y_low, x_high, y_high = box
    half = size / 2
    for net, shift in (("VDD", 0.0), ("VSS", offset)):
        i = 0
        while shift + i * pitch + half <= x_high + 1e-9:
            x = shift + i * pitch
            j = 0
            while shift + j * pitch + half <= y_high + 1e-9:
                y = shift + j * pitch
                if x - half >= x_low - 1e-9 and y - half >= y_low - 1e-9:
                    yield net, x, y
                j += 1
            i += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--vss-offset", type=float, default=25.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--points", type=int, default=3)
    args = parser.parse_args()

    scale, box, section = read_def(args.def_path)
    wires = straps(section, scale, args.layer)
    half = args.pad / 2
    sources = {"VDD": [], "VSS": []}
    counts = {"VDD": 0, "VSS": 0}
    bare = []
    for net, x, y in pads(box, args.pitch, args.vss_offset, args.pad):
        counts[net] += 1
        under = [wire for wire in wires.get(net, [])
                 if wire[0] >= x - half - 1e-9 and wire[1] <= x + half + 1e-9
                 and wire[2] <= y - half and wire[3] >= y + half]
        if not under:
            bare.append(f"{net} pad at ({x:g}, {y:g})")
            continue
        for x_low, x_high, y_low, y_high in under:
            middle = (x_low + x_high) / 2
            for step in range(args.points):
                along = y - half + args.pad * (step + 0.5) / args.points
                sources[net].append((round(middle, 3), round(along, 3)))
    if bare:
        sys.exit(f"bump_sources: {len(bare)} pads have no {args.layer} strap of their net under them, "
                 f"first {bare[0]}")
    if not counts["VDD"] or not counts["VSS"]:
        sys.exit("bump_sources: no pad of a net lies on the die")

    print(f"# {counts['VDD']} VDD and {counts['VSS']} VSS pads of {args.pad:g} um on a {args.pitch:g} um grid, "
          f"VSS moved by {args.vss_offset:g} um, die {box[2]:g} x {box[3]:g} um")
    print("[power]")
    for net in ("VDD", "VSS"):
        points = ", ".join(f'["{args.layer}", {x:g}, {y:g}]' for x, y in sources[net])
        print(f"sources.{net} = [{points}]")


if __name__ == "__main__":
    main()
