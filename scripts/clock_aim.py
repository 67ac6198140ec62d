#!/usr/bin/env python3
# ====================================================================
# clock_aim.py
# Clock report figures against the clock tree's aims
# ====================================================================

# Reads the table of each corner's clock report and fails if a clock's
# latest sink or skew is over its aim. A missing report, a line of the
# table that does not parse, or a clock without a row fails too.

import argparse
import re
import sys

TITLE = re.compile(r"^Clock tree at the (\w+) corner, ")
HEADER = "Clock Sinks Registers Macros Min (ns) Mean (ns) Max (ns) Skew (ns)"
ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+(\d+)" + r"\s+(-?\d+\.\d+)" * 4 + r"$")


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"clock_aim: no clock report {path} ({error})")
    title = TITLE.match(lines[0]) if lines else None
    if not title:
        sys.exit(f"clock_aim: {path} has no clock report title")
    try:
        start = next(number for number, line in enumerate(lines) if " ".join(line.split()) == HEADER)
    except StopIteration:
        sys.exit(f"clock_aim: {path} has no table header")
    if start + 1 >= len(lines) or not re.fullmatch(r"-+", lines[start + 1]):
        sys.exit(f"clock_aim: {path} has no rule under its table header")
    rows = {}
    for line in lines[start + 2:]:
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            sys.exit(f"clock_aim: unparsed line in {path}: {line}")
        rows[match.group(1)] = (float(match.group(7)), float(match.group(8)))
    return title.group(1), rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--max-insertion", type=float, required=True, help="insertion delay aim in ns")
    parser.add_argument("--max-skew", type=float, required=True, help="skew aim in ns")
    parser.add_argument("--clocks", default="clk apb_clk", help="clocks that each report must hold")
    parser.add_argument("reports", nargs="+", help="clock report of each corner")
    args = parser.parse_args()

    failed = 0
    figures = 0
    for path in args.reports:
        corner, rows = read_table(path)
        for clock in args.clocks.split():
            if clock not in rows:
                sys.exit(f"clock_aim: no row for {clock} in {path}")
            insertion, skew = rows[clock]
            for figure, value, aim in (("insertion", insertion, args.max_insertion), ("skew", skew, args.max_skew)):
                verdict = "PASS" if value <= aim else "FAIL"
                failed += verdict == "FAIL"
                figures += 1
                print(f"{verdict} {figure} {clock} {corner}: {value:.3f} ns, aim {aim:.2f} ns")
    if failed:
        print(f"CLOCK AIM FAIL: {failed} of {figures} figures over their aims")
        sys.exit(1)
    print(f"CLOCK AIM PASS: {figures} figures within their aims")


if __name__ == "__main__":
    main()
