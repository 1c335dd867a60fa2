#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--module", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = open(args.netlist).read()

# module header
header = re.search(r"^module\s+" + re.escape(args.module) + r"\s*\((.*?)\);", text, re.S | re.M)
if not header:
    sys.exit(f"drop_ports: module {args.module} not found in {args.netlist}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in args.port if port not in names]
if missing:
    sys.exit(f"drop_ports: {args.module} has no port {' '.join(missing)}")
kept = [name for name in names if name not in args.port]
start, end = header.span(1)
text = text[:start] + ",\n    ".join(kept) + text[end:]

# declarations become wires, so the nets stay
body_end = text.index("endmodule", end)
body = text[end:body_end]
for port in args.port:
    body, count = re.subn(r"^(\s*)(?:output|input|inout)(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports: no declaration of {port} in {args.module}")
text = text[:end] + body + text[body_end:]

open(args.output, "w").write(text)
