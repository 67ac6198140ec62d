#!/usr/bin/env python3
# ====================================================================
# power_breakdown.py
# Workload power of one sign-off run, by unit and by cell class
# ====================================================================
"""Sums the sign-off power group's per-instance table by unit and by
cell class, and prints both as reStructuredText tables.

usage: scripts/power_breakdown.py SIGNOFF_DIR [--label TEXT]

SIGNOFF_DIR is a sign-off output folder, such as
build/signoff/bauru_cls, holding power/instances.tsv and report.json.
The script stops with exit 1 on a missing file, a row it cannot read,
or a total that differs from the power group's figure by more than
0.1%.
"""

import argparse
import collections
import csv
import json
import os
import re
import sys

STRIP_UNITS = ("u_threshold", "u_labeler", "u_resolver", "u_pixel_list", "u_peak_split")

# Clock buffers of the trunk: pad, hub, branches, taps and macro feeds
TRUNK = re.compile(r"^clk_(pad|hub|trunk|branch|tap|macro)")
# Trees that the tree builder made below a tap: they take the free clock
BELOW_TAP = re.compile(r"^clkbuf_.*clk_tap")
# Trees below a clock gate or a macro's clock, named after the gated net
BELOW_GATE = re.compile(r"^clkbuf_")
# Buffers and cells that timing repair added at the top of the netlist
REPAIR = re.compile(r"^(rebuffer|fanout|hold|load_slew|input|output|split|wire)\d")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def cell_class(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if "slgcp" in cell:
        return "clock gate"
    if cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df"):
        return "flop"
    if TRUNK.match(name) or BELOW_TAP.match(name) or BELOW_GATE.match(name):
        return "clock buffer"
    if REPAIR.match(name):
        return "repair buffer"
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
        return "filler"
    return "logic"


def unit_of(name, cls):
    if cls == "clock buffer":
        if TRUNK.match(name):
            return "clock: root and trunk"
        if "apb_clk" in name:
            return "clock: APB clock tree"
        if BELOW_TAP.match(name):
            return "clock: buffers below taps (free clock)"
        return "clock: buffers below gates and macro clocks"
    if cls == "clock gate" and "." not in name:
        return "clock: gates"
    parts = name.split(".")
    if name.startswith("g_strip["):
        strip = parts[0][len("g_strip["):-1]
        if len(parts) > 2 and parts[1] == "u_strip":
            unit = parts[2]
            if unit in STRIP_UNITS:
                return f"strip {strip}: {unit[2:].replace('_', ' ')}"
            return f"strip {strip}: other"
        return f"strip {strip}: other"
    if parts[0] in ("u_apb_regs", "u_config", "u_apb_reset_sync", "u_config_reset"):
        return "APB and configuration"
    if parts[0] in ("u_record_fifo",):
        return "record FIFO"
    if parts[0] in ("u_merger",):
        return "merger"
    if len(parts) == 1 and cls == "repair buffer":
        return "repair buffers (top)"
    if len(parts) == 1:
        return "top level"
    return "other: " + parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    table = os.path.join(args.folder, "power", "instances.tsv")
    report = os.path.join(args.folder, "report.json")
    for path in (table, report):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    figures = json.load(open(report)).get("figures", {})
    if "power_mw" not in figures:
        fail(f"no power_mw in {report}")

    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    total = 0.0
    with open(table, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header {header}")
        count = 0
        for number, row in enumerate(rows, start=2):
            if len(row) != 6:
                fail(f"line {number}: {len(row)} fields")
            try:
                internal, switching, leakage, power = (float(value) * 1e3 for value in row[2:])
            except ValueError:
                fail(f"line {number}: not a number")
            count += 1
            cls = cell_class(row[0], row[1])
            unit = unit_of(row[0], cls)
            by_unit[unit][cls] += power
            by_unit[unit]["total"] += power
            entry = by_class[cls]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            total += power
    if count == 0:
        fail("no instances")
    if abs(total - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        fail(f"instances add to {total:.3f} mW against power_mw {figures['power_mw']:.3f}")

    classes = ["flop", "clock gate", "clock buffer", "logic", "repair buffer", "macro"]
    print(f"Power by unit{args.label} (mW)\n")
    widths = [44] + [9] * (len(classes) + 1)
    line = " ".join("=" * w for w in widths)
    print(line)
    print(" ".join(f"{h:{w}s}" for h, w in zip(["Unit"] + [c.replace("repair buffer", "repair")
                                                          .replace("clock buffer", "clock buf")
                                                          .replace("clock gate", "gate")
                                                          for c in classes] + ["total"], widths)).rstrip())
    print(line)
    for unit in sorted(by_unit, key=lambda u: -by_unit[u]["total"]):
        cells = [f"{by_unit[unit][c]:.3f}" if by_unit[unit][c] else "" for c in classes]
        print(" ".join(f"{v:{w}s}" for v, w in zip([unit] + cells + [f"{by_unit[unit]['total']:.3f}"], widths)).rstrip())
    print(line)
    print(f"\nTotal {total:.3f} mW; power group power_mw {figures['power_mw']:.3f} mW\n")

    print(f"Power by cell class{args.label} (mW)\n")
    widths = [16, 8, 10, 10, 10, 10]
    line = " ".join("=" * w for w in widths)
    print(line)
    print(" ".join(f"{h:{w}s}" for h, w in zip(["Class", "Cells", "Internal", "Switching", "Leakage", "Total"], widths)).rstrip())
    print(line)
    for cls in sorted(by_class, key=lambda c: -sum(by_class[c][1:])):
        n, i, s, l = by_class[cls]
        print(" ".join(f"{v:{w}s}" for v, w in zip([cls, str(n), f"{i:.3f}", f"{s:.3f}", f"{l:.3f}", f"{i + s + l:.3f}"], widths)).rstrip())
    print(line)
    print("\nPower group figures (mW): " + ", ".join(
        f"{k[:-3] if k.endswith('_mw') else k} {figures[k]:.3f}" for k in
        ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
         "sequential_power_mw", "combinational_power_mw", "macro_power_mw") if k in figures))


if __name__ == "__main__":
    main()
