#!/usr/bin/env python3
# ====================================================================
# record_pins.py
# Record bus pins on the north edge
# ====================================================================

import argparse
import math
import re
import sys

# Packer order from west to east. The packer takes a record as two
# 32-bit words, so the low word lies west, the high word east and the
# handshake between them, equally far from both halves of its register.
PACKER_ORDER = (
    [f"rec_data[{bit}]" for bit in range(32)]
    + ["rec_valid", "rec_ready"]
    + [f"rec_data[{bit}]" for bit in range(32, 64)]
)


def read_header(path):
    units = None
    die = None
    regions = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                break
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                die = [(int(x), int(y)) for x, y in points]
            elif words[0] == "-" and len(words) > 2 and words[2] == "(":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) == 2:
                    regions[words[1]] = [(int(x), int(y)) for x, y in points]
    if units is None or die is None:
        sys.exit(f"record_pins: no UNITS or DIEAREA in {path}")
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    return units, die, regions


# The horizontal edge at the die's greatest height
def north_edge(die):
    top = max(y for _, y in die)
    edges = []
    for (xa, ya), (xb, yb) in zip(die, die[1:] + die[:1]):
        if ya == yb == top:
            edges.append((min(xa, xb), max(xa, xb), top))
    if len(edges) != 1:
        sys.exit(f"record_pins: found {len(edges)} edges at the top of the die")
    return edges[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--region", required=True, help="region the pins stand above")
    parser.add_argument("--pitch", type=float, required=True, help="pin pitch in um")
    parser.add_argument("--track", type=float, required=True, help="track pitch of the layer in um")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, regions = read_header(args.def_file)
    if args.region not in regions:
        sys.exit(f"record_pins: no region {args.region} in {args.def_file}")
    west, east, top = (value / units for value in north_edge(die))
    (rx1, _), (rx2, _) = regions[args.region]
    middle = (rx1 + rx2) / 2 / units

    # Centred over the region, on the layer's tracks, and moved west
    # where that would bring the last pin within a pitch of the notch
    span = (len(PACKER_ORDER) - 1) * args.pitch
    first = round((middle - span / 2) / args.track) * args.track
    limit = math.floor((east - args.pitch - span) / args.track) * args.track
    first = min(first, limit)
    last = first + span
    if first < west + args.pitch or last > east - args.pitch:
        sys.exit(f"record_pins: pins from {first:.2f} to {last:.2f} um leave the edge {west:.2f} to {east:.2f} um")

    with open(args.out, "w") as target:
        target.write(f"# Written by eco/record_pins.py from {args.def_file}\n")
        for order, name in enumerate(PACKER_ORDER):
            x = first + order * args.pitch
            target.write(f"place_pin -pin_name {{{name}}} -layer {args.layer} "
                         f"-location {{{x:.3f} {top:.3f}}} -force_to_die_boundary\n")
    print(f"record_pins: {len(PACKER_ORDER)} pins on {args.layer} from {first:.2f} to {last:.2f} um "
          f"at y = {top:.2f} um, pitch {args.pitch} um")


if __name__ == "__main__":
    main()
