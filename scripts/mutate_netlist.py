#!/usr/bin/env python3
"""Copy a flat netlist with the buffer that drives one output port turned into an inverter."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("-o", "--output", required=True)
parser.add_argument("--port", default="half_phase")
args = parser.parse_args()

text = open(args.netlist).read()
buffer = re.compile(r"sg13g2_buf_(\d+)(\s+\S+\s*\([^;]*?)\.X\(" + re.escape(args.port) + r"\)", re.S)
match = buffer.search(text)
if not match:
    sys.exit(f"no buffer drives {args.port}")
inverter = f"sg13g2_inv_{match.group(1)}{match.group(2)}.Y({args.port})"
print(f"the buffer that drives {args.port} is now an inverter")
open(args.output, "w").write(text[:match.start()] + inverter + text[match.end():])
