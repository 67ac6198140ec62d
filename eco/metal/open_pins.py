#!/usr/bin/env python3
# ====================================================================
# open_pins.py
# Spare and revision tie pins that the routed base shuts in
# ====================================================================

import argparse
import re
import sys
from collections import defaultdict

# A Via1 stands on a Metal2 track with its cut inside the pin. Its
# Metal2 pad must keep the spacing to other Metal2 across the track and
# along it.
TRACK_CLEARANCE = 100 + 210
PAD_REACH       = 145 + 210
CUT_HALF        = 95
VIA_REACH       = 190
BUCKET          = 20000

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"


def read_pins(lef_path, masters):
    pins = {}
    sizes = {}
    macro = pin = None
    layer = None
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1] if words[1] in masters else None
        elif macro and words[0] == "SIZE":
            sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif macro and words[0] == "PIN":
            pin = words[1]
        elif macro and pin and words[0] == "LAYER":
            layer = words[1]
        elif macro and pin and layer == "Metal1" and words[0] == "RECT":
            box = tuple(round(float(value) * 1000) for value in words[1:5])
            pins.setdefault((macro, pin), []).append(box)
        elif macro and pin and words[0] == "END" and words[1:] == [pin]:
            pin = layer = None
    return pins, sizes


def place(box, origin, orient, size):
    x1, y1, x2, y2 = box
    width, height = size
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient not in ("N", "FS", "S", "FN"):
        raise ValueError(f"orientation {orient}")
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def metal2_shapes(lines, skip):
    # Metal2 wires, patches and via pads of every net not in skip, each
    # with its net
    shapes = defaultdict(list)
    net = None
    for line in lines:
        text = line.strip()
        if text.startswith("- "):
            net = text.split()[1]
            continue
        if net is None or net in skip:
            continue
        for statement in re.split(r"\+ ROUTED |NEW ", text):
            words = statement.split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(POINT, statement)
            if layer == "Metal2" and "RECT" in words and points:
                x, y = int(points[0][0]), int(points[0][1])
                offsets = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])[:4]]
                box = (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])
            elif layer == "Metal2" and len(points) == 2:
                x1, y1 = int(points[0][0]), int(points[0][1])
                x2 = x1 if points[1][0] == "*" else int(points[1][0])
                y2 = y1 if points[1][1] == "*" else int(points[1][1])
                box = (min(x1, x2) - 100, min(y1, y2) - 100, max(x1, x2) + 100, max(y1, y2) + 100)
            elif re.match(r"(Via1|Via2)_", words[-1]) and len(points) == 1:
                x, y = int(points[0][0]), int(points[0][1])
                box = (x - VIA_REACH, y - VIA_REACH, x + VIA_REACH, y + VIA_REACH)
            else:
                continue
            for bucket_x in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                for bucket_y in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                    shapes[(bucket_x, bucket_y)].append(box + (net,))
    return shapes


def pin_open(boxes, shapes, covers=None):
    # covers, where given, collects the nets whose shapes block a track
    for x1, y1, x2, y2 in boxes:
        low, high = y1 + CUT_HALF, y2 - CUT_HALF
        if high < low:
            low = high = (y1 + y2) // 2
        for track in range((x1 + 479) // 480 * 480, x2 + 1, 480):
            blocked = []
            near = set()
            for bucket_y in range((low - PAD_REACH) // BUCKET, (high + PAD_REACH) // BUCKET + 1):
                near.update(shapes.get((track // BUCKET, bucket_y), []))
            for sx1, sy1, sx2, sy2, net in near:
                if sx1 < track + TRACK_CLEARANCE and sx2 > track - TRACK_CLEARANCE:
                    blocked.append((sy1 - PAD_REACH, sy2 + PAD_REACH))
                    if covers is not None and sy1 - PAD_REACH <= high and sy2 + PAD_REACH >= low:
                        covers.add(net)
            free_from = low
            for start, end in sorted(blocked):
                if start > free_from:
                    break
                free_from = max(free_from, end)
            if free_from <= high:
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="cell LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--covers", required=True,
                        help="revision tie pins that are shut in, each with the nets over it")
    args = parser.parse_args()

    lines = open(args.def_path).read().split("\n")
    spares = {}
    ties = {}
    in_components = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s+- (spare_\d+_\w+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                spares[name] = (master, (int(x), int(y)), orient)
            match = re.match(r"\s+- (u_apb_regs\.g_revision\\\[\d+\\\]\.u_revision_bit\.u_tie_\w+) (\S+) "
                             r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                ties[name] = (master, (int(x), int(y)), orient)
    if not spares:
        sys.exit("open_pins: no spare cells in the DEF")
    if len(ties) != 16:
        sys.exit(f"open_pins: {len(ties)} revision tie cells in the DEF, expected 16")

    masters = {master for master, _, _ in spares.values()} | {master for master, _, _ in ties.values()}
    pins, sizes = read_pins(args.lef, masters)
    try:
        start = lines.index(next(line for line in lines if line.startswith("NETS ")))
        end = lines.index("END NETS", start)
    except (StopIteration, ValueError):
        sys.exit("open_pins: no complete NETS section")
    skip = {line.split()[1] for line in lines[start:end] if re.match(r"\s+- spare_\d+_tie_", line)}
    shapes = metal2_shapes(lines[start + 1:end], skip)

    shut = []
    count = 0
    for name, (master, origin, orient) in sorted(spares.items()):
        for (cell, pin), boxes in pins.items():
            if cell != master or pin in ("VDD", "VSS"):
                continue
            count += 1
            placed = [place(box, origin, orient, sizes[master]) for box in boxes]
            if not pin_open(placed, shapes):
                shut.append(f"{name}/{pin}")
    with open(args.out, "w") as out:
        out.write("".join(entry + "\n" for entry in shut))
    print(f"open_pins: {len(shut)} of {count} spare cell pins shut in by Metal2 of the base")

    # A revision tie has no other cell to take its place, so the nets
    # over a shut tie pin, but its own, are named for the patch to route
    # again
    own_nets = {}
    for line in lines[start:end]:
        match = re.match(r"\s+- (\S+)", line)
        if match:
            for cell, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                if cell in ties:
                    own_nets[(cell, pin)] = match.group(1)
    covered = []
    for name, (master, origin, orient) in sorted(ties.items()):
        for (cell, pin), boxes in pins.items():
            if cell != master or pin in ("VDD", "VSS"):
                continue
            placed = [place(box, origin, orient, sizes[master]) for box in boxes]
            if pin_open(placed, shapes):
                continue
            covers = set()
            pin_open(placed, shapes, covers)
            covers.discard(own_nets.get((name, pin)))
            if not covers:
                continue
            covered.append(f"{name.replace(chr(92), '')}/{pin} " + " ".join(sorted(covers)))
    with open(args.covers, "w") as out:
        out.write("".join(entry + "\n" for entry in covered))
    print(f"open_pins: {len(covered)} revision tie pins shut in by Metal2 of the base")


if __name__ == "__main__":
    main()
