#!/usr/bin/env python3

import argparse
import re
import sys

import own_netlist
import own_scan_chains


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def reconnect(text, instance, pin, net):
    start = text.find(" " + escaped(instance) + " (")
    if start < 0:
        start = text.find(" " + escaped(instance) + "(")
    if start < 0:
        raise SystemExit(f"instance {instance} not found")
    end = text.index(");", start)
    block = text[start:end]
    replacement = f".{pin}({escaped(net)})"
    changed, count = re.subn(r"\." + pin + r"\((?:\\\S+ |[^()]*)\)", lambda _: replacement, block, count=1)
    if count != 1:
        raise SystemExit(f"{instance} has no pin {pin}")
    return text[:start] + changed + text[end:]


def join_chains(arguments):
    # chain 1 hung behind chain 0: chain 0 grows past the limit and chain 1 starts nowhere
    module = own_netlist.read(arguments.input)["icm_part"]
    design = own_scan_chains.Design(module, None)
    first, _, _, _ = design.trace(0)
    second, _, _, _ = design.trace(1)
    if not first or not second:
        raise SystemExit("chains 0 and 1 must both hold flip-flops")
    last_q = module.instances[first[-1][1]][1]["Q"][0]
    text = reconnect(open(arguments.input).read(), second[0][1], "SCD", last_q)
    open(arguments.output, "w").write(text)
    print(f"{second[0][1]}/SCD now on {last_q}, the Q of {first[-1][1]}")


def late_sram_clock(arguments):
    # SRAM clocked from a leaf of its own bank
    module = own_netlist.read(arguments.input)["icm_part"]
    memory = "g_bank[0].u_bank.u_context_sram.u_macro"
    if memory not in module.instances:
        raise SystemExit(f"{memory} not found")
    leaf = None
    for name, (cell, connections) in module.instances.items():
        if name.startswith("g_bank[0].u_bank.") and own_scan_chains.SCAN_FLOP.match(cell):
            leaf = connections["CLK"][0]
            break
    if leaf is None:
        raise SystemExit("no register in bank 0")
    text = reconnect(open(arguments.input).read(), memory, "A_CLK", leaf)
    open(arguments.output, "w").write(text)
    print(f"{memory}/A_CLK now on {leaf}, the clock of {name}")


def cut_chain(arguments):
    text = open(arguments.input).read()
    pattern = re.compile(r"(\.\w+\()scan_in\[" + arguments.chain + r"\](\))")
    text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(2), text)
    if count != 1:
        raise SystemExit(f"scan_in[{arguments.chain}] drives {count} pins, 1 expected")
    open(arguments.output, "w").write(text)
    print(f"scan_in[{arguments.chain}] cut from its chain")


def scale_spef(arguments, pins=None):
    # all nets when no pins are named
    factor = float(arguments.factor)
    text = open(arguments.input).read()
    head, separator, body = text.partition("\n*D_NET ")
    if not separator:
        raise SystemExit(f"{arguments.input} holds no *D_NET")
    nets = ("*D_NET " + body).split("\n*D_NET ")
    changed = 0
    result = []
    for index, net in enumerate(nets):
        if index > 0:
            net = "*D_NET " + net
        connections = net.split("*CAP", 1)[0]
        if pins is None or re.search(r":(" + pins + r")\b", connections):
            lines = net.split("\n")
            fields = lines[0].split()
            lines[0] = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:g}"
            section = ""
            for number, line in enumerate(lines[1:], 1):
                if line.startswith("*"):
                    section = line.split()[0]
                    continue
                if section == "*CAP" and line.strip():
                    fields = line.split()
                    fields[-1] = f"{float(fields[-1]) * factor:g}"
                    lines[number] = " ".join(fields)
            net = "\n".join(lines)
            changed += 1
        result.append(net)
    if changed == 0:
        raise SystemExit("no net changed")
    open(arguments.output, "w").write(head + "\n" + "\n".join(result))
    print(f"{changed} nets with their capacitance times {factor:g}")


def sram_nets(arguments):
    scale_spef(arguments, r"A_DOUT\[|A_ADDR\[|A_DIN\[|A_BM\[|A_WEN|A_MEN|A_REN")


def move_partition(arguments):
    text = open(arguments.input).read()
    pattern = re.compile(r"(- " + re.escape(arguments.instance) + r" icm_part \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))")
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"{arguments.instance} not found as a placed icm_part")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    y = int(match.group(3)) + int(float(arguments.factor) * units)
    text = text[:match.start()] + f"{match.group(1)}{match.group(2)} {y}{match.group(4)}" + text[match.end():]
    open(arguments.output, "w").write(text)
    print(f"{arguments.instance} moved up by {arguments.factor} um")


def gate_antenna(arguments):
    # an inverter whose input pin carries a Metal1 wire of 400 um and no diode
    import klayout.db as db
    layout = db.Layout()
    layout.read(arguments.input)
    cell = layout.cell("sg13g2_inv_1")
    if cell is None:
        raise SystemExit(f"sg13g2_inv_1 not found in {arguments.input}")
    top = layout.create_cell("antenna_bad")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    metal1 = layout.layer(8, 0)
    top.shapes(metal1).insert(db.DBox(-400.0, 1.52, 0.625, 1.85))
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(arguments.output, options)
    print("sg13g2_inv_1 with 132 um2 of Metal1 on A, against 0.24 um2 of gate")


def main():
    parser = argparse.ArgumentParser()
    kinds = {"cut_chain": cut_chain, "join_chains": join_chains, "late_sram_clock": late_sram_clock, "scale_spef": scale_spef, "sram_nets": sram_nets, "move_partition": move_partition, "gate_antenna": gate_antenna}
    parser.add_argument("kind", choices=sorted(kinds))
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--factor", default="20", help="capacitance factor, or um for a move")
    parser.add_argument("--instance", default="u_part3")
    parser.add_argument("--chain", default="42")
    arguments = parser.parse_args()
    kinds[arguments.kind](arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
