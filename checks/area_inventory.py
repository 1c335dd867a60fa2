#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(\s*$")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
LIBERTY_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;")
FLOP = re.compile(r"^sg13g2_dfrbp(q?)_(\d+)$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
INDEX = re.compile(r"\[\d+\]")
SKIPPED = ("input", "output", "inout", "wire", "assign", ".", ");", "//", "/*", "(*")
UTILIZATION = 0.62


class InventoryError(Exception):
    pass


def read_areas(path):
    areas = {}
    cell = None
    with open(path) as liberty:
        for line in liberty:
            match = LIBERTY_CELL.match(line)
            if match:
                cell = match.group(1)
                continue
            match = LIBERTY_AREA.match(line)
            if match and cell is not None and cell not in areas:
                areas[cell] = float(match.group(1))
    if not areas:
        raise InventoryError(f"no cell areas in {path}")
    return areas


def read_instances(path, top):
    instances = []
    state = "outside"
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()
            if state == "outside":
                if not text.startswith("module ") or text.split()[1].split("(")[0] != top:
                    continue
                state = "header"
            if state == "header":
                if text.endswith(");"):
                    state = "body"
                continue
            if text.startswith("endmodule"):
                state = "outside"
                continue
            if not text or text.startswith(SKIPPED):
                continue
            match = INSTANCE.match(line)
            if not match:
                raise InventoryError(f"{path}:{number}: line not understood: {text[:60]}")
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    if not instances:
        raise InventoryError(f"no instances of module {top} in {path}")
    return instances


def scope_of(name):
    parts = name.split(".")
    return ".".join(parts[:-1])


def collapse(path):
    return INDEX.sub("[*]", path)


def register_of(name):
    base = name.split("$")[0]
    parts = base.split(".")
    leaf = re.sub(r"(\[\d+\])+$", "", parts[-1])
    return ".".join(parts[:-1] + [leaf])


def module_of(parts):
    cut = 0
    for position, part in enumerate(parts):
        if part.startswith("u_"):
            cut = position + 1
    return ".".join(parts[:cut])


def unit_of(scope, gate_only):
    unit = module_of(scope.split(".") if scope else [])
    # clock-gate wrappers belong to the logic they gate
    while unit and unit in gate_only:
        unit = module_of(unit.split(".")[:-1])
    return unit or "(top level)"


class Tally:
    def __init__(self):
        self.cells = 0
        self.flops = 0
        self.gates = 0
        self.area = 0.0
        self.flop_area = 0.0
        self.copies = set()

    def add(self, area, flop, gate, copy):
        self.cells += 1
        self.area += area
        if flop:
            self.flops += 1
            self.flop_area += area
        if gate:
            self.gates += 1
        self.copies.add(copy)


def measure(instances, areas, macros):
    missing = sorted({cell for cell, _ in instances if cell not in areas and cell not in macros})
    if missing:
        raise InventoryError("no area for cell " + ", ".join(missing))

    scopes = collections.defaultdict(Tally)
    registers = collections.defaultdict(Tally)
    cell_types = collections.Counter()
    rows = []
    macro_area = 0.0
    for cell, name in instances:
        if cell in macros:
            macro_area += macros[cell]
            continue
        flop = FLOP.match(cell)
        area = areas[cell]
        if flop:
            twin = f"sg13g2_sdfrbp{flop.group(1)}_{flop.group(2)}"
            if twin not in areas:
                raise InventoryError(f"no scan twin {twin} for {cell}")
            area = areas[twin]
        gate = bool(CLOCK_GATE.match(cell))
        scope = scope_of(name)
        rows.append((scope, area, bool(flop), gate, name))
        cell_types[cell] += 1
        if flop:
            register = register_of(name)
            registers[collapse(register)].add(area, True, False, register)

    # a module instance with a clock gate and no flip-flop is a clock-gate wrapper
    gated = set()
    with_flops = set()
    for scope, area, flop, gate, _ in rows:
        if gate:
            gated.add(scope)
        if flop:
            with_flops.add(scope)
    gate_only = {scope for scope in gated - with_flops if scope.split(".")[-1].startswith("u_")}

    units = collections.defaultdict(Tally)
    for scope, area, flop, gate, name in rows:
        scopes[collapse(scope) or "(top level)"].add(area, flop, gate, scope)
        unit = unit_of(scope, gate_only)
        units[collapse(unit)].add(area, flop, gate, unit)
    return units, scopes, registers, cell_types, macro_area


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def print_table(out, title, key, tallies, total):
    out.write(f"\n{title}\n\n")
    out.write(f"{key:<58} {'copies':>6} {'cells':>7} {'flops':>6} {'area um2':>11} {'flop um2':>10} {'share':>6}\n")
    for name, tally in sorted(tallies.items(), key=lambda item: (-item[1].area, item[0])):
        out.write(f"{name:<58} {len(tally.copies):>6} {tally.cells:>7} {tally.flops:>6} "
                  f"{tally.area:>11.1f} {tally.flop_area:>10.1f} {share(tally.area, total):>5.1f}%\n")


def print_registers(out, registers, total_flop_area, limit):
    out.write("\nregister groups (flip-flops only, with their scan twins; share of all flip-flop area)\n\n")
    out.write(f"{'register':<70} {'copies':>6} {'width':>6} {'flops':>6} {'area um2':>11} {'share':>6}\n")
    ordered = sorted(registers.items(), key=lambda item: (-item[1].area, item[0]))
    for name, tally in ordered[:limit]:
        width = tally.flops / len(tally.copies)
        width_text = f"{width:.0f}" if width == int(width) else f"{width:.1f}"
        out.write(f"{name:<70} {len(tally.copies):>6} {width_text:>6} {tally.flops:>6} "
                  f"{tally.area:>11.1f} {share(tally.area, total_flop_area):>5.1f}%\n")
    rest = ordered[limit:]
    if rest:
        area = sum(tally.area for _, tally in rest)
        flops = sum(tally.flops for _, tally in rest)
        out.write(f"{'(' + str(len(rest)) + ' smaller groups)':<70} {'':>6} {'':>6} {flops:>6} "
                  f"{area:>11.1f} {share(area, total_flop_area):>5.1f}%\n")


def main():
    parser = argparse.ArgumentParser(description="cell area of a synthesized netlist by unit and register group")
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--top", default="icm_part")
    parser.add_argument("--macro-liberty", action="append", default=[],
                        help="Liberty of a macro, for the SRAM area")
    parser.add_argument("--commit", required=True, help="commit the netlist was synthesized from")
    parser.add_argument("--registers", type=int, default=60, help="register groups to list")
    parser.add_argument("--output", help="write here instead of standard output")
    arguments = parser.parse_args()

    try:
        areas = read_areas(arguments.liberty)
        macros = {}
        for path in arguments.macro_liberty:
            macros.update(read_areas(path))
        instances = read_instances(arguments.netlist, arguments.top)
        units, scopes, registers, cell_types, macro_area = measure(instances, areas, macros)
    except (OSError, InventoryError) as error:
        print(f"area_inventory: {error}", file=sys.stderr)
        return 1

    total = sum(tally.area for tally in units.values())
    cells = sum(tally.cells for tally in units.values())
    flops = sum(tally.flops for tally in units.values())
    gates = sum(tally.gates for tally in units.values())
    flop_area = sum(tally.flop_area for tally in units.values())
    synthesized = sum(areas[cell] * count for cell, count in cell_types.items())

    out = open(arguments.output, "w") if arguments.output else sys.stdout
    out.write(f"generated by checks/area_inventory.py from the synthesized netlist of {arguments.top} "
              f"at commit {arguments.commit}\n")
    out.write(f"netlist {os.path.basename(arguments.netlist)}, cell areas from {os.path.basename(arguments.liberty)}\n")
    out.write("every flip-flop is counted as its scan twin (sg13g2_dfrbpq_1 as sg13g2_sdfrbpq_1 and so on)\n\n")
    out.write(f"cells                      {cells:>10}\n")
    out.write(f"flip-flops                 {flops:>10}\n")
    out.write(f"clock gates                {gates:>10}\n")
    out.write(f"cell area as synthesized   {synthesized:>10.1f} um2\n")
    out.write(f"cell area with scan twins  {total:>10.1f} um2\n")
    out.write(f"flip-flop area             {flop_area:>10.1f} um2 ({share(flop_area, total):.1f}%)\n")
    out.write(f"other cell area            {total - flop_area:>10.1f} um2 ({share(total - flop_area, total):.1f}%)\n")
    if macros:
        outline = (total + macro_area) / UTILIZATION
        out.write(f"SRAM area                  {macro_area:>10.1f} um2\n")
        out.write(f"outline at {100 * UTILIZATION:.0f}% utilization  {outline:>10.1f} um2\n")

    print_table(out, "units (module instances, clock-gate wrappers folded into their parent; share of cell area)",
                "unit", units, total)
    print_table(out, "scopes (module instances and generate blocks; share of cell area)", "scope", scopes, total)
    print_registers(out, registers, flop_area, arguments.registers)
    if out is not sys.stdout:
        out.close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
