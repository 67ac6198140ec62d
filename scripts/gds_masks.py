#!/usr/bin/env python3
# ====================================================================
# gds_masks.py
# Mask layers that differ between two GDS files
# ====================================================================

import argparse
import contextlib
import glob
import os
import re
import shlex
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Back end is the wire and via stack, with every datatype. Devices,
# implants, wells, markers and text are front end, since only a cell or
# outline change moves them. A layer in neither list stops the check.
BACK_END = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
}
FRONT_END = {
    "Substrate", "Activ", "GatPoly", "PolyRes", "Cont", "NWell", "PWell", "isoNWell", "nBuLay",
    "pSD", "nSD", "SalBlock", "ThickGateOx", "MIM", "Vmim",
    "prBoundary", "DigiBnd", "DigiSub", "Recog", "SRAM", "TEXT", "RES", "TRANS", "NoRCX",
    "NoMetFiller", "EdgeSeal", "Passiv",
}


class Unusable(Exception):
    pass


def layer_names():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise Unusable("PDK_ROOT is not set, so the kit's layer names cannot be read")
    found = glob.glob(os.path.join(root, "ihp-sg13g2/libs.tech/klayout/**/sg13g2.lyp"), recursive=True)
    if len(found) != 1:
        raise Unusable(f"expected one sg13g2.lyp under {root}/ihp-sg13g2/libs.tech/klayout, found {len(found)}")

    names = {}
    try:
        tree = ElementTree.parse(found[0])
    except ElementTree.ParseError as error:
        raise Unusable(f"cannot read {found[0]}: {error}")
    for entry in tree.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        raise Unusable(f"no layer names in {found[0]}")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Unusable(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unusable(f"cannot read {path}: {error}")

    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Unusable(f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unusable(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def layers_below(layout, top):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[index] = (info.layer, info.datatype)

    # Layers of each cell with its children
    cells = {}
    for cell_index in top.called_cells() + [top.cell_index()]:
        cell = layout.cell(cell_index)
        cells[cell_index] = {keys[index] for index in keys if not cell.bbox(index).empty()}
    return cells


# --------------------------------------------------------------------
# Hierarchical comparison
# --------------------------------------------------------------------

# Cells are matched by name. Shapes are compared cell by cell, and an
# instance that one side lacks counts against every layer below it.
# Properties and exact duplicates carry no mask data and are ignored.
def compare(base, base_top, revision, revision_top):
    base_layers = layers_below(base, base_top)
    revision_layers = layers_below(revision, revision_top)

    shapes = {"base": Counter(), "revision": Counter()}
    instances = {"base": Counter(), "revision": Counter()}
    changed_cells = set()
    current = {}
    errors = []

    # The comparison only warns about an exception raised in a handler,
    # so every handler keeps its error for the verdict instead.
    @contextlib.contextmanager
    def kept():
        try:
            yield
        except Exception as error:
            errors.append(repr(error))

    def begin_cell(base_cell, revision_cell):
        with kept():
            current["cell"] = (base_cell or revision_cell).name

    def begin_layer(info, base_index, revision_index):
        with kept():
            current["layer"] = (info.layer, info.datatype)

    def shape_in(side):
        def record(shape, property_id):
            with kept():
                shapes[side][current["layer"]] += 1
                changed_cells.add(current["cell"])
        return record

    def instance_in(side, layers):
        def record(array, property_id):
            with kept():
                for key in layers[array.cell_index]:
                    instances[side][key] += array.size()
        return record

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        setattr(diff, f"on_{kind}_in_a_only", shape_in("base"))
        setattr(diff, f"on_{kind}_in_b_only", shape_in("revision"))
    diff.on_instance_in_a_only = instance_in("base", base_layers)
    diff.on_instance_in_b_only = instance_in("revision", revision_layers)

    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
             | db.LayoutDiff.IgnoreDuplicates | db.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(base_top, revision_top, flags)
    if errors:
        raise Unusable(f"comparison stopped: {errors[0]} ({len(errors)} errors)")

    present = set().union(base_layers[base_top.cell_index()], revision_layers[revision_top.cell_index()])
    return present, shapes, instances, changed_cells


# --------------------------------------------------------------------
# Report
# --------------------------------------------------------------------

def classify(key, names):
    name = names.get(key)
    if name is None:
        raise Unusable(f"layer {key[0]}/{key[1]} has no name in the kit's layer properties")
    material = name.split(".")[0]
    if material in BACK_END:
        return name, "back end"
    if material in FRONT_END:
        return name, "front end"
    raise Unusable(f"layer {name} ({key[0]}/{key[1]}) is in neither the front-end nor the back-end list")


def size_text(count):
    return f"-{count['base']} +{count['revision']}"


def write_table(path, rows, command):
    heading = ("Layer", "GDS", "Class", "Result", "Shapes", "Instances")
    table = [heading] + [(row["name"], row["gds"], row["class"], row["result"], row["shapes"], row["instances"])
                         for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(heading))]
    rule = " ".join("=" * width for width in widths)

    lines = [
        ".. Generated by scripts/gds_masks.py, do not edit. Written by:",
        f"..   {command}",
        "",
        "The table gives every layer of either file, with the shapes and instances",
        "that only the base (-) or only the revision (+) holds, each counted once",
        "in the cell that holds it.",
        "",
        rule,
        " ".join(text.ljust(width) for text, width in zip(heading, widths)).rstrip(),
        rule,
    ]
    for line in table[1:]:
        lines.append(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)

    with open(path, "w") as table_file:
        table_file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--top")
    parser.add_argument("--out")
    args = parser.parse_args()
    start = time.time()

    try:
        names = layer_names()
        base, base_top = read_layout(args.base, args.top)
        revision, revision_top = read_layout(args.revision, args.top or base_top.name)
        if base.dbu != revision.dbu:
            raise Unusable(f"database units differ: {base.dbu} and {revision.dbu}")

        present, shapes, instances, changed_cells = compare(base, base_top, revision, revision_top)
        if not present:
            raise Unusable(f"no shapes below {base_top.name} in either file")

        rows = []
        for key in sorted(present):
            name, layer_class = classify(key, names)
            shape_count = {side: shapes[side][key] for side in shapes}
            instance_count = {side: instances[side][key] for side in instances}
            differs = any(shape_count.values()) or any(instance_count.values())
            rows.append({
                "name": name, "gds": f"{key[0]}/{key[1]}", "class": layer_class,
                "result": "DIFFERS" if differs else "same",
                "shapes": size_text(shape_count), "instances": size_text(instance_count),
            })
    except Unusable as error:
        print(f"gds_masks: {error}", file=sys.stderr)
        return 2

    # Layer lines
    print(f"base      {args.base} ({base_top.name})")
    print(f"revision  {args.revision} ({revision_top.name})")
    print()
    print(f"{'layer':<20} {'gds':>7}  {'class':<9}  {'result':<7}  {'shapes':>15}  {'instances':>15}")
    for row in rows:
        print(f"{row['name']:<20} {row['gds']:>7}  {row['class']:<9}  {row['result']:<7}  "
              f"{row['shapes']:>15}  {row['instances']:>15}")
    if changed_cells:
        listed = sorted(changed_cells)
        more = f" and {len(listed) - 8} more" if len(listed) > 8 else ""
        print(f"\ncells whose own shapes differ: {', '.join(listed[:8])}{more}")

    if args.out:
        command = " ".join(shlex.quote(word) for word in ["scripts/gds_masks.py"] + sys.argv[1:])
        write_table(args.out, rows, command)

    # Verdict
    print(f"\ntime {time.time() - start:.1f} s")
    failed = [row for row in rows if row["class"] == "front end" and row["result"] == "DIFFERS"]
    for row in failed:
        print(f"FAIL {row['name']} {row['gds']} front end layer differs")
    if failed:
        return 1
    changed = [row["name"] for row in rows if row["result"] == "DIFFERS"]
    print(f"PASS no front end layer differs, back end layers that differ: {', '.join(changed) or 'none'}")
    return 0


if __name__ == "__main__":
    # A crash must not read as exit 1, a front-end difference
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        status = 2
    sys.exit(status)
