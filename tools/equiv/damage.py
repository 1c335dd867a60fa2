#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--from-cell", default="sg13g2_and2_1")
parser.add_argument("--to-cell", default="sg13g2_or2_1")
parser.add_argument("--register", default=r"sg13g2_s?dfrbpq?_\d")
parser.add_argument("--scope", default="", help="start of the hierarchical name of the gate")
args = parser.parse_args()

text = open(args.netlist).read()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\((\\\S+\s|[^()]*)\)")

cells = []
register_inputs = set()
for match in instance.finditer(text):
    pins = {name: net.strip() for name, net in pin.findall(match.group(3))}
    cells.append((match, pins))
    if re.fullmatch(args.register, match.group(1)) and "D" in pins:
        register_inputs.add(pins["D"])

# first gate of the kind that drives a register's data pin
for match, pins in cells:
    name = match.group(2).strip().lstrip("\\")
    if not name.startswith(args.scope):
        continue
    if match.group(1) == args.from_cell and pins.get("X") in register_inputs:
        start, end = match.span(1)
        open(args.output, "w").write(text[:start] + args.to_cell + text[end:])
        print(f"damage: {match.group(2).strip()} changed from {args.from_cell} to {args.to_cell}, driving {pins['X']}")
        break
else:
    sys.exit(f"damage: no {args.from_cell} under '{args.scope}' drives a register's data pin in {args.netlist}")
