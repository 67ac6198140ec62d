#!/usr/bin/env python3
# ====================================================================
# def2gds.py
# Stream a routed DEF with cell layouts to GDS
# ====================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF and DEF reading
    config = db.LEFDEFReaderConfiguration()
    config.dbu = 0.001
    config.map_file = args.map
    config.read_all_layers = False
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_labels = True
    config.produce_lef_labels = True
    config.produce_via_geometry = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_obstructions = False
    config.produce_blockages = False

    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def2gds: no top cell {args.top} in {args.def_file}")

    # The cells from LEF hold only pins and are emptied, so that each one
    # takes its drawn layout from the GDS files below. Vias stay.
    masters = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        if cell.parent_cells() == 0:
            continue
        masters[cell.name] = cell.cell_index()
        cell.clear()

    for path in args.gds:
        layout.read(path)

    missing = sorted(name for name, index in masters.items()
                     if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0)
    if missing:
        sys.exit(f"def2gds: no layout for {len(missing)} cells, such as {', '.join(missing[:8])}")

    # Tops that the GDS files bring in but the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    layout.write(args.out)
    print(f"def2gds: {len(masters)} cells from GDS, wrote {args.out}")


if __name__ == "__main__":
    main()
