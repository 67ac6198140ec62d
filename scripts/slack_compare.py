#!/usr/bin/env python3
# ====================================================================
# slack_compare.py
# Revision slack against the base, mode by corner
# ====================================================================

import argparse
import json
import re
import sys

KINDS = ("setup", "output_setup", "hold", "output_hold", "recovery", "removal")


def slack_items(path):
    try:
        report = json.load(open(path))
        check = report["checks"]["slack"]
        items = check["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"slack_compare: no slack check in {path} ({error})")
    if check.get("status") not in ("pass", "fail"):
        sys.exit(f"slack_compare: the slack check of {path} did not run ({check.get('status')})")
    slacks = {}
    for item in items:
        kind = item["name"].split("/")[0]
        if kind not in KINDS:
            continue
        match = re.match(r"\s*(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns", item.get("text", ""))
        if not match:
            sys.exit(f"slack_compare: unread item {item['name']} in {path}: {item.get('text')}")
        slacks[item["name"]] = float(match.group(1))
    if not slacks:
        sys.exit(f"slack_compare: no setup, hold or recovery item in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="sign-off report.json of the base")
    parser.add_argument("--revision", required=True, help="sign-off report.json of the revision")
    parser.add_argument("--margin", type=float, default=0.020, help="ns the revision may lose")
    args = parser.parse_args()

    base = slack_items(args.base)
    revision = slack_items(args.revision)
    missing = sorted(set(base) ^ set(revision))
    if missing:
        sys.exit("slack_compare: items in one report only: " + " ".join(missing))

    misses = 0
    print(f"{'item':40} {'base':>9} {'revision':>9} {'change':>8}")
    for name in sorted(base):
        change = revision[name] - base[name]
        verdict = "" if change >= -args.margin else "  FAIL"
        misses += bool(verdict)
        print(f"{name:40} {base[name]:9.4f} {revision[name]:9.4f} {change:+8.4f}{verdict}")
    if misses:
        print(f"SLACK COMPARE FAIL: {misses} items lose more than {args.margin:.3f} ns against the base")
        sys.exit(1)
    print(f"SLACK COMPARE PASS: {len(base)} items within {args.margin:.3f} ns of the base or better")


if __name__ == "__main__":
    main()
