#!/usr/bin/env python3
"""The partition's port budgets against the routed top, at every position.

The budgets are the port groups of the partition's port constraints. The figures are what the routed top presents
at each partition's pins (flow/scripts/handoff_budgets.tcl, one file a mode and corner): the latest and earliest
arrival at each input, and the delay that the top's paths beyond each output take. A group is judged in the modes
in which its pins carry data: the test pins in shift mode, the others in the functional and BIST modes. Every figure
of every pin at every position must hold its budget.
"""

import argparse
import re
import sys

PARTITIONS = 4


class Missing(Exception):
    pass


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}")


def sdc_groups(paths):
    """Port groups and their budgets, in the order of the files; a later group's budget wins for the pins it names."""
    groups = {}
    budgets = {}
    for path in paths:
        text = read(path)
        found = {name: patterns.split() for name, patterns in re.findall(r"^set (\w+) \[get_ports \{([^}]*)\}\]", text, re.M)}
        delays = re.findall(r"^set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[\d.]+) \$(\w+)", text, re.M)
        if not found or not delays:
            raise Missing(f"{path} has no port groups with budgets")
        groups.update(found)
        for kind, side, value, group in delays:
            if group not in found and group not in groups:
                raise Missing(f"{path} budgets {group}, which it does not define")
            budgets.setdefault(group, {"kind": kind})[side] = float(value)
    return groups, budgets


def figures(path):
    """Pin figures of one mode and corner: (instance, port) -> (direction, late, early), and each instance's reference."""
    pins = {}
    references = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "pin" and len(words) == 6 and words[3] in ("input", "output"):
            pins[(words[1], words[2])] = (words[3], None if words[4] == "-" else float(words[4]), None if words[5] == "-" else float(words[5]))
        elif words[0] == "reference" and len(words) == 4:
            references[words[1]] = float(words[3])
        elif words[0] not in ("insertion",):
            raise Missing(f"{path}:{number}: unread line '{line}'")
    if not pins:
        raise Missing(f"{path} holds no pin figures")
    return pins, references


def match(port, patterns):
    bus = re.sub(r"\[\d+\]$", "", port)
    return any(re.fullmatch(pattern.replace("*", ".*"), bus) or re.fullmatch(pattern.replace("*", ".*"), port) for pattern in patterns)


def pin_budget(groups, budgets, port, kind, side):
    """The budget of one pin on one side: that of the last group that names it, as in the constraints."""
    chosen = None
    for group in groups:
        if budgets.get(group, {}).get("kind") == kind and side in budgets[group] and match(port, groups[group]):
            chosen = budgets[group][side]
    return chosen


def evaluate(sdc_paths, modes, test_ports):
    """modes: {mode: (slow figures file, fast figures file)}; test_ports: patterns of the pins that carry data in shift
    mode alone. Returns the instances, one row for each group, kind of pin and side, the failures, and each mode's
    references at the slow and the fast corner."""
    groups, budgets = sdc_groups(sdc_paths)
    loaded = {mode: (figures(slow), figures(fast)) for mode, (slow, fast) in modes.items()}
    references = {mode: (slow[1], fast[1]) for mode, (slow, fast) in loaded.items()}
    failures = []
    instances = sorted({instance for (slow_pins, _), _ in loaded.values() for instance, _ in slow_pins})
    if len(instances) != PARTITIONS:
        failures.append(f"setup: figures for {len(instances)} partition positions, {PARTITIONS} expected")
    functional_modes = [mode for mode in loaded if mode != "shift"]
    if not functional_modes or "shift" not in loaded:
        failures.append(f"setup: figures of {', '.join(loaded)} only; a functional mode and shift are needed")
        return instances, [], failures, references
    order = list(groups)
    rows = []
    for group in order:
        if group not in budgets:
            continue
        kind = budgets[group]["kind"]
        later = [other for other in order[order.index(group) + 1:] if budgets.get(other, {}).get("kind") == kind]
        for side, corner_index, figure_index in (("max", 0, 1), ("min", 1, 2)):
            if side not in budgets[group]:
                continue
            budget = budgets[group][side]
            parts = {}
            for test in (False, True):
                group_modes = ["shift"] if test else functional_modes
                worst_at = {}
                pins = 0
                untimed = 0
                for mode in group_modes:
                    for (instance, port), figure in loaded[mode][corner_index][0].items():
                        if figure[0] != kind or not match(port, groups[group]) or match(port, test_ports) != test:
                            continue
                        # a later group that budgets this side takes the pin
                        if any(match(port, groups[other]) and side in budgets[other] for other in later):
                            continue
                        pins += 1
                        value = figure[figure_index]
                        if value is None:
                            untimed += 1
                            continue
                        if instance not in worst_at or (value > worst_at[instance][0] if side == "max" else value < worst_at[instance][0]):
                            worst_at[instance] = (value, port, mode)
                if pins:
                    parts[test] = (group_modes, worst_at, pins, untimed)
            for test, (group_modes, worst_at, pins, untimed) in parts.items():
                name = f"{group}_test" if test and len(parts) == 2 else group
                row = {"group": name, "kind": kind, "side": side, "budget": budget, "modes": group_modes,
                       "worst_at": worst_at, "worst": None, "met": False, "margin": None, "pins": pins, "untimed": untimed}
                if not worst_at:
                    failures.append(f"{name}_{side}: no timed pin at any position")
                else:
                    values = [(value, port, mode, instance) for instance, (value, port, mode) in worst_at.items()]
                    worst = max(values) if side == "max" else min(values)
                    row["worst"] = worst
                    row["met"] = worst[0] <= budget if side == "max" else worst[0] >= budget
                    row["margin"] = budget - worst[0] if side == "max" else worst[0] - budget
                    if not row["met"]:
                        failures.append(f"{name}_{side}: {worst[0]:.3f} ns at {worst[3]}/{worst[1]} ({worst[2]}) against {budget:g} ns")
                rows.append(row)
    return instances, rows, failures, references


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True, nargs="+", help="the partition's port constraints")
    parser.add_argument("--mode", required=True, nargs=3, action="append", metavar=("MODE", "SLOW", "FAST"),
                        help="figures of one mode at the slow and the fast corner")
    parser.add_argument("--test-ports", nargs="+", required=True, help="pins that carry data in shift mode alone, judged there")
    arguments = parser.parse_args()
    try:
        instances, rows, failures, _ = evaluate(arguments.sdc, {mode: (slow, fast) for mode, slow, fast in arguments.mode}, arguments.test_ports)
    except Missing as error:
        print(f"FAIL read: {error}")
        return 1
    for row in rows:
        if row["worst"] is None:
            continue
        value, port, mode, instance = row["worst"]
        state = "PASS" if row["met"] else "FAIL"
        print(f"{state} {row['group']}_{row['side']}: {value:.3f} ns at {instance}/{port} ({mode}) against {row['side']} {row['budget']:g} ns, "
              f"margin {row['margin']:+.3f} ns; {row['pins']} pin figures in {', '.join(row['modes'])}, {row['untimed']} untimed")
    for failure in failures:
        if not any(failure.startswith(f"{row['group']}_{row['side']}:") for row in rows if row["worst"] is not None):
            print(f"FAIL {failure}")
    held = sum(1 for row in rows if row["met"])
    print(f"port budgets: {held} of {len(rows)} figures passed at all {len(instances)} positions")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
