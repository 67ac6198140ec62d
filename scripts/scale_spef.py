#!/usr/bin/env python3
# ====================================================================
# scale_spef.py
# Scale every capacitance of a SPEF file
# ====================================================================

# Sign-off times the slow corner with the extraction rules'
# capacitance times 1.12 and the fast corner with 0.88, since the rules
# are nominal only. The flow repairs against the same scaled files.

import argparse
import sys


def scale_value(text, factor):
    return f"{float(text) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("factor", type=float)
    parser.add_argument("out")
    args = parser.parse_args()

    section = None
    nets = 0
    caps = 0
    with open(args.spef) as source, open(args.out, "w") as target:
        for number, line in enumerate(source, 1):
            words = line.split()
            if words and words[0].startswith("*"):
                keyword = words[0]
                if keyword == "*D_NET":
                    if len(words) != 3:
                        sys.exit(f"scale_spef: line {number} cannot be read: {line.strip()}")
                    line = f"*D_NET {words[1]} {scale_value(words[2], args.factor)}\n"
                    nets += 1
                    section = None
                elif keyword in ("*CAP", "*RES", "*CONN", "*END", "*INDUC"):
                    section = keyword
            elif section == "*CAP" and words:
                if len(words) not in (3, 4):
                    sys.exit(f"scale_spef: line {number} cannot be read: {line.strip()}")
                words[-1] = scale_value(words[-1], args.factor)
                line = " ".join(words) + "\n"
                caps += 1
            target.write(line)

    if nets == 0 or caps == 0:
        sys.exit(f"scale_spef: no nets or capacitances in {args.spef}")
    print(f"scale_spef: {nets} nets, {caps} capacitances times {args.factor}")


if __name__ == "__main__":
    main()
