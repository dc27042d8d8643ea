#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some ports of its top module turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="port to remove (repeat for more)")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: module {args.top} not found in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"remove_ports: {args.top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in args.port]
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    # a removed output keeps its net, so its drivers and loads stay connected
    for port in args.port:
        declaration = re.compile(r"^(\s*)(?:input|output|inout)\b(\s*(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no declaration of port {port}")

    result = (text[:header.start()] + f"module {args.top} (" + ",\n    ".join(kept) + ");" + body +
              text[body_end:])
    with open(args.output, "w") as target:
        target.write(result)


if __name__ == "__main__":
    main()
