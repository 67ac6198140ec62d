#!/usr/bin/env python3
# ====================================================================
# disturbed.py
# Share of base instances that a revision disturbs
# ====================================================================

# Fill cells are left out on both sides, because the revision takes
# them out and places them again around every new cell.

import argparse
import fnmatch
import re
import sys

PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path, fill):
    cells = {}
    declared = None
    ended = False
    statement = ""
    with open(path) as source:
        for line in source:
            if declared is None:
                words = line.split()
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                sys.exit(f"disturbed: cannot read component in {path}: {' '.join(words)[:80]}")
            name, master = words[1], words[2]
            cells[name] = (master, None)
            found = PLACEMENT.search(" ".join(words))
            if found:
                cells[name] = (master, found.group(2, 3, 4))
    if declared is None or not ended:
        sys.exit(f"disturbed: no complete COMPONENTS section in {path}")
    if len(cells) != declared:
        sys.exit(f"disturbed: {path} declares {declared} components and holds {len(cells)}")
    return {name: cell for name, cell in cells.items()
            if not any(fnmatch.fnmatchcase(cell[0], pattern) for pattern in fill)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the frozen base")
    parser.add_argument("--final", required=True, help="DEF of the revision")
    parser.add_argument("--fill", action="append", default=[], help="master pattern of fill cells")
    parser.add_argument("--frozen", action="append", default=[], help="master pattern of cells that must stay")
    parser.add_argument("--max-percent", type=float, required=True)
    args = parser.parse_args()

    start = read_components(args.start, args.fill)
    final = read_components(args.final, args.fill)
    if not start:
        sys.exit(f"disturbed: no cells in {args.start}")

    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    kept = [name for name in start if name in final]
    resized = [name for name in kept if start[name][0] != final[name][0]]
    moved = [name for name in kept if start[name][1] != final[name][1]]

    disturbed = len(added) + len(removed) + len(resized) + len(moved)
    percent = 100.0 * disturbed / len(start)
    print(f"base cells     {len(start):8d}")
    print(f"added          {len(added):8d}")
    print(f"removed        {len(removed):8d}")
    print(f"resized        {len(resized):8d}")
    print(f"moved          {len(moved):8d}")
    for name in moved[:20]:
        print(f"  moved {name} {start[name][0]} {' '.join(start[name][1] or ())} -> {' '.join(final[name][1] or ())}")
    frozen = [name for name in removed + resized + moved
              if any(fnmatch.fnmatchcase(start[name][0], pattern) for pattern in args.frozen)]
    for name in frozen:
        print(f"FAIL frozen {name} {start[name][0]} changed")

    verdict = "PASS" if percent <= args.max_percent else "FAIL"
    print(f"{verdict} disturbed {disturbed} of {len(start)} cells, {percent:.2f}% against {args.max_percent}%")
    return 0 if verdict == "PASS" and not frozen else 1


if __name__ == "__main__":
    sys.exit(main())
