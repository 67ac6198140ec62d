#!/usr/bin/env python3
# ====================================================================
# doc_tables.py
# Document tables written from the built layouts
# ====================================================================

import argparse
import os
import re
import sys

EDGE_ORDER = ["south", "west", "north", "east"]
BAND_SUFFIX = "_band"


def fail(message):
    sys.exit(f"doc_tables: {message}")


def plain(name):
    return name.replace("\\", "")


def um(value):
    return f"{value:,.2f}"


def area(value):
    return f"{value:,.0f} um\\ :sup:`2`"


def point(x, y):
    return f"{um(x)}, {um(y)}"


# --------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------


def read_lefs(paths):
    """Size and output pins of every macro in the LEF files."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} is missing")
        macro, pin = None, None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    masters[macro] = {"size": None, "outputs": set()}
                elif macro and words[:1] == ["SIZE"]:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    masters[macro]["outputs"].add(pin)
                elif macro and words[:2] == ["END", macro]:
                    macro, pin = None, None
    return masters


# --------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------


def section_statements(lines):
    """Each '- ... ;' statement of a DEF section, as a word list."""
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            if words[0] != "-":
                fail("unparsed DEF statement: " + " ".join(words[:6]))
            yield words[1:-1]
            words = []
    if words:
        fail("DEF section ends inside a statement")


def read_nets(text, design):
    """Connections and use of every net, leaving the wiring out."""
    nets = {}
    name, connections, reading = None, None, False
    for line in text:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            return nets
        if stripped.startswith("- "):
            words = stripped.split()
            name = plain(words[1])
            connections = []
            nets[name] = {"pins": connections, "clock": False}
            reading = True
            stripped = " ".join(words[2:])
        if name is None:
            fail("unparsed line in NETS: " + stripped[:60])
        if reading:
            head = re.split(r"\s[+;]|^[+;]", stripped, maxsplit=1)[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                connections.append((plain(inst), pin))
            if len(head) < len(stripped):
                reading = False
        if "+ USE CLOCK" in stripped:
            nets[name]["clock"] = True
    fail(f"{design['path']} ends inside NETS")


def read_def(path):
    if not os.path.isfile(path):
        fail(f"DEF {path} is missing")
    design = {"path": path, "rows": [], "components": {}, "pins": {}, "regions": {}, "groups": {}, "nets": None}
    sections = {}
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if current is None and words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif current is None and words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                design["die"] = list(zip(numbers[0::2], numbers[1::2]))
            elif current is None and words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif current is None and words[0] == "NETS" and len(words) > 1:
                design["nets"] = read_nets(text, design)
            elif current is None and words[0] in ("COMPONENTS", "PINS", "REGIONS", "GROUPS") and len(words) > 1:
                current = words[0]
                sections[current] = []
            elif current and words[:2] == ["END", current]:
                current = None
            elif current:
                sections[current].append(line)
    for needed in ("COMPONENTS", "PINS", "REGIONS", "GROUPS"):
        if needed not in sections:
            fail(f"{path} has no {needed} section")
    if "dbu" not in design or "die" not in design or not design["rows"] or design["nets"] is None:
        fail(f"{path} lacks UNITS, DIEAREA, ROW or NETS")

    dbu = design["dbu"]
    design["die"] = [(x / dbu, y / dbu) for x, y in design["die"]]
    design["rows"] = [(x / dbu, y / dbu, count, step / dbu) for x, y, count, step in design["rows"]]
    for words in section_statements(sections["COMPONENTS"]):
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu, words[index + 5])
        design["components"][plain(words[0])] = (words[1], place)
    for words in section_statements(sections["PINS"]):
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        layer, shape, place = None, None, None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                shape = [float(value) / dbu for value in (words[index + 3], words[index + 4],
                                                          words[index + 7], words[index + 8])]
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu, words[index + 5])
        if not layer or not place:
            fail(f"pin {words[0]} has no layer or place in {path}")
        if place[2] != "N":
            fail(f"pin {words[0]} is turned ({place[2]}) in {path}")
        x1, y1, x2, y2 = shape
        box = (place[0] + x1, place[1] + y1, place[0] + x2, place[1] + y2)
        design["pins"][plain(words[0])] = (layer, box)
    for words in section_statements(sections["REGIONS"]):
        numbers = [float(word) / dbu for word in words[1:] if re.match(r"^-?\d+$", word)]
        if len(numbers) != 4:
            fail(f"region {words[0]} is not one box in {path}")
        design["regions"][words[0]] = tuple(numbers)
    for words in section_statements(sections["GROUPS"]):
        if "REGION" not in words:
            continue
        members = words[1:words.index("+")] if "+" in words else words[1:]
        design["groups"][words[words.index("REGION") + 1]] = len(members)
    return design


# --------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------


def polygon_area(points):
    pairs = zip(points, points[1:] + points[:1])
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in pairs)) / 2


def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def near(a, b):
    return abs(a - b) < 1e-3


def core_outline(design):
    """Core box and notch from the rows, which the floorplan cut from the core L."""
    rows = [(x, y, x + count * step) for x, y, count, step in design["rows"]]
    heights = sorted({round(y, 3) for _, y, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    x1 = min(x for x, _, _ in rows)
    x2 = max(end for _, _, end in rows)
    y1 = min(y for _, y, _ in rows)
    y2 = max(y for _, y, _ in rows) + row_height
    notch_y = max(y for _, y, end in rows if near(end, x2)) + row_height
    notch_x = max(end for _, y, end in rows if near(y + row_height, y2))
    return (x1, y1, x2, y2), (notch_x, notch_y), row_height


def macro_box(design, masters, name):
    master, (x, y, orient) = design["components"][name]
    if master not in masters or not masters[master]["size"]:
        fail(f"no LEF size for {master}")
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def pin_edge(die, box):
    """The die edge that the pin touches, named by its outward side."""
    x1, y1, x2, y2 = box
    die_x1, die_y1, die_x2, die_y2 = bounding_box(die)
    for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1]):
        if near(ax, bx) and (near(x1, ax) or near(x2, ax)) and min(ay, by) <= y1 and y2 <= max(ay, by):
            side = "west" if near(x1, ax) else "east"
            return side if near(ax, die_x1) or near(ax, die_x2) else side + ", notch"
        if near(ay, by) and (near(y1, ay) or near(y2, ay)) and min(ax, bx) <= x1 and x2 <= max(ax, bx):
            side = "south" if near(y1, ay) else "north"
            return side if near(ay, die_y1) or near(ay, die_y2) else side + ", notch"
    fail(f"pin box {box} lies on no die edge")


# --------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------


def rst_table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write_table(folder, name, source, header, rows):
    if not rows:
        fail(f"table {name} has no rows")
    text = f".. Generated by make doc-tables (scripts/doc_tables.py) from {source}, not edited by hand\n\n"
    with open(os.path.join(folder, name), "w") as out:
        out.write(text + rst_table(header, rows))


def outline_table(design, masters):
    die = design["die"]
    die_x1, die_y1, die_x2, die_y2 = bounding_box(die)
    die_notch = [(x, y) for x, y in die if x not in (die_x1, die_x2) and y not in (die_y1, die_y2)]
    if len(die_notch) != 1:
        fail("die outline is not an L with one inside corner")
    (x1, y1, x2, y2), (notch_x, notch_y), row_height = core_outline(design)
    core_l = (x2 - x1) * (y2 - y1) - (x2 - notch_x) * (y2 - notch_y)

    rows = [
        ["Die polygon", ", ".join(f"({point(x, y)})" for x, y in die)],
        ["Die bounding box", f"{um(die_x2 - die_x1)} x {um(die_y2 - die_y1)} um, "
                             f"{area((die_x2 - die_x1) * (die_y2 - die_y1))}"],
        ["Die notch", f"{um(die_x2 - die_notch[0][0])} x {um(die_y2 - die_notch[0][1])} um, "
                      f"from ({point(*die_notch[0])})"],
        ["Die L", area(polygon_area(die))],
        ["Core bounding box", f"{um(x2 - x1)} x {um(y2 - y1)} um, from ({point(x1, y1)})"],
        ["Core notch", f"{um(x2 - notch_x)} x {um(y2 - notch_y)} um, from ({point(notch_x, notch_y)})"],
        ["Core L", area(core_l)],
        ["Row height", f"{um(row_height)} um"],
    ]

    # Each macro group is flush with the east side of its column.
    groups = strip_groups(design, masters)
    west = x1
    for strip in sorted(groups):
        gx1, _, gx2, _ = groups[strip]
        top = notch_y if gx2 > notch_x + 1e-3 else y2
        rows.append([f"Column {strip}", f"x {um(west)} to {um(gx2)}, y {um(y1)} to {um(top)} um, "
                                        f"lane gap {um(gx1 - west)} um"])
        west = gx2
    if not near(west, x2):
        fail(f"the last macro group ends at {um(west)} um, not at the core edge {um(x2)} um")
    return ["Item", "Value"], rows


def strip_of(name):
    match = re.match(r"^g_strip\[(\d+)\]\.", name)
    return int(match.group(1)) if match else None


def macro_names(design, masters):
    names = [name for name, (master, _) in design["components"].items()
             if master in masters and masters[master]["size"] and name.endswith(".u_macro")]
    if not names:
        fail("no macro found")
    return sorted(names, key=lambda name: (strip_of(name), name))


def strip_groups(design, masters):
    groups = {}
    for name in macro_names(design, masters):
        strip = strip_of(name)
        if strip is None:
            fail(f"macro {name} belongs to no strip")
        box = macro_box(design, masters, name)
        if strip in groups:
            old = groups[strip]
            box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        groups[strip] = box
    return groups


def macro_table(design, masters):
    rows = []
    for name in macro_names(design, masters):
        master, (x, y, orient) = design["components"][name]
        rows.append([f"``{name[:-len('.u_macro')]}``", f"``{master}``", point(x, y), orient])
    return ["Wrapper instance", "Macro", "Origin (um)", "Orientation"], rows


def interface_of(port):
    base = port.split("[")[0]
    index = re.search(r"\[(\d+)\]", port)
    if base in ("pix_valid", "pix_sof"):
        return (0, int(index.group(1))), f"Lane {index.group(1)}"
    if base == "pix_data":
        lane = int(index.group(1)) // 12
        return (0, lane), f"Lane {lane}"
    if base in ("scan_en", "test_mode", "scan_in", "scan_out"):
        return (2, 0), "Scan and test"
    if base.startswith("apb_"):
        return (3, 0), "APB3"
    if base.startswith("rec_"):
        return (4, 0), "Record bus"
    return (1, 0), f"``{base}``"


def pin_table(design):
    die = design["die"]
    groups = {}
    for port, (layer, box) in design["pins"].items():
        edge = pin_edge(die, box)
        along = (box[0] + box[2]) / 2 if edge.split(",")[0] in ("south", "north") else (box[1] + box[3]) / 2
        order, title = interface_of(port)
        groups.setdefault((edge, order, title), []).append((along, layer))

    rows = []
    for (edge, order, title), pins in groups.items():
        places = sorted(along for along, _ in pins)
        layers = ", ".join(sorted({layer for _, layer in pins}))
        steps = sorted({round(b - a, 2) for a, b in zip(places, places[1:])})
        pitch = "" if not steps else um(steps[0]) if len(steps) == 1 else f"{um(steps[0])} to {um(steps[-1])}"
        span = um(places[0]) if len(places) == 1 else f"{um(places[0])} to {um(places[-1])}"
        rows.append((EDGE_ORDER.index(edge.split(",")[0]), places[0],
                     [title, str(len(places)), edge, layers, span, pitch]))
    rows.sort(key=lambda row: row[:2])
    return ["Ports", "Pins", "Edge", "Layer", "Position (um)", "Pitch (um)"], [row[2] for row in rows]


def record_pin_table(design):
    die = design["die"]
    pins = []
    for port, (layer, box) in design["pins"].items():
        if port.startswith("rec_"):
            edge = pin_edge(die, box)
            if edge.split(",")[0] not in ("south", "north"):
                fail(f"record pin {port} is on the {edge} edge, so no x order applies")
            pins.append(((box[0] + box[2]) / 2, port, layer))
    pins.sort()
    rows = [[f"``{port}``", str(order), um(x), layer] for order, (x, port, layer) in enumerate(pins, 1)]
    return ["Pin", "Order", "x (um)", "Layer"], rows


def fence_tables(design):
    _, _, row_height = core_outline(design)
    fences, bands = [], []
    for name, (x1, y1, x2, y2) in design["regions"].items():
        if name not in design["groups"]:
            fail(f"region {name} has no group")
        cells = f"{design['groups'][name]:,}"
        if name.endswith(BAND_SUFFIX):
            rows = (y2 - y1) / row_height
            if not near(rows, round(rows)):
                fail(f"band {name} is not a whole number of rows")
            bands.append([f"``{name}``", str(round(rows)), f"{um(x1)} to {um(x2)}", f"{um(y1)} to {um(y2)}", cells])
        else:
            fences.append([f"``{name}``", f"{um(x1)} to {um(x2)}", f"{um(y1)} to {um(y2)}",
                           f"{um(x2 - x1)} x {um(y2 - y1)}", cells])
    fences.sort(key=lambda row: row[0])
    bands.sort(key=lambda row: row[0])
    return (["Region", "x (um)", "y (um)", "Size (um)", "Cells"], fences,
            ["Band", "Rows", "x (um)", "y (um)", "Cells"], bands)


# --------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------

# Names that flow/cts.tcl gives its trunk, taps and balance cells
TRUNK_NAME = re.compile(r"^clk_(trunk|hub|branch|tap)_?\d")
TAP_NAME = re.compile(r"^clk_tap_\d")
PAD_NAME = re.compile(r"^clk_pad_\d")


def clock_graph(design, masters):
    drives = {}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                continue
            master = design["components"].get(inst, (None,))[0]
            if master is None:
                fail(f"net {name} names unknown instance {inst}")
            if master not in masters:
                fail(f"no LEF for {master}")
            if pin in masters[master]["outputs"]:
                drives.setdefault(inst, []).append(name)
    return drives


def loads(design, masters, net):
    for inst, pin in design["nets"][net]["pins"]:
        if inst != "PIN" and pin not in masters[design["components"][inst][0]]["outputs"]:
            yield inst, pin


def clock_subtree(design, masters, drives, root):
    """Balance cells and clock sinks below one tap."""
    pads, sinks = 0, 0
    pending = [net for net in drives.get(root, []) if design["nets"][net]["clock"]]
    seen = set(pending)
    while pending:
        net = pending.pop()
        for inst, _ in loads(design, masters, net):
            if PAD_NAME.match(inst):
                pads += 1
            below = [out for out in drives.get(inst, []) if design["nets"][out]["clock"]]
            if not below:
                sinks += 1
            for out in below:
                if out not in seen:
                    seen.add(out)
                    pending.append(out)
    return pads, sinks


def clock_tables(design, masters):
    drives = clock_graph(design, masters)
    clock_net = None
    for name, net in design["nets"].items():
        if ("PIN", "clk") in net["pins"]:
            clock_net = name
    if clock_net is None:
        fail("no net reaches the clk pin")

    # Trunk from the pin down to the taps, stage by stage
    trunk = []
    stage_nets = [clock_net]
    stage = 0
    while stage_nets:
        stage += 1
        cells = sorted({inst for net in stage_nets for inst, _ in loads(design, masters, net)
                        if TRUNK_NAME.match(inst)})
        next_nets = []
        for inst in cells:
            master, (x, y, _) = design["components"][inst]
            trunk.append([str(stage), f"``{inst}``", f"``{master}``", point(x, y)])
            if not TAP_NAME.match(inst):
                next_nets.extend(drives.get(inst, []))
        stage_nets = next_nets

    taps = sorted((inst for inst in design["components"] if TAP_NAME.match(inst)),
                  key=lambda inst: int(re.sub(r"\D", "", inst)))
    if not taps:
        fail("no clock tap found")
    placed = {row[1] for row in trunk}
    tap_rows = []
    total_pads, total_sinks = 0, 0
    for index, inst in enumerate(taps):
        if f"``{inst}``" not in placed:
            fail(f"tap {inst} is not reached from the clk pin through the trunk")
        master, (x, y, _) = design["components"][inst]
        pads, sinks = clock_subtree(design, masters, drives, inst)
        total_pads += pads
        total_sinks += sinks
        tap_rows.append([str(index), f"``{inst}``", point(x, y), str(pads), f"{sinks:,}"])
    tap_rows.append(["Total", "", "", str(total_pads), f"{total_sinks:,}"])
    return (["Stage", "Cell", "Master", "Origin (um)"], trunk,
            ["Tap", "Cell", "Origin (um)", "Balance cells", "Sinks"], tap_rows)


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder that holds both revisions")
    parser.add_argument("--base", required=True, help="routed DEF of the base, inside the build folder")
    parser.add_argument("--revision", required=True, help="DEF of the late change, inside the build folder")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, repeated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    base = read_def(os.path.join(args.build, args.base))
    revision = read_def(os.path.join(args.build, args.revision))
    os.makedirs(args.out, exist_ok=True)

    write_table(args.out, "outline.rst", args.base, *outline_table(base, masters))
    write_table(args.out, "macros.rst", args.base, *macro_table(base, masters))
    write_table(args.out, "pins_base.rst", args.base, *pin_table(base))
    write_table(args.out, "pins_eco.rst", args.revision, *pin_table(revision))
    write_table(args.out, "record_pins_eco.rst", args.revision, *record_pin_table(revision))
    fence_header, fences, band_header, bands = fence_tables(base)
    write_table(args.out, "fences.rst", args.base, fence_header, fences)
    write_table(args.out, "bands.rst", args.base, band_header, bands)
    trunk_header, trunk, tap_header, taps = clock_tables(base, masters)
    write_table(args.out, "clock_trunk.rst", args.base, trunk_header, trunk)
    write_table(args.out, "clock_taps.rst", args.base, tap_header, taps)
    print(f"doc_tables: 9 tables written to {args.out}")


if __name__ == "__main__":
    main()
