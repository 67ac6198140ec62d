#!/usr/bin/env python3
# ====================================================================
# check_floorplan.py
# Placed layout against floorplan and scan targets
# ====================================================================

import argparse
import re
import sys

# --------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_lef_pins(paths):
    """Signal pin directions of each macro, by pin name."""
    pins = {}
    for path in paths:
        macro, pin = None, None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1]
                elif macro and pin and words[:1] == ["DIRECTION"]:
                    pins[macro][pin] = words[1]
                elif macro and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                    pins[macro].pop(pin, None)
                elif macro and words[:2] == ["END", pin]:
                    pin = None
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return pins


def plain(name):
    return name.replace("\\", "")


def statements(lines):
    """Yields each '- ... ;' statement of a DEF section as a word list."""
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            if words[0] != "-" or "-" in words[1:]:
                raise ValueError("unparsed DEF statement: " + " ".join(words[:6]))
            yield words[1:-1]
            words = []
    if words:
        raise ValueError("DEF section ends inside a statement")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": None, "rows": [], "blockages": [],
              "regions": {}, "groups": {}, "fixed": set()}
    sections = {}
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                design["die"] = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "ROW":
                if len(words) < 12 or words[6] != "DO" or words[10] != "STEP":
                    raise ValueError("unparsed DEF row: " + line.strip())
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "REGIONS", "GROUPS") and len(words) > 1:
                current = words[0]
                sections[current] = []
            elif words[0] == "END" and words[1:2] == [current]:
                current = None
            elif current:
                sections[current].append(line)
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in sections:
            raise ValueError(f"DEF has no {needed} section")
    if not design["die"] or "dbu" not in design:
        raise ValueError("DEF has no UNITS or DIEAREA")
    dbu = design["dbu"]
    design["rows"] = [(x / dbu, y / dbu, count, step / dbu) for x, y, count, step in design["rows"]]
    for words in statements(sections.get("BLOCKAGES", [])):
        if words[0] == "PLACEMENT":
            numbers = [float(word) / dbu for word in words if re.match(r"^-?\d+$", word)]
            if len(numbers) != 4:
                raise ValueError("unparsed DEF blockage: " + " ".join(words))
            design["blockages"].append(tuple(numbers))
    for words in statements(sections.get("REGIONS", [])):
        numbers = [float(word) / dbu for word in words[1:] if re.match(r"^-?\d+$", word)]
        if len(numbers) != 4:
            raise ValueError("unparsed DEF region: " + " ".join(words))
        design["regions"][words[0]] = tuple(numbers)
    for words in statements(sections.get("GROUPS", [])):
        members = words[1:words.index("+")] if "+" in words else words[1:]
        design["groups"][words[0]] = {plain(member) for member in members}
    for words in statements(sections["COMPONENTS"]):
        name, master = plain(words[0]), words[1]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu, words[index + 5])
                if word == "FIXED":
                    design["fixed"].add(name)
        design["components"][name] = (master, place)
    for words in statements(sections["PINS"]):
        name = plain(words[0])
        layer, place = None, None
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu)
        design["pins"][name] = (layer, place)
    for words in statements(sections["NETS"]):
        name = plain(words[0])
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[1:]))
        layers = {words[index + 1] for index, word in enumerate(words) if word in ("ROUTED", "NEW")}
        design["nets"][name] = ([(plain(inst), plain(pin)) for inst, pin in members], layers)
    design["die"] = [(x / dbu, y / dbu) for x, y in design["die"]]
    return design


# --------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------


def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def inset(points, margin_x, margin_y):
    """The orthogonal polygon with every edge moved inward by the margins."""
    if polygon_area(points) <= 0:
        raise ValueError("die outline has no area")
    signed = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    turn = 1 if signed > 0 else -1
    moved = []
    count = len(points)
    for index, (x, y) in enumerate(points):
        before, after = points[index - 1], points[(index + 1) % count]
        shift_x, shift_y = 0.0, 0.0
        for (x1, y1), (x2, y2) in (((before[0], before[1]), (x, y)), ((x, y), (after[0], after[1]))):
            normal_x, normal_y = -turn * (y2 - y1), turn * (x2 - x1)
            length = abs(normal_x) + abs(normal_y)
            if normal_x:
                shift_x = margin_x * normal_x / length
            if normal_y:
                shift_y = margin_y * normal_y / length
        moved.append((x + shift_x, y + shift_y))
    return moved


def box_of(place, size):
    x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def gap(first, second):
    return max(second[0] - first[2], first[0] - second[2], second[1] - first[3], first[1] - second[3])


# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failed += 1


def check_utilization(report, design, sizes, settings):
    margin_x, margin_y = (float(value) for value in settings["CORE_MARGIN"].split())
    core = inset(design["die"], margin_x, margin_y)
    area = 0.0
    for master, place in design["components"].values():
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        if not master.startswith("sg13g2_fill") and not master.startswith("sg13g2_decap"):
            area += sizes[master][0] * sizes[master][1]
    core_area = polygon_area(core)
    box = [min(x for x, _ in core), min(y for _, y in core), max(x for x, _ in core), max(y for _, y in core)]
    box_area = (box[2] - box[0]) * (box[3] - box[1])

    # Margins wider than the die turn the inset outline inside out
    die_x = [x for x, _ in design["die"]]
    die_y = [y for _, y in design["die"]]
    width = max(die_x) - min(die_x) - 2 * margin_x
    height = max(die_y) - min(die_y) - 2 * margin_y
    if min(width, height) <= 0 or abs(box[2] - box[0] - width) > 1e-6 or abs(box[3] - box[1] - height) > 1e-6:
        raise ValueError(f"core margins {margin_x:g} {margin_y:g} um leave no core inside the die")

    target = float(settings["CORE_UTILIZATION"])
    utilization = 100 * area / core_area
    report.result("utilization", target - 5 <= utilization <= target + 8,
                  f"{utilization:.1f}% over the L of {core_area / 1e6:.3f} mm2 "
                  f"({100 * area / box_area:.1f}% over its bounding box), target {target:.0f}% less 5 to more 8")


def check_macros(report, design, sizes, settings):
    halo = float(settings["MACRO_PLACE_HALO"])
    channel = float(settings["CHANNEL_HALO"])
    macros = {name: (master, place) for name, (master, place) in design["components"].items()
              if master.startswith("RM_IHPSG13")}
    if not macros:
        report.result("macros", False, "no macro in the layout")
        return
    wrong = [f"{name} {place[2] if place else 'unplaced'}" for name, (master, place) in macros.items()
             if not place or place[2] not in ("N", "FS")]
    report.result("orientation", not wrong, f"{len(macros)} macros, N or FS only" +
                  (f"; wrong: {', '.join(sorted(wrong)[:4])}" if wrong else ""))
    boxes = {name: box_of(place, sizes[master]) for name, (master, place) in macros.items() if place}

    # Keep-outs, narrow only on the accumulator pair's pin side
    keepouts = {}
    for name, (left, bottom, right, top) in boxes.items():
        below, above = halo, halo
        if "u_acc_ram" in name:
            if macros[name][1][2] == "N":
                below = channel
            else:
                above = channel
        keepouts[name] = (left - halo, bottom - below, right + halo, top + above)
    intruders = []
    for cell, (master, place) in design["components"].items():
        if master.startswith("RM_IHPSG13") or not place:
            continue
        x, y = place[0], place[1]
        width, height = sizes[master]
        for name, (left, bottom, right, top) in keepouts.items():
            if x < right and x + width > left and y < top and y + height > bottom:
                intruders.append(f"{cell} by {name}")
                break
    report.result("keepout", not intruders, f"no cell within {halo:g} um of a macro ({channel:g} um on the channel side)" +
                  (f"; {len(intruders)} cells inside, such as {intruders[0]}" if intruders else ""))

    # Groups by strip, apart by 40 um at least
    groups = {}
    for name, box in boxes.items():
        match = re.match(r"g_strip\[(\d+)\]", name)
        if not match:
            report.result("groups", False, f"macro {name} belongs to no strip")
            return
        groups.setdefault(int(match.group(1)), []).append(box)
    extents = {strip: (min(b[0] for b in members), min(b[1] for b in members),
                       max(b[2] for b in members), max(b[3] for b in members))
               for strip, members in groups.items()}
    close = [(first, second, gap(extents[first], extents[second]))
             for first in extents for second in extents if first < second and gap(extents[first], extents[second]) < 40]
    report.result("groups", not close and all(len(members) == 4 for members in groups.values()),
                  f"{len(groups)} groups of four macros, at least 40 um apart" +
                  (f"; strips {close[0][0]} and {close[0][1]} are {close[0][2]:.1f} um apart" if close else ""))

    # Each group on the south edge, flush with the east side of its column
    margin_x, margin_y = (float(value) for value in settings["CORE_MARGIN"].split())
    core = inset(design["die"], margin_x, margin_y)
    left, bottom = min(x for x, _ in core), min(y for _, y in core)
    width = (max(x for x, _ in core) - left) / int(settings["STRIP_COLUMNS"])
    column_of = [int(word) for word in settings["STRIP_COLUMN"].split()]
    misplaced = []
    for strip, (x1, y1, x2, y2) in sorted(extents.items()):
        if strip >= len(column_of):
            misplaced.append(f"strip {strip} has no column")
            continue
        east = left + (column_of[strip] + 1) * width
        if abs(x2 - east) > 1 or x1 < east - width or abs(y1 - bottom) > 1:
            misplaced.append(f"strip {strip} at {x1:.0f} {y1:.0f} to {x2:.0f}, column edge {east:.0f}")
    report.result("columns", not misplaced and len(extents) == len(column_of),
                  f"{len(extents)} groups on the south edge, each flush east in its column "
                  f"of {width:.2f} um" + (f"; {'; '.join(misplaced[:3])}" if misplaced else ""))


def check_pins(report, design, settings):
    die = design["die"]
    left, right = min(x for x, _ in die), max(x for x, _ in die)
    bottom = min(y for _, y in die)
    east_top = min(y for x, y in die if x == right and y > bottom)
    record_span = float(settings["RECORD_PIN_SPAN"])

    def side(name):
        layer, place = design["pins"][name]
        if place is None:
            return "unplaced"
        x, y = place
        if abs(y - bottom) < 1:
            return "south"
        if abs(x - left) < 1:
            return "west"
        if abs(x - right) < 1:
            return "east"
        return "other"

    expected = {}
    for name in design["pins"]:
        if re.match(r"^(pix_|clk$|rst_n$)", name):
            expected[name] = "south"
        elif re.match(r"^(apb_|scan_|test_mode$)", name):
            expected[name] = "west"
        elif name.startswith("rec_"):
            expected[name] = "east"
        else:
            expected[name] = "?"
    wrong = [f"{name} on {side(name)}" for name in sorted(design["pins"]) if side(name) != expected[name]]
    report.result("pin_side", not wrong, f"{len(design['pins'])} pins: lanes, clk and rst_n south, APB and scan west, "
                  "records east" + (f"; wrong: {', '.join(wrong[:4])}" if wrong else ""))

    # Lanes in strip order from west to east
    lanes = {}
    for name, (layer, place) in design["pins"].items():
        match = re.match(r"^pix_(valid|sof)\[(\d+)\]$", name) or re.match(r"^pix_data\[(\d+)\]$", name)
        if match and place:
            lane = int(match.group(2)) if match.lastindex == 2 else int(match.group(1)) // 12
            lanes.setdefault(lane, []).append(place[0])
    ordered = all(max(lanes[lane]) < min(lanes[lane + 1]) for lane in sorted(lanes)[:-1]) if lanes else False
    report.result("lane_order", ordered, f"{len(lanes)} lanes in strip order along the south edge")

    outside = [name for name, (layer, place) in design["pins"].items()
               if name.startswith("rec_") and place and not east_top - record_span <= place[1] <= east_top]
    report.result("record_span", not outside, f"record pins within {record_span:g} um below the notch" +
                  (f"; outside: {', '.join(sorted(outside)[:4])}" if outside else ""))


def check_layers(report, design, settings):
    allowed = {f"Metal{index}" for index in range(1, 6)}
    top = settings.get("MAX_ROUTING_LAYER")
    pins = [name for name, (layer, place) in design["pins"].items() if layer not in allowed]
    supplies = {"VDD", "VSS"}
    wires = [name for name, (members, layers) in design["nets"].items() if name not in supplies and layers - allowed]
    report.result("layers", top in allowed and not pins and not wires,
                  f"signals and pins on Metal1 to Metal5, router top layer {top}" +
                  (f"; off: {', '.join((pins + wires)[:4])}" if pins or wires else ""))


def source_of(design, net_of, net):
    """The net that drives this one through buffers, delay cells and pairs
    of inverters, which timing repair puts on scan paths."""
    inverted = False
    for _ in range(64):
        if net is None:
            return None
        driver = None
        for inst, pin in design["nets"][net][0]:
            master = design["components"].get(inst, ("", None))[0]
            if pin == "X" and master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                driver = inst
            elif pin == "Y" and master.startswith("sg13g2_inv_"):
                driver = inst
                inverted = not inverted
        if driver is None:
            return None if inverted else net
        net = net_of.get((driver, "A"))
    return None


def check_chains(report, design, settings, path):
    rows = []
    with open(path) as text:
        header = text.readline().split()
        if header != ["chain", "domain", "position", "instance"]:
            raise ValueError(f"{path} has no chain header")
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"unparsed chain line: {line.strip()}")
            rows.append((int(fields[0]), fields[1], int(fields[2]), fields[3]))
    chains = {}
    for chain, domain, position, instance in rows:
        chains.setdefault(chain, []).append((position, domain, instance))
    limit = int(settings["SCAN_MAX_LENGTH"])
    count = int(settings["SCAN_CHAINS"])
    problems = []
    if sorted(chains) != list(range(count)):
        problems.append(f"chains {sorted(chains)[:3]}... where {count} are set")
    first_stage = re.compile(settings["SCAN_SYNC_FIRST_STAGE"].replace("\\y", r"\b"))
    net_of = {}
    for name, (members, layers) in design["nets"].items():
        for member in members:
            net_of[member] = name
    for chain, members in sorted(chains.items()):
        members.sort()
        domains = {domain for _, domain, _ in members}
        if len(domains) != 1:
            problems.append(f"chain {chain} mixes {sorted(domains)}")
        if len(members) > limit * 1.05:
            problems.append(f"chain {chain} holds {len(members)} flops")
        if first_stage.search(members[-1][2]):
            problems.append(f"chain {chain} ends on {members[-1][2]}")
        previous = net_of.get(("PIN", f"scan_in[{chain}]"))
        for position, domain, instance in members:
            if previous is None or source_of(design, net_of, net_of.get((instance, "SCD"))) != previous:
                problems.append(f"chain {chain} is broken before {instance}")
                break
            previous = net_of.get((instance, "Q"))
        else:
            if source_of(design, net_of, net_of.get(("PIN", f"scan_out[{chain}]"))) != previous:
                problems.append(f"chain {chain} does not reach scan_out[{chain}]")
    # Repair may give a scan flop another drive strength. Spare flops
    # stay out of the chains.
    family = settings["SCAN_CELL"].rsplit("_", 1)[0] + "_"
    flops = {name for name, (master, place) in design["components"].items()
             if master.startswith(family) and not SPARE.match(name)}
    chained_spares = [instance for _, _, _, instance in rows if SPARE.match(instance)]
    if chained_spares:
        problems.append(f"{len(chained_spares)} spare flops in chains, such as {chained_spares[0]}")
    listed = [instance for _, _, _, instance in rows]
    if set(listed) != flops or len(listed) != len(set(listed)):
        problems.append(f"{len(set(listed))} flops listed of {len(flops)} in the layout")
    plain_flops = [name for name, (master, place) in design["components"].items() if master.startswith("sg13g2_dfrbp")]
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    lengths = [len(members) for members in chains.values()] or [0]
    report.result("chains", not problems, f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
                  f"one domain each, stitched in the layout" + (f"; {'; '.join(problems[:4])}" if problems else ""))


# --------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")


def spare_clusters(design):
    clusters = {}
    for name, (master, place) in design["components"].items():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), {})[name] = (master, place)
    return clusters


def cluster_centre(cells, sizes):
    boxes = [box_of(place, sizes[master]) for master, place in cells.values() if place]
    if not boxes:
        return None
    return ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)


def check_spares(report, design, sizes, pins_of, settings):
    clusters = spare_clusters(design)
    if not clusters:
        report.result("spares", False, "no spare cell in the layout")
        return
    mixes = {}
    for index, cells in clusters.items():
        mix = tuple(sorted(master for master, place in cells.values()))
        mixes.setdefault(mix, []).append(index)
    mix = max(mixes, key=lambda key: len(mixes[key]))
    odd = sorted(index for key, members in mixes.items() if key != mix for index in members)
    loose = sorted(name for cells in clusters.values() for name in cells if name not in design["fixed"])
    counts = {}
    for cells in clusters.values():
        for master, place in cells.values():
            counts[master] = counts.get(master, 0) + 1
    total = sum(counts.values())
    report.result("spares", not odd and not loose,
                  f"{len(clusters)} clusters of {len(mix)} cells, {total} in all: " +
                  ", ".join(f"{count} {master}" for master, count in sorted(counts.items())) +
                  (f"; clusters off the mix: {odd[:4]}" if odd else "") +
                  (f"; not fixed: {', '.join(loose[:4])}" if loose else ""))

    # Inputs on a tie cell of the same cluster, outputs open
    pins = {}
    for net, (members, layers) in design["nets"].items():
        for inst, pin in members:
            if SPARE.match(inst):
                pins[(inst, pin)] = net
    drivers = {}
    for net, (members, layers) in design["nets"].items():
        for inst, pin in members:
            if pin in ("L_LO", "L_HI") and SPARE.match(inst):
                drivers[net] = inst
    faults = []
    for index, cells in clusters.items():
        for name, (master, place) in cells.items():
            if master.startswith("sg13g2_tie"):
                continue
            if master not in pins_of:
                raise ValueError(f"no LEF pins for {master}")
            for pin, direction in pins_of[master].items():
                net = pins.get((name, pin))
                if direction == "OUTPUT" and net is not None:
                    faults.append(f"{name}/{pin} drives {net}")
                elif direction == "INPUT":
                    tie = drivers.get(net)
                    if tie is None or SPARE.match(tie).group(1) != str(index):
                        faults.append(f"{name}/{pin} is on {net}")
    report.result("spare_ties", not faults, "every spare input held by a tie cell of its own cluster, "
                  "every output open" + (f"; {len(faults)} pins not so, such as {faults[0]}" if faults else ""))

    # Largest distance, along x and y, from a row place outside macros
    # and blockages to the nearest cluster centre
    limit = float(settings["SPARE_DISTANCE"])
    centres = [centre for centre in (cluster_centre(cells, sizes) for cells in clusters.values()) if centre]
    rows = {}
    for x, y, count, step in design["rows"]:
        rows.setdefault(y, []).append((x, x + count * step))
    if not rows or not centres:
        report.result("spare_distance", False, "no rows or no placed cluster to measure")
        return
    heights = sorted({b - a for a, b in zip(sorted(rows), sorted(rows)[1:]) if b > a})
    height = heights[0] if heights else 3.78
    keepouts = list(design["blockages"])
    for name, (master, place) in design["components"].items():
        if master.startswith("RM_IHPSG13") and place:
            keepouts.append(box_of(place, sizes[master]))
    worst, worst_place, samples = 0.0, None, 0
    for y, spans in sorted(rows.items()):
        for left, right in spans:
            free = [(left, right)]
            for x1, y1, x2, y2 in keepouts:
                if y < y2 and y + height > y1:
                    free = [piece for low, high in free
                            for piece in ((low, min(high, x1)), (max(low, x2), high)) if piece[1] > piece[0]]
            for low, high in free:
                points = [low + 2.0 * step for step in range(int((high - low) / 2.0) + 1)] + [high]
                middle = y + height / 2
                for x in points:
                    nearest = min(abs(x - cx) + abs(middle - cy) for cx, cy in centres)
                    samples += 1
                    if nearest > worst:
                        worst, worst_place = nearest, (x, middle)
    report.result("spare_distance", worst <= limit,
                  f"largest distance from a row place to a cluster centre {worst:.1f} um along x and y, "
                  f"limit {limit:g} um, at ({worst_place[0]:.1f}, {worst_place[1]:.1f}), {samples} places sampled")

    # A cluster inside every fence and in its group
    missing = []
    found = []
    for fence in settings["SPARE_FENCES"].split():
        box = design["regions"].get(fence)
        group = design["groups"].get(fence, set())
        inside = 0
        for cells in clusters.values():
            boxes = [box_of(place, sizes[master]) for master, place in cells.values() if place]
            if box and boxes and all(box[0] <= b[0] and b[2] <= box[2] and box[1] <= b[1] and b[3] <= box[3]
                                     for b in boxes) and set(cells) <= group:
                inside += 1
        found.append(f"{fence} {inside}")
        if not inside:
            missing.append(fence)
    report.result("spare_fences", not missing, "clusters inside each fence and in its group: " + ", ".join(found) +
                  (f"; none in {', '.join(missing)}" if missing else ""))


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()
    report = Report()
    try:
        settings = read_settings(arguments.settings)
        sizes = read_lef_sizes(arguments.lef)
        design = read_def(arguments.layout)
        check_utilization(report, design, sizes, settings)
        check_macros(report, design, sizes, settings)
        check_pins(report, design, settings)
        check_layers(report, design, settings)
        check_chains(report, design, settings, arguments.chains)
        check_spares(report, design, sizes, read_lef_pins(arguments.lef), settings)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL could not run: {type(error).__name__}: {error}")
        return 2
    print("floorplan check " + ("passed" if not report.failed else f"failed {report.failed} checks"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
