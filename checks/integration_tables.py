#!/usr/bin/env python3

import argparse
import re
import sys

import port_budgets
from port_budgets import Missing, read

PARTITIONS = 4
PARTITION_CHAINS = 10
TOP_CHAINS = 46
CHAIN_LIMIT = 800


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def chain_lengths(path):
    lengths = {}
    for line in read(path).splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "chain":
            lengths[int(words[1])] = int(words[2])
    if not lengths:
        raise Missing(f"{path} lists no chain")
    return lengths


def chains_block(arguments, failures):
    part = chain_lengths(arguments.part_chains)
    top = chain_lengths(arguments.top_chains)
    if sorted(part) != list(range(PARTITION_CHAINS)):
        failures.append(f"partition chains {sorted(part)}, 0 to {PARTITION_CHAINS - 1} expected")
    own = list(range(PARTITIONS * PARTITION_CHAINS, TOP_CHAINS))
    if sorted(top) != own:
        failures.append(f"top chains {sorted(top)}, {own[0]} to {own[-1]} expected")
    rows = []
    for chain in range(TOP_CHAINS):
        if chain < PARTITIONS * PARTITION_CHAINS:
            instance, inner = f"``u_part{chain // PARTITION_CHAINS}``", chain % PARTITION_CHAINS
            level, length = "icm_part", part.get(inner)
            pins = f"``scan_in[{inner}]``, ``scan_out[{inner}]``"
        else:
            instance, inner, level, length, pins = "top logic", "\\-", "icm_top", top.get(chain), "\\-"
        if length is None or length > CHAIN_LIMIT:
            failures.append(f"chain {chain}: length {length}, at most {CHAIN_LIMIT}")
        rows.append([chain, f"``scan_in[{chain}]``, ``scan_out[{chain}]``", level, instance, pins, length])
    traced = {int(chain): (int(length), int(inversions)) for chain, length, inversions in
              re.findall(r"^chain\s+(\d+):\s+(\d+) flip-flops in .*?, (\d+) inversions", read(arguments.traced), re.M)}
    differing = [chain for chain, row in enumerate(rows) if traced.get(chain, (None, None)) != (row[-1], 0)]
    if differing:
        failures.append(f"chains {', '.join(map(str, differing))}: traced length or inversions differ from the flow's report")
    longest = max(list(part.values()) + list(top.values()))
    lines = [f"Lengths are read from the flow's chain reports (``scan_chains.rpt``) of both levels by "
             f"``checks/integration_tables.py`` at commit ``{arguments.commit}``. The longest chain holds {longest} "
             f"flip-flops, against {CHAIN_LIMIT} at most. "
             + ("Every chain traced through the routed netlists by ``make own-scan-chains`` has the same length and "
                "no inversion." if not differing else
                f"The chains traced through the routed netlists by ``make own-scan-chains`` differ in {len(differing)} chains."), ""]
    return lines + table(["chain", "top pins", "level", "instance", "partition pins", "flip-flops"], rows)


def clock_block(arguments, failures):
    rows = []
    sources = []
    for level, report, source in (("icm_part", arguments.clock_part, arguments.own_part_source),
                                  ("icm_top", arguments.clock_top, arguments.own_top_source)):
        text = read(report)
        sources.append(read(source).strip())
        summary = re.search(rf"^{level}\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, re.M)
        branches = re.findall(r"early: (\S+) clocked at [\d.]+ ns, ([\d.]+) ns ahead", text)
        leads = [float(lead) for sram, lead in branches if not sram.startswith("u_part")]
        if not summary or not leads:
            failures.append(f"{report}: no register summary or SRAM branch of {level}")
            continue
        if re.search(r"^FAIL", text, re.M):
            failures.append(f"{report}: the clock tree check failed")
        registers, low, mean, high, skew = summary.groups()
        rows.append([level, registers, low, mean, high, skew, f"{len(leads)}", f"{min(leads):.3f} to {max(leads):.3f}"])
        if level == "icm_top":
            for part in range(PARTITIONS):
                found = re.search(rf"^u_part{part}\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, re.M)
                inner = [float(lead) for sram, lead in branches if sram.startswith(f"u_part{part}/")]
                if found and inner:
                    rows.append([f"``u_part{part}`` in icm_top", *found.groups(), f"{len(inner)}", f"{min(inner):.3f} to {max(inner):.3f}"])
                else:
                    failures.append(f"{report}: no registers or SRAM branches of u_part{part}")
    lines = [f"Figures at the slow corner from ``make own-clock-tree`` (``checks/own_clock_tree.tcl``), in ns from the "
             f"level's clock pin, gathered by ``checks/integration_tables.py`` at commit ``{arguments.commit}``. The SRAM "
             f"lead counts from the mean arrival at the registers of the SRAM's own bank. The layouts were:", ""]
    lines += [f"- {source}" for source in sources] + [""]
    return lines + table(["registers of", "count", "min", "mean", "max", "skew", "SRAMs", "SRAM lead"], rows)


def bist_block(arguments, failures):
    text = read(arguments.bist)
    passed = re.search(r"^BIST PASS (\d+) cycles", text, re.M)
    fails = re.search(r"mbist_fail ([0-9a-fA-F]+)", text)
    if not passed:
        failures.append(f"{arguments.bist}: no BIST PASS line")
        return ["The BIST run on the routed netlists did not pass, see ``make own-bist``."]
    sources = [read(path).strip() for path in (arguments.own_part_source, arguments.own_top_source)]
    lines = [f"On the routed netlists of both levels, a run started by ``mbist_start`` raises ``mbist_done`` "
             f"{int(passed.group(1)):,} cycles after the edge that samples ``mbist_start``, with ``mbist_fail`` = "
             f"{fails.group(1) if fails else 'unknown'} (``make own-bist``, "
             f"read by ``checks/integration_tables.py`` at commit ``{arguments.commit}``), on these layouts:", ""]
    return lines + [f"- {source}" for source in sources]


def budgets_block(arguments, failures):
    instances, rows, missed, references = port_budgets.evaluate(
        arguments.part_ports_sdc, {mode: (slow, fast) for mode, slow, fast in arguments.budget_mode}, arguments.test_ports)
    # A missed figure is the port budget check's to judge (make own-port-budgets); only what stops the table fails here.
    failures += [failure for failure in missed if failure.startswith("setup:") or "no timed pin" in failure]
    late_reference, early_reference = references["func"]
    names = {"input": ("latest arrival", "earliest arrival"), "output": ("output delay", "hold delay")}
    table_rows = []
    for row in rows:
        label = names[row["kind"]][0 if row["side"] == "max" else 1]
        corner = "slow" if row["side"] == "max" else "fast"
        cells = [f"{row['worst_at'][instance][0]:.3f}" if instance in row["worst_at"] else "\\-" for instance in instances]
        if row["worst"] is None:
            status, binds = "unchecked", "no timed pin"
        else:
            value, port, mode, instance = row["worst"]
            status = f"{row['margin']:+.3f}" if row["met"] else f"missed by {-row['margin']:.3f}"
            binds = f"``{instance}/{port}``"
        table_rows.append([row["group"].replace("_", " "), f"{label}, {corner}", ", ".join(row["modes"]), f"{row['side']} {row['budget']:g}",
                           *cells, status, binds])
    insertion = {}
    for path in (arguments.insertion_slow, arguments.insertion_fast):
        found = re.search(r"^insertion (\w+) ([\d.]+)", read(path), re.M)
        if not found:
            raise Missing(f"{path} gives no insertion delay")
        insertion[found.group(1)] = float(found.group(2))
    lines = [f"Measured on the routed top in each mode, with the partition's views and the top's hand-off "
             f"parasitics of each corner (``make handoff-budgets``, ``flow/scripts/handoff_budgets.tcl``), judged by "
             f"``checks/port_budgets.py`` and gathered by ``checks/integration_tables.py`` at commit ``{arguments.commit}``. "
             f"Each group is judged in the modes in which its pins carry data, and the figure at a position is the worst "
             f"over its pins and those modes. Figures are in ns from the mean "
             f"clock arrival at the partition's registers at that position. It is taken as the arrival at the instance's "
             f"clock pin and the partition's own mean insertion delay ({insertion.get('slow', 0):.3f} ns at the slow corner "
             f"and {insertion.get('fast', 0):.3f} ns at the fast one, from the routed partition), which gives "
             + ", ".join(f"{late_reference[instance]:.3f}" for instance in instances)
             + " ns at the slow corner and "
             + ", ".join(f"{early_reference[instance]:.3f}" for instance in instances)
             + f" ns at the fast corner for ``{'``, ``'.join(instances)}`` in the functional mode.", ""]
    lines += table(["ports", "figure", "modes", "budget (ns)", *[f"``{instance}``" for instance in instances], "margin", "binds at"], table_rows)
    lines += ["", f"{sum(1 for row in rows if not row['met'])} of {len(rows)} budget figures are missed at one position or more."]
    notes = [f"{row['untimed']} pin figures of {row['group'].replace('_', ' ')} ({row['side']})" for row in rows if row["untimed"]]
    if notes:
        lines += ["", "Pins that no path of their modes reaches at the top are left out: " + "; ".join(notes) + "."]
    return lines


def def_outline(path):
    units, die, parts = 1000, None, []
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("END COMPONENTS"):
                break
            else:
                found = re.match(r"\s*- (\S+) icm_part \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if found:
                    parts.append((found.group(1), int(found.group(2)), int(found.group(3)), found.group(4)))
    if die is None:
        raise Missing(f"{path} has no DIEAREA")
    return units, die, sorted(parts)


def outline_block(arguments, failures):
    units, die, parts = def_outline(arguments.top_def)
    _, part_die, _ = def_outline(arguments.part_def)
    width, height = part_die[2] - part_die[0], part_die[3] - part_die[1]
    if len(parts) != PARTITIONS:
        failures.append(f"{arguments.top_def} places {len(parts)} partitions, {PARTITIONS} expected")
        return ["The top's DEF does not place four partitions."]
    orientations = sorted({orient for *_, orient in parts})
    west = min(x for _, x, _, _ in parts) - die[0]
    east = die[2] - max(x + width for _, x, _, _ in parts)
    rows = sorted(parts, key=lambda part: part[2])
    channels = [rows[index + 1][2] - (rows[index][2] + height) for index in range(len(rows) - 1)]
    overhang = 0.0
    lef = read(arguments.top_lef)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef)
    for box in re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", lef):
        x0, y0, x1, y1 = map(float, box)
        overhang = max(overhang, -x0, -y0, x1 - float(size.group(1)), y1 - float(size.group(2)))

    def um(value):
        return f"{value / units:,.2f}"

    rows_out = [["``icm_top`` die", f"{um(die[2] - die[0])} x {um(die[3] - die[1])} um, "
                 f"{(die[2] - die[0]) * (die[3] - die[1]) / units ** 2 / 1e6:.2f} mm2"],
                ["``icm_part`` outline", f"{um(width)} x {um(height)} um, {width * height / units ** 2 / 1e6:.3f} mm2"],
                ["partition orientation", ", ".join(orientations)],
                ["west strip, east strip", f"{um(west)} um, {um(east)} um"],
                ["channels between partitions", ", ".join(f"{um(channel)} um" for channel in channels)],
                ["abstract obstructions beyond the outline", f"{overhang:.2f} um at most"]]
    rows_out += [[f"``{name}`` origin", f"{um(x - die[0])}, {um(y - die[1])} um"] for name, x, y, _ in parts]
    lines = [f"Read from the routed DEFs of both levels and the top's hand-off abstract by ``checks/integration_tables.py`` "
             f"at commit ``{arguments.commit}``.", ""]
    return lines + table(["item", "value"], rows_out)


def pending_block(arguments, failures):
    items = []
    for line in read(arguments.pending).splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, text = line.strip().partition(" ")
        items.append(f"- ``{key}``: {text.strip()}")
    if not items:
        failures.append(f"{arguments.pending} lists no open item")
    return [f"These are the rows of ``signoff/pending``, copied by ``checks/integration_tables.py`` at commit "
            f"``{arguments.commit}``.", ""] + items


BLOCKS = {"outline": outline_block, "chains": chains_block, "clock": clock_block, "bist": bist_block, "budgets": budgets_block, "pending": pending_block}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--part-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--clock-part", required=True)
    parser.add_argument("--clock-top", required=True)
    parser.add_argument("--own-part-source", required=True)
    parser.add_argument("--own-top-source", required=True)
    parser.add_argument("--bist", required=True)
    parser.add_argument("--part-ports-sdc", required=True, nargs="+")
    parser.add_argument("--budget-mode", required=True, nargs=3, action="append", metavar=("MODE", "SLOW", "FAST"))
    parser.add_argument("--test-ports", nargs="+", required=True)
    parser.add_argument("--insertion-slow", required=True)
    parser.add_argument("--insertion-fast", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-lef", required=True)
    parser.add_argument("--traced", required=True, help="chain report of make own-scan-chains for the top")
    arguments = parser.parse_args()

    failures = []
    try:
        text = read(arguments.doc)
        for name, build in BLOCKS.items():
            pattern = re.compile(rf"(^\.\. begin {name}, generated by checks/integration_tables\.py\n)(.*?)(^\.\. end {name}\n)", re.S | re.M)
            if not pattern.search(text):
                raise Missing(f"{arguments.doc} has no block {name}")
            body = "\n" + "\n".join(build(arguments, failures)) + "\n\n"
            text = pattern.sub(lambda found: found.group(1) + body + found.group(3), text)
    except Missing as error:
        print(f"FAIL read: {error}")
        return 1
    with open(arguments.doc, "w") as out:
        out.write(text)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"integration tables: {len(BLOCKS)} written, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
