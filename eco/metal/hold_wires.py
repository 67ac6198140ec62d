#!/usr/bin/env python3
# ====================================================================
# hold_wires.py
# Held nets turned special for a scratch route
# ====================================================================

import argparse
import re
import sys


def layer_rules(lef_path):
    # Default width and the smallest spacing of each routing layer
    widths = {}
    spacings = {}
    units = 1000
    layer = None
    routing = False
    table = False
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DATABASE" and len(words) > 2:
            units = int(words[2])
        elif words[0] == "LAYER" and len(words) == 2:
            layer, routing, table = words[1], False, False
        elif layer and words[0] == "TYPE":
            routing = words[1] == "ROUTING"
        elif layer and routing and words[0] == "SPACINGTABLE":
            table = True
        elif layer and routing and words[0] == "WIDTH" and table and layer not in spacings:
            spacings[layer] = round(float(words[2]) * units)
        elif layer and routing and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
        elif layer and routing and words[0] == "SPACING" and layer not in spacings:
            spacings[layer] = round(float(words[1]) * units)
        elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    return widths, spacings


def rule_spacings(lines):
    # Spacing of each non-default rule by layer, from the DEF
    rules = {}
    rule = None
    inside = False
    for line in lines:
        words = line.split()
        if line.startswith("NONDEFAULTRULES"):
            inside = True
        elif line.startswith("END NONDEFAULTRULES"):
            break
        elif inside and words[:1] == ["-"]:
            rule = words[1]
            rules[rule] = {}
        elif inside and rule and words[:2] == ["+", "LAYER"] and "SPACING" in words:
            rules[rule][words[2]] = int(words[words.index("SPACING") + 1])
    return rules


def piece_of(layer, box):
    # A box as a flush special wire along its longer side, or as a
    # rectangle where its width is odd and the centre line falls
    # between database units
    x1, y1, x2, y2 = box
    if x2 - x1 >= y2 - y1 and (y2 - y1) % 2 == 0:
        centre = (y1 + y2) // 2
        return f"{layer} {y2 - y1} ( {x1} {centre} ) ( {x2} {centre} )"
    if x2 - x1 < y2 - y1 and (x2 - x1) % 2 == 0:
        centre = (x1 + x2) // 2
        return f"{layer} {x2 - x1} ( {centre} {y1} ) ( {centre} {y2} )"
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )"
    # Both sides odd: two rectangles one unit narrower cover it
    return (f"+ RECT {layer} ( {x1} {y1} ) ( {x2 - 1} {y2} )\n"
            f"      + ROUTED + RECT {layer} ( {x1 + 1} {y1} ) ( {x2} {y2} )")


POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
SEGMENT = re.compile(rf"^(\w+)(?:\s+TAPER)?\s+{POINT}\s+{POINT}$")
VIA = re.compile(rf"^(\w+)(?:\s+TAPER)?\s+{POINT}\s+(\w+)$")
PATCH = re.compile(rf"^(\w+)(?:\s+TAPER)?\s+{POINT}\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$")


def special_wiring(name, statements, widths):
    # Each regular piece becomes a flush special piece covering exactly
    # the same metal: wire ends grow by half the width, as regular
    # wiring does by default. The boxes of pieces under the net's own
    # rule (not tapered) are returned too.
    pieces = []
    ruled = []
    for text in statements:
        text = text.strip()
        tapered = re.match(r"^\w+\s+TAPER\b", text) is not None
        match = SEGMENT.match(text)
        if match:
            layer, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
            half = widths[layer] // 2
            if x1 != x2 and y1 != y2:
                raise ValueError(f"{name}: diagonal wire {text}")
            box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            pieces.append(piece_of(layer, box))
            if not tapered:
                ruled.append((layer, box))
            continue
        match = VIA.match(text)
        if match:
            layer, x, y, via = match.groups()
            pieces.append(f"{layer} 0 ( {x} {y} ) {via}")
            continue
        match = PATCH.match(text)
        if match:
            layer, x, y, dx1, dy1, dx2, dy2 = match.groups()
            x, y = int(x), int(y)
            box = (x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2))
            pieces.append(piece_of(layer, box))
            if not tapered:
                ruled.append((layer, box))
            continue
        raise ValueError(f"{name}: unread wiring '{text}'")
    return pieces, ruled


def split_net(lines):
    # Connections and properties, then the wiring statements
    head = []
    wiring = []
    body = " ".join(line.strip() for line in lines).rstrip(";").strip()
    parts = re.split(r"\s+(?=\+ )", body)
    for part in parts:
        if part.startswith("+ ROUTED") or part.startswith("+ FIXED"):
            statements = re.split(r"\s+NEW\s+", part.split(None, 2)[2])
            wiring.extend(statements)
        else:
            head.append(part)
    return head, wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--changed", required=True, help="nets to route, one a line")
    parser.add_argument("--guard-layers", nargs="+", default=[], help="layers where rule spacing is kept")
    parser.add_argument("--guards", required=True, help="guard boxes written, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    widths, spacings = layer_rules(args.lef)
    changed = {line.strip() for line in open(args.changed) if line.strip()}
    lines = open(args.def_path).read().split("\n")
    rules = rule_spacings(lines)

    try:
        start = lines.index(next(line for line in lines if line.startswith("NETS ")))
        end = lines.index("END NETS", start)
        special_start = lines.index(next(line for line in lines if line.startswith("SPECIALNETS ")))
        special_end = lines.index("END SPECIALNETS", special_start)
    except (StopIteration, ValueError):
        sys.exit("hold_wires: no complete NETS and SPECIALNETS sections")

    nets = []
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            nets.append([line])
        elif nets:
            nets[-1].append(line)
        else:
            sys.exit(f"hold_wires: unread line in NETS: {line}")

    # Special wiring carries no non-default rule, so the wider spacing of
    # a ruled net (the clock nets) is kept by a routing blockage around
    # each of its pieces, grown by the rule's spacing less the layer's.
    kept = []
    held = []
    guards = []
    found = set()
    for net in nets:
        name = net[0].split()[1]
        if name in changed:
            found.add(name)
            kept.extend(net)
            continue
        head, wiring = split_net(net)
        rule = next((part.split()[2] for part in head if part.startswith("+ NONDEFAULTRULE")), None)
        head = [part for part in head if not part.startswith("+ NONDEFAULTRULE")]
        try:
            pieces, ruled = special_wiring(name, wiring, widths)
        except (KeyError, ValueError) as error:
            sys.exit(f"hold_wires: {error}")
        if rule is not None:
            if rule not in rules:
                sys.exit(f"hold_wires: {name} names rule {rule}, which the DEF does not define")
            for layer, (x1, y1, x2, y2) in ruled:
                if layer not in args.guard_layers:
                    continue
                margin = rules[rule].get(layer, 0) - spacings[layer]
                if margin > 0:
                    guards.append(f"{layer} {x1 - margin} {y1 - margin} {x2 + margin} {y2 + margin} {name}")
        held.append("    " + " ".join(head))
        paths = [piece for piece in pieces if not piece.startswith("+ RECT")]
        for index, piece in enumerate(paths):
            held.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {piece}")
        for piece in pieces:
            if piece.startswith("+ RECT"):
                held.append(f"      + ROUTED {piece}")
        held[-1] += " ;"
    missing = changed - found
    if missing:
        sys.exit("hold_wires: changed nets not in the DEF: " + " ".join(sorted(missing)))

    try:
        blockage_start = lines.index(next(line for line in lines if line.startswith("BLOCKAGES ")))
        blockage_end = lines.index("END BLOCKAGES", blockage_start)
    except (StopIteration, ValueError):
        sys.exit("hold_wires: no BLOCKAGES section to take the guards")
    if not blockage_end < special_start:
        sys.exit("hold_wires: BLOCKAGES does not come before SPECIALNETS")
    blockage_count = int(lines[blockage_start].split()[1])
    lines[blockage_start] = f"BLOCKAGES {blockage_count + len(guards)} ;"
    lines[blockage_end:blockage_end] = [
        "    - LAYER {} RECT ( {} {} ) ( {} {} ) ;".format(*guard.split()[:5]) for guard in guards]
    shift = len(guards)
    special_start += shift
    special_end += shift
    start += shift
    end += shift
    with open(args.guards, "w") as out:
        out.write("".join(guard + "\n" for guard in guards))

    special_count = int(lines[special_start].split()[1])
    result = lines[:special_start]
    result.append(f"SPECIALNETS {special_count + len(nets) - len(found)} ;")
    result.extend(lines[special_start + 1:special_end])
    result.extend(held)
    result.extend(lines[special_end:start])
    result.append(f"NETS {len(found)} ;")
    result.extend(kept)
    result.extend(lines[end:])
    with open(args.out, "w") as out:
        out.write("\n".join(result))
    print(f"hold_wires: {len(nets) - len(found)} nets held as special wiring, {len(found)} left to route, "
          f"{len(guards)} rule spacing guards on {' '.join(args.guard_layers) or 'no layer'}")


if __name__ == "__main__":
    main()
