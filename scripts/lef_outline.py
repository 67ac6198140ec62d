#!/usr/bin/env python3
# ====================================================================
# lef_outline.py
# Abstract obstructions over the L outline only
# ====================================================================

# The router's abstract blocks whole layers over the bounding box,
# notch and TopMetal2 included. The obstructions are written again
# over the die polygon of the DEF, on the block's routing layers, and
# the L is also given on OVERLAP for the top-level placer.

import argparse
import re
import sys


def die_rectangles(def_path):
    """The DEF's rectilinear die area, cut into rectangles in microns."""
    with open(def_path) as source:
        head = source.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", head)
    if not units or not area:
        sys.exit(f"lef_outline: no UNITS or DIEAREA in {def_path}")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    # Slabs between the polygon's distinct y values
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    heights = sorted({y for _, y in points})
    rectangles = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rectangles.append((left, low, right, high))
    # Slabs of equal width are joined
    joined = []
    for rect in rectangles:
        if joined and joined[-1][0] == rect[0] and joined[-1][2] == rect[2] and joined[-1][3] == rect[1]:
            joined[-1] = (rect[0], joined[-1][1], rect[2], rect[3])
        else:
            joined.append(rect)
    return joined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as source:
        text = source.read()
    obstruction = re.search(r"^  OBS\n.*?^  END\n", text, flags=re.S | re.M)
    if not obstruction or text.count("\n  OBS\n") != 1:
        sys.exit(f"lef_outline: {args.lef} has no single OBS section")

    rectangles = die_rectangles(args.def_path)
    lines = ["  OBS"]
    for layer in ["OVERLAP"] + args.layer:
        lines.append(f"    LAYER {layer} ;")
        lines.extend(f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rectangles)
    lines.append("  END")
    with open(args.out, "w") as target:
        target.write(text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():])
    print(f"lef_outline: {len(rectangles)} rectangles on {len(args.layer) + 1} layers")


if __name__ == "__main__":
    main()
