#!/usr/bin/env python3
# ====================================================================
# report_lower_slack.py
# Sign-off report copy with one slack item lowered
# ====================================================================

import argparse
import json
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--item", required=True, help="slack item name, such as hold/func/fast_1p32V_m40C")
    parser.add_argument("--lower", type=float, required=True, help="ns taken off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.load(open(args.report))
    for item in report["checks"]["slack"]["items"]:
        if item["name"] == args.item:
            value = float(re.match(r"\s*(-?[\d.e-]+) ns", item["text"]).group(1))
            item["text"] = re.sub(r"^\s*-?[\d.e-]+ ns", f"{value - args.lower:.5f} ns", item["text"])
            break
    else:
        raise SystemExit(f"report_lower_slack: no item {args.item}")
    json.dump(report, open(args.out, "w"), indent=1)


if __name__ == "__main__":
    main()
