#!/usr/bin/env python3
# ====================================================================
# gds_move_one.py
# GDS copy with one standard cell moved
# ====================================================================

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top")
    parser.add_argument("--cell", default="sg13g2_*", help="master pattern of the cell to move")
    parser.add_argument("--step", type=float, default=0.48, help="move along x in um, one site")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit(f"gds_move_one: no top cell {args.top} in {args.gds}")

    # First matching instance of the top cell
    chosen = None
    for instance in top.each_inst():
        if fnmatch.fnmatchcase(instance.cell.name, args.cell):
            chosen = instance
            break
    if chosen is None:
        sys.exit(f"gds_move_one: no instance of {args.cell} in {top.name}")

    before = chosen.dcplx_trans
    chosen.transform(db.DTrans(args.step, 0.0))
    print(f"gds_move_one: {chosen.cell.name} at {before.disp} moved to {chosen.dcplx_trans.disp}")

    layout.write(args.out)


if __name__ == "__main__":
    main()
