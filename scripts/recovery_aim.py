#!/usr/bin/env python3
# ====================================================================
# recovery_aim.py
# Worst reset recovery slack of a revision against the aim
# ====================================================================

# Reads the recovery items of the slack check in a sign-off report,
# one for each mode and corner, and fails if the worst of them lies
# under the aim. A report without that check, a check that did not
# run, an item that does not read as a slack, or a report with no
# recovery item at all fails too.

import argparse
import json
import re
import sys


def recovery_items(path):
    try:
        report = json.load(open(path))
        check = report["checks"]["slack"]
        items = check["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"recovery_aim: no slack check in {path} ({error})")
    if check.get("status") not in ("pass", "fail"):
        sys.exit(f"recovery_aim: the slack check of {path} did not run ({check.get('status')})")
    slacks = {}
    for item in items:
        if not item.get("name", "").startswith("recovery/"):
            continue
        match = re.match(r"\s*(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns(?:.*?, (\S+) to (\S+))?", item.get("text", ""))
        if not match:
            sys.exit(f"recovery_aim: unread item {item['name']} in {path}: {item.get('text')}")
        slacks[item["name"]] = (float(match.group(1)), match.group(3) or "")
    if not slacks:
        sys.exit(f"recovery_aim: no recovery item in {path}")
    return report.get("name", path), slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="sign-off report.json of a revision")
    parser.add_argument("--aim", type=float, default=1.0, help="least recovery slack in ns")
    args = parser.parse_args()

    name, slacks = recovery_items(args.report)
    worst = min(slacks, key=lambda item: slacks[item][0])
    for item in sorted(slacks):
        slack, endpoint = slacks[item]
        verdict = "  FAIL" if slack < args.aim else ""
        print(f"{item:36} {slack:+9.4f} ns  {endpoint}{verdict}")
    slack, endpoint = slacks[worst]
    if slack < args.aim:
        print(f"RECOVERY AIM FAIL: {name} worst recovery slack {slack:+.4f} ns ({worst}) under {args.aim:.3f} ns")
        sys.exit(1)
    print(f"RECOVERY AIM PASS: {name} worst recovery slack {slack:+.4f} ns ({worst}), aim {args.aim:.3f} ns")


if __name__ == "__main__":
    main()
