#!/usr/bin/env python3
# ====================================================================
# gds_add_wire.py
# GDS copy with one wire added
# ====================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top")
    parser.add_argument("--layer", default="10/0", help="layer/datatype of the wire")
    parser.add_argument("--length", type=float, default=10.0, help="in um")
    parser.add_argument("--width", type=float, default=0.2, help="in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit(f"gds_add_wire: no top cell {args.top} in {args.gds}")

    # Horizontal wire at the middle of the outline
    number, datatype = (int(part) for part in args.layer.split("/"))
    centre = top.dbbox().center()
    wire = db.DBox(centre.x - args.length / 2, centre.y - args.width / 2,
                   centre.x + args.length / 2, centre.y + args.width / 2)
    top.shapes(layout.layer(number, datatype)).insert(wire)
    print(f"gds_add_wire: {args.layer} wire {wire} in {top.name}")

    layout.write(args.out)


if __name__ == "__main__":
    main()
