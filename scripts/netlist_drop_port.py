#!/usr/bin/env python3
# ====================================================================
# netlist_drop_port.py
# Turns output ports of a netlist into internal wires
# ====================================================================

import argparse
import re
import sys


def fail(message):
    print(f"netlist_drop_port: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def drop_port(body, port):
    declaration = re.compile(r"^([ \t]*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?"
                             + re.escape(port) + r"\s*;[ \t]*\n", re.MULTILINE)
    found = declaration.findall(body)
    if len(found) != 1:
        fail(f"port {port} has {len(found)} output declarations")

    # A netlist that also declares the port as a wire keeps that line
    wire = re.compile(r"^\s*wire\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;",
                      re.MULTILINE)
    if wire.search(body):
        return declaration.sub("", body)
    return declaration.sub(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};\n",
                           body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        with open(args.netlist) as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error.strerror}")

    # Top module header and body
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\(([^;]*)\)\s*;",
                       text, re.MULTILINE)
    if not header:
        fail(f"module {args.top} not found in {args.netlist}")
    body_end = text.find("\nendmodule", header.end())
    if body_end < 0:
        fail(f"module {args.top} has no endmodule")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():body_end]

    for port in args.port:
        if port not in names:
            fail(f"port {port} is not in the header of {args.top}")
        names.remove(port)
        body = drop_port(body, port)

    header_text = f"module {args.top} (" + ",\n    ".join(names) + ");"
    result = text[:header.start()] + header_text + body + text[body_end:]

    try:
        with open(args.output, "w") as target:
            target.write(result)
    except OSError as error:
        fail(f"cannot write {args.output}: {error.strerror}")
    print(f"netlist_drop_port: {', '.join(args.port)} taken off {args.top}")


if __name__ == "__main__":
    main()
