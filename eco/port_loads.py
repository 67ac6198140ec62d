#!/usr/bin/env python3
# ====================================================================
# port_loads.py
# Port load tables of both revisions for the integration notes
# ====================================================================

import argparse
import csv
import re
import sys
import textwrap

HEADER = """\
.. ====================================================================
.. port_loads.rst
.. Port transitions and input loads of both revisions
.. ====================================================================

.. Written by eco/port_loads.py from the routed views of both
.. revisions (make port-loads). Do not edit by hand.

"""


def read_table(path):
    values = {}
    with open(path) as source:
        rows = csv.DictReader(source, delimiter="\t")
        if rows.fieldnames != ["port", "direction", "value"]:
            sys.exit(f"port_loads: {path} has the columns {rows.fieldnames}")
        for row in rows:
            values[(row["direction"], row["port"])] = float(row["value"])
    if not values:
        sys.exit(f"port_loads: no ports in {path}")
    return values


def port_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table(rows, heads):
    widths = [max(len(head), *(len(row[column]) for row in rows)) for column, head in enumerate(heads)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="port loads of the base revision")
    parser.add_argument("--revision", required=True, help="port loads of the late change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = read_table(args.base)
    revision = read_table(args.revision)
    if set(base) != set(revision):
        missing = sorted(set(base) ^ set(revision))
        sys.exit(f"port_loads: the revisions differ in their ports, {missing[:4]}")

    text = HEADER
    for direction, sentence, unit, digits in (
        ("output", "The transition at each output pin at the slow corner, with the 10 fF load of "
                   "section 5, is listed below, from flat timing of the routed netlist on the "
                   "slow SPEF of each revision's views.", "ns", 3),
        ("input", "The capacitance of each input pin at the slow corner, wire and cell pins "
                  "together, is listed below from the same views. The clock pins carry the "
                  "first stage of the clock tree.", "fF", 1),
    ):
        ports = sorted((port for kind, port in base if kind == direction), key=port_order)
        rows = [[f"``{port}``", f"{base[(direction, port)]:.{digits}f}", f"{revision[(direction, port)]:.{digits}f}"]
                for port in ports]
        text += textwrap.fill(sentence, width=72) + "\n\n"
        text += table(rows, ["Port", f"Base ({unit})", f"Late change ({unit})"]) + "\n"
        worst = max(ports, key=lambda port: revision[(direction, port)])
        print(f"port_loads: {len(ports)} {direction}s, late change worst {worst} "
              f"{revision[(direction, worst)]:.{digits}f} {unit}")

    with open(args.out, "w") as target:
        target.write(text.rstrip("\n") + "\n")


if __name__ == "__main__":
    main()
