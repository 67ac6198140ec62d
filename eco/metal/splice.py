#!/usr/bin/env python3
# ====================================================================
# splice.py
# Routed changed nets put back into the patched DEF
# ====================================================================

import argparse
import re
import sys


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
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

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
