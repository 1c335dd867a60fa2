#!/usr/bin/env python3
"""Budget view of the partition: its timing view with every port arc replaced by the port budgets.

A top's flow that times the partitions by this view, from synthesis to its last routed repair, repairs each path at a
partition pin against the budget of that pin's group and not against the room that the partition happens to leave.
The project's flow does not use it; run 026-budgets did. Budgets count from the partition's mean register clock
arrival, which sits the partition's insertion delay after its clock pin. With period P, setup and hold uncertainty
Us and Uh, and insertion I:
- an input with budgets max B and min b gets a setup constraint of P - Us - I - B and a hold constraint of I + b - Uh,
  so that the top meets its check exactly when the pin's latest arrival is at most B and its earliest at least b;
- an output with budgets max B and min b gets a clock-to-output delay of I + P - Us - B (late) and I + Uh - b (early),
  so that the top's paths beyond the pin meet their checks exactly when they take at most B and at least b.
The clock pin, the pins' loads and limits and the library's header are kept from the timing view. The top's ECO and
sign-off read the partition's real views in any case.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import port_budgets  # noqa: E402

OUTPUT_SLEW = 0.2


def pin_blocks(text):
    """Name, start and end offset of each pin group of the cell, found by brace depth."""
    blocks = []
    for found in re.finditer(r'^    pin\("([^"]+)"\) \{\n', text, re.M):
        depth = 1
        position = found.end()
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_close < 0:
                raise ValueError(f"pin {found.group(1)} has no end")
            if 0 <= next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        blocks.append((found.group(1), found.start(), text.index("\n", position) + 1))
    return blocks


def scalar(kind, value):
    return f'        {kind}(scalar) {{\n          values("{value:.5f}");\n        }}\n'


def timing(related, kind, groups, condition=None):
    lines = ["      timing() {\n", f'        related_pin : "{related}";\n', f"        timing_type : {kind};\n"]
    if condition:
        lines.append(f'        sdf_cond : "{condition}";\n')
    return "".join(lines) + "".join(groups) + "      }\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True, help="the partition's timing view of one corner")
    parser.add_argument("--sdc", required=True, nargs="+", help="the partition's port constraints")
    parser.add_argument("--clock", required=True, help="the view's mean register clock arrival")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--setup-uncertainty", type=float, required=True)
    parser.add_argument("--hold-uncertainty", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.lib).read()
    found = re.search(r"mean register clock arrival ([\d.]+) ns", open(arguments.clock).read())
    if not found:
        print(f"FAIL {arguments.clock} gives no mean clock arrival")
        return 1
    insertion = float(found.group(1))
    groups, budgets = port_budgets.sdc_groups(arguments.sdc)

    def budget(port, kind, side):
        return port_budgets.pin_budget(groups, budgets, port, kind, side)

    period, setup_uncertainty, hold_uncertainty = arguments.period, arguments.setup_uncertainty, arguments.hold_uncertainty
    pieces = []
    last = 0
    counts = {"input": 0, "output": 0, "kept": 0}
    missing = []
    for name, start, end in pin_blocks(text):
        block = text[start:end]
        direction = re.search(r"^      direction : (\w+);", block, re.M).group(1)
        if name == "clk" or direction not in ("input", "output"):
            counts["kept"] += 1
            continue
        head = block[:block.index("      timing() {")] if "      timing() {" in block else block[:block.rindex("    }")]
        late, early = budget(name, direction, "max"), budget(name, direction, "min")
        if late is None or early is None:
            missing.append(name)
            continue
        if direction == "input":
            arcs = timing("clk", "setup_rising", [scalar("rise_constraint", period - setup_uncertainty - insertion - late),
                                                  scalar("fall_constraint", period - setup_uncertainty - insertion - late)])
            arcs += timing("clk", "hold_rising", [scalar("rise_constraint", insertion + early - hold_uncertainty),
                                                 scalar("fall_constraint", insertion + early - hold_uncertainty)])
        else:
            def edge(delay, condition=None):
                return timing("clk", "rising_edge", [scalar("cell_rise", delay), scalar("rise_transition", OUTPUT_SLEW),
                                                     scalar("cell_fall", delay), scalar("fall_transition", OUTPUT_SLEW)], condition)
            # early times stand in the group with an sdf_cond, as in the timing view
            arcs = edge(insertion + hold_uncertainty - early, "1'b1") + edge(insertion + period - setup_uncertainty - late)
        counts[direction] += 1
        pieces.append(text[last:start])
        pieces.append(head + arcs + "    }\n")
        last = end
    pieces.append(text[last:])
    if missing:
        print(f"FAIL {len(missing)} pins have no budget: {' '.join(missing[:10])}")
        return 1
    result = "".join(pieces)
    result = re.sub(r"library \((\w+)\)", lambda m: f"library ({m.group(1)}_budget)", result, count=1)
    with open(arguments.out, "w") as out:
        out.write(f"/* generated by flow/scripts/budget_view.py from {os.path.basename(arguments.lib)} and the port budgets */\n")
        out.write(result)
    print(f"budget view: {counts['input']} inputs, {counts['output']} outputs, {counts['kept']} kept, insertion {insertion:.4f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
