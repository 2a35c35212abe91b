#!/usr/bin/env python3
"""Turn output ports of a flat Verilog netlist's top module into internal wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module {args.top} in {args.netlist}")

    ports = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in ports if name not in args.port]
    if len(kept) != len(ports) - len(args.port):
        sys.exit(f"not every port of {args.port} is in the port list of {args.top}")
    body_start = header.end()
    head = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):body_start]
    body = text[body_start:]

    # Declarations
    for port in args.port:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port}")

    open(args.output, "w").write(head + body)


if __name__ == "__main__":
    main()
