#!/usr/bin/env python3
# ====================================================================
# mutant_miter.py
# Miter of a module and its mutant for induction
# ====================================================================

import argparse
import re
import sys


def read_ports(path, module):
    ports = []
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = words[1] == "\\" + module
            elif words[0] == "end" and inside:
                break
            elif inside and words[0] == "wire" and ("input" in words or "output" in words):
                width = int(words[words.index("width") + 1]) if "width" in words else 1
                direction = "input" if "input" in words else "output"
                ports.append((words[-1].lstrip("\\"), width, direction))
    return ports


def local(name):
    # Flattened registers carry dots and brackets in their names
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def pin(name):
    return name if local(name) == name else f"\\{name} "


def pattern(text):
    # A star stands for any part of a register name, brackets included
    return re.compile(".*".join(re.escape(part) for part in text.split("*")) + "$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--exposed", required=True, help="RTLIL of gold with its registers exposed")
    parser.add_argument("--ports", required=True, help="RTLIL of the module as written")
    parser.add_argument("--top", required=True, help="module name in the --ports file")
    parser.add_argument("--relax", default="", help="registers that may differ, comma separated, * for any part")
    parser.add_argument("--invariant", help="include file of further assertions")
    parser.add_argument("--ports-only", action="store_true", help="compare the outputs alone")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    exposed = read_ports(args.exposed, "gold")
    original = {name for name, _, direction in read_ports(args.ports, args.top) if direction == "output"}
    if not exposed or not original:
        sys.exit("mutant_miter: no ports found")

    patterns = [text for text in args.relax.split(",") if text]
    unknown = [text for text in patterns if not any(pattern(text).match(name) for name, _, _ in exposed)]
    if unknown:
        sys.exit(f"mutant_miter: relaxed registers not found: {', '.join(unknown)}")
    relaxed = {name for name, _, _ in exposed if any(pattern(text).match(name) for text in patterns)}
    if relaxed & original:
        sys.exit(f"mutant_miter: outputs cannot be relaxed: {', '.join(sorted(relaxed & original))}")

    inputs = [(name, width) for name, width, direction in exposed if direction == "input"]
    outputs = [(name, width) for name, width, direction in exposed if direction == "output"]
    if len({local(name) for name, _, _ in exposed}) != len(exposed):
        sys.exit("mutant_miter: two ports share one local name")
    if args.ports_only:
        compared = [name for name, _ in outputs if name in original]
    else:
        compared = [name for name, _ in outputs if name not in relaxed]

    lines = ["module mutant_miter ("]
    lines.append(",\n".join(f"  input logic [{width - 1}:0] {local(name)}" for name, width in inputs))
    lines.append(");")
    lines.append("")

    for side in ("gold", "gate"):
        for name, width in outputs:
            lines.append(f"  logic [{width - 1}:0] {side}_{local(name)};")
        lines.append("")

    for side in ("gold", "gate"):
        pins = [f".{pin(name)}({local(name)})" for name, _ in inputs]
        pins += [f".{pin(name)}({side}_{local(name)})" for name, _ in outputs]
        lines.append(f"  {side} u_{side} (")
        lines.append(",\n".join("    " + entry for entry in pins))
        lines.append("  );")
        lines.append("")

    # Outputs, then registers
    lines.append("  always_comb begin")
    for name in sorted(compared, key=lambda name: name not in original):
        lines.append(f"    assert (gold_{local(name)} == gate_{local(name)});")
    lines.append("  end")

    if args.invariant and not args.ports_only:
        lines.append("")
        lines.append(f"  `include \"{args.invariant}\"")

    lines.append("")
    lines.append("endmodule")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
