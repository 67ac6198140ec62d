#!/usr/bin/env python3
# ====================================================================
# gated_flops.py
# Flops behind clock gates in a flat netlist
# ====================================================================
"""Counts the flops of a flat gate-level netlist, the clock gates, and
the flops whose clock pin is driven by a gate's GCLK output, directly
or through buffers.

usage: scripts/gated_flops.py NETLIST [--flop PREFIX] [--gate PREFIX]
       [--buffer PREFIX]...

Prints one line: flops, gated flops, share and gates. Exit 1 when the
netlist holds no flop or no gate, or when a flop or gate has no clock
pin connection that the script can read. It reads the synthesized
netlist, with one pin connection a line; the routed netlist, which
puts a cell on one line, is refused as holding no flop.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")


def fail(message):
    print(f"gated_flops: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--flop", action="append", default=[])
    parser.add_argument("--gate", default="sg13g2_slgcp")
    parser.add_argument("--buffer", action="append", default=[])
    args = parser.parse_args()
    flop_prefixes = args.flop or ["sg13g2_dfrbpq", "sg13g2_sdfrbpq"]
    buffer_prefixes = args.buffer or ["sg13g2_buf", "sg13g2_inv"]

    cells = []
    current = None
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                current = {"cell": match.group(1), "name": match.group(2), "pins": {}}
                cells.append(current)
                continue
            if current is not None:
                pin = PIN.match(line)
                if pin:
                    current["pins"][pin.group(1)] = pin.group(2).strip()
                if line.strip().startswith(");"):
                    current = None

    gates = [c for c in cells if c["cell"].startswith(args.gate)]
    flops = [c for c in cells if any(c["cell"].startswith(p) for p in flop_prefixes)]
    if not flops:
        fail("no flop in the netlist")
    if not gates:
        fail("no clock gate in the netlist")

    gated_nets = set()
    for gate in gates:
        if "GCLK" not in gate["pins"]:
            fail(f"gate {gate['name']} has no GCLK connection")
        gated_nets.add(gate["pins"]["GCLK"])

    # Nets that buffers drive from a gated net, followed to the leaves
    driven = {}
    for cell in cells:
        if any(cell["cell"].startswith(p) for p in buffer_prefixes):
            source = cell["pins"].get("A")
            output = cell["pins"].get("X") or cell["pins"].get("Y")
            if source and output:
                driven.setdefault(source, []).append(output)
    frontier = list(gated_nets)
    while frontier:
        net = frontier.pop()
        for output in driven.get(net, []):
            if output not in gated_nets:
                gated_nets.add(output)
                frontier.append(output)

    gated = 0
    for flop in flops:
        clock = flop["pins"].get("CLK")
        if clock is None:
            fail(f"flop {flop['name']} has no CLK connection")
        if clock in gated_nets:
            gated += 1
    print(f"flops {len(flops)} gated {gated} ({100.0 * gated / len(flops):.1f}%) gates {len(gates)}")


if __name__ == "__main__":
    main()
