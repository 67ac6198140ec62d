#!/usr/bin/env python3
# ====================================================================
# check_views.py
# Liberty model port timing against flat timing
# ====================================================================

import argparse
import csv
import re
import sys


# --------------------------------------------------------------------
# Liberty reading
# --------------------------------------------------------------------

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(words, at):
    """Reads one group body after its '{' and returns (group, next index)."""
    group = {"attributes": {}, "groups": []}
    while at < len(words):
        word = words[at]
        if word == "}":
            return group, at + 1
        if words[at + 1] == ":":
            end = words.index(";", at)
            group["attributes"][word] = " ".join(words[at + 2:end]).strip('"')
            at = end + 1
            continue
        if words[at + 1] != "(":
            raise ValueError(f"unexpected word {word!r}")
        close = words.index(")", at)
        args = [w.strip('"') for w in words[at + 2:close] if w != ","]
        if words[close + 1] == "{":
            child, at = parse_group(words, close + 2)
            child["kind"] = word
            child["args"] = args
            group["groups"].append(child)
        else:
            group["attributes"].setdefault(word, args)
            at = close + 2 if words[close + 1] == ";" else close + 1
    raise ValueError("the file ends inside a group")


def read_liberty(path):
    with open(path) as source:
        words = tokens(source.read())
    if words[:2] != ["library", "("] or words[3:5] != [")", "{"]:
        raise ValueError("no library group")
    library, _ = parse_group(words, 5)
    return library


def numbers(text):
    return [float(value) for value in ",".join(text).replace('"', "").split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, load):
    """Value of a table at ideal slews and the given load in pF."""
    values = numbers(table["attributes"]["values"])
    name = table["args"][0]
    if name == "scalar":
        return values[0]
    template = templates[name]
    axes = []
    for number in (1, 2):
        variable = template["attributes"].get(f"variable_{number}")
        if variable is None:
            continue
        axis = numbers(table["attributes"].get(f"index_{number}", template["attributes"][f"index_{number}"]))
        point = load if "capacitance" in variable else 0.0
        axes.append((axis, point))
    if len(axes) == 1:
        return interpolate(axes[0][0], values, axes[0][1])
    (rows, row_point), (columns, column_point) = axes
    width = len(columns)
    row_values = [interpolate(columns, values[row * width:(row + 1) * width], column_point)
                  for row in range(len(rows))]
    return interpolate(rows, row_values, row_point)


def model_items(library, load):
    """{(port, item): ns} of the model's checks and output delays."""
    templates = {group["args"][0]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the library, expected 1")
    pins = []
    for group in cells[0]["groups"]:
        if group["kind"] == "bus":
            pins.extend(child for child in group["groups"] if child["kind"] == "pin")
        elif group["kind"] == "pin":
            pins.append(group)
    items = {}
    for pin in pins:
        port = pin["args"][0]
        # The top level's timer adds the pin's own capacitance, which is
        # the block's wire to the port, to the load it looks up.
        pin_load = load + float(pin["attributes"].get("capacitance", 0.0))
        for timing in pin["groups"]:
            if timing["kind"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type")
            tables = {group["kind"]: table_value(group, templates, pin_load) for group in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                item = kind.split("_")[0]
                value = max(tables[name] for name in ("rise_constraint", "fall_constraint") if name in tables)
            elif kind == "rising_edge":
                # The group with an sdf_cond holds the early times.
                delays = [tables[name] for name in ("cell_rise", "cell_fall") if name in tables]
                if "sdf_cond" in timing["attributes"]:
                    item, value = "early", min(delays)
                else:
                    item, value = "late", max(delays)
            else:
                continue
            if (port, item) in items:
                value = min(value, items[(port, item)]) if item == "early" else max(value, items[(port, item)])
            items[(port, item)] = value
    return items


def flat_items(path):
    items = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            items[(row["port"], row["item"])] = float(row["ns"])
    return items


# --------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------

# The model and the flat run share the timer, parasitics and
# constraints, and on the routed block they agree within 10 ps. The
# tolerance of 20 ps leaves twice that and stays below the 50 ps hold
# uncertainty of clk, so an arc that passes cannot take more than 40%
# of the hold margin that the top level keeps.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--load", type=float, default=0.010, help="output load in pF")
    parser.add_argument("--tolerance", type=float, default=0.020, help="ns")
    parser.add_argument("--skip", action="append", default=[], help="port left out")
    args = parser.parse_args()

    try:
        model = model_items(read_liberty(args.lib), args.load)
        flat = flat_items(args.flat)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL could not read the views at the {args.corner} corner: {error}")
        return 1
    if not model or not flat:
        print(f"FAIL no port timing at the {args.corner} corner")
        return 1

    failures = 0
    worst = {}
    keys = sorted(key for key in set(model) | set(flat) if key[0] not in args.skip)
    for key in keys:
        port, item = key
        if key not in model or key not in flat:
            side = "model" if key not in model else "flat timing"
            print(f"FAIL {args.corner} {port} {item}: missing from the {side}")
            failures += 1
            continue
        difference = model[key] - flat[key]
        if abs(difference) > worst.get(item, (0.0, ""))[0]:
            worst[item] = (abs(difference), port)
        if abs(difference) > args.tolerance:
            print(f"FAIL {args.corner} {port} {item}: model {model[key]:.4f} ns, flat {flat[key]:.4f} ns, "
                  f"off by {difference:+.4f} ns")
            failures += 1

    for item in ("setup", "hold", "late", "early"):
        count = sum(1 for key in keys if key[1] == item)
        gap, port = worst.get(item, (0.0, "-"))
        print(f"{args.corner:5} {item:6} {count:4} items, largest difference {gap:.4f} ns at {port}")
    if failures:
        print(f"FAIL {args.corner}: {failures} of {len(keys)} items beyond {args.tolerance} ns")
        return 1
    print(f"PASS {args.corner}: {len(keys)} items within {args.tolerance} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
