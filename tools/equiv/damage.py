#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--from-cell", action="append", help="cell to change; several are tried in order")
parser.add_argument("--to-cell", action="append", help="its replacement, one for each --from-cell")
parser.add_argument("--register", default=r"sg13g2_s?dfrbpq?_\d")
parser.add_argument("--scope", default="", help="start of the hierarchical name of the gate")
args = parser.parse_args()

swaps = list(zip(args.from_cell or ["sg13g2_and2_1"], args.to_cell or ["sg13g2_or2_1"]))
if len(args.from_cell or []) != len(args.to_cell or []):
    sys.exit("damage: give one --to-cell for each --from-cell")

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

# first gate of the first kind found that drives a register's data pin
for from_cell, to_cell in swaps:
    for match, pins in cells:
        name = match.group(2).strip().lstrip("\\")
        output = pins.get("X", pins.get("Y"))
        if match.group(1) == from_cell and name.startswith(args.scope) and output in register_inputs:
            start, end = match.span(1)
            open(args.output, "w").write(text[:start] + to_cell + text[end:])
            print(f"damage: {match.group(2).strip()} changed from {from_cell} to {to_cell}, driving {output}")
            sys.exit(0)

kinds = " or ".join(from_cell for from_cell, _ in swaps)
sys.exit(f"damage: no {kinds} under '{args.scope}' drives a register's data pin in {args.netlist}")
