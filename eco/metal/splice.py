#!/usr/bin/env python3
# ====================================================================
# splice.py
# Routed changed nets put back into the patched DEF
# ====================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_wires import layer_rules, special_wiring, split_net  # noqa: E402


def net_entries(lines, path):
    try:
        start = lines.index(next(line for line in lines if line.startswith("NETS ")))
        end = lines.index("END NETS", start)
    except (StopIteration, ValueError):
        sys.exit(f"splice: no complete NETS section in {path}")
    entries = {}
    order = []
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            order.append(line.split()[1])
            entries[order[-1]] = [line]
        elif order:
            entries[order[-1]].append(line)
        else:
            sys.exit(f"splice: unread line in NETS of {path}: {line}")
    return start, end, order, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF with the held wiring")
    parser.add_argument("--routed", required=True, help="scratch DEF with the changed nets routed")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--layers", required=True, help="routing layers and vias the changed nets may use")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--guards", required=True, help="rule spacing guards of the held nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    widths, _ = layer_rules(args.lef)
    guards = {}
    for line in open(args.guards):
        layer, x1, y1, x2, y2, name = line.split()
        guards.setdefault(layer, []).append((int(x1), int(y1), int(x2), int(y2), name))

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    allowed = set(args.layers.split())
    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    start, end, order, entries = net_entries(patched, args.patched)
    _, _, _, routed_entries = net_entries(routed, args.routed)

    used = {}
    for name in changed:
        if name not in entries or name not in routed_entries:
            sys.exit(f"splice: changed net {name} missing from a DEF")
        if re.search(r"\+ (ROUTED|FIXED|COVER)", " ".join(entries[name])):
            sys.exit(f"splice: changed net {name} still has wiring in the patched DEF")
        entry = routed_entries[name]
        for word in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", " ".join(entry)):
            used[word] = used.get(word, 0) + 1
        for via in re.findall(r"\)\s+(\w+)\s*(?=NEW|;|$)", " ".join(entry)):
            used[via.split("_")[0]] = used.get(via.split("_")[0], 0) + 1
        entries[name] = entry

    # No changed wire may come inside a held net's rule spacing
    intrusions = []
    for name in changed:
        _, wiring = split_net(entries[name])
        _, boxes = special_wiring(name, wiring, widths)
        for layer, (x1, y1, x2, y2) in boxes:
            for gx1, gy1, gx2, gy2, held in guards.get(layer, []):
                if x1 < gx2 and x2 > gx1 and y1 < gy2 and y2 > gy1:
                    intrusions.append(f"{name} on {layer} at ({x1} {y1}) ({x2} {y2}) within the rule spacing of {held}")
    if intrusions:
        sys.exit("splice: " + "; ".join(intrusions))

    outside = sorted(set(used) - allowed)
    if outside:
        sys.exit("splice: changed nets use " + " ".join(outside) + ", outside " + " ".join(sorted(allowed)))

    result = patched[:start + 1]
    for name in order:
        result.extend(entries[name])
    result.extend(patched[end:])
    with open(args.out, "w") as out:
        out.write("\n".join(result))
    print("splice: %d nets spliced, pieces by layer: %s" % (
        len(changed), ", ".join(f"{layer} {count}" for layer, count in sorted(used.items()))))


if __name__ == "__main__":
    main()
