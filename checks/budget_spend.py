#!/usr/bin/env python3
"""What the routed top and the partition each spend at the partition's ports, by bus, for the plan's derivation of
the port budgets.

The top's figures are the hand-off budget files (flow/scripts/handoff_budgets.tcl), the worst over the four
positions and over the modes in which the pins carry data. The partition's are its room on the budgets of its port
constraints (checks/port_room.tcl, functional mode): an input's latest arrival leaves the partition the period less the
setup uncertainty, less the budget, less its setup slack; its earliest tolerated arrival is its minimum budget less its
hold slack. An output's partition time is the same with the output's budget and slack.
"""

import argparse
import re
import sys

import port_budgets


def room(path):
    ports = {}
    for number, line in enumerate(port_budgets.read(path).splitlines(), 1):
        words = line.split()
        if not words or words[0] == "room":
            continue
        if words[0] != "port" or len(words) != 5:
            raise port_budgets.Missing(f"{path}:{number}: unread line '{line}'")
        ports[words[1]] = (words[2], None if words[3] == "-" else float(words[3]), None if words[4] == "-" else float(words[4]))
    if not ports:
        raise port_budgets.Missing(f"{path} holds no port")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True, nargs="+")
    parser.add_argument("--room-slow", required=True)
    parser.add_argument("--room-fast", required=True)
    parser.add_argument("--mode", required=True, nargs=3, action="append", metavar=("MODE", "SLOW", "FAST"))
    parser.add_argument("--test-ports", nargs="+", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--setup-uncertainty", type=float, required=True)
    arguments = parser.parse_args()
    try:
        groups, budgets = port_budgets.sdc_groups(arguments.sdc)
        slow, fast = room(arguments.room_slow), room(arguments.room_fast)
        top = {(mode, 0): port_budgets.figures(s)[0] for mode, s, _ in arguments.mode}
        top.update({(mode, 1): port_budgets.figures(f)[0] for mode, _, f in arguments.mode})
    except port_budgets.Missing as error:
        print(f"FAIL read: {error}")
        return 1

    def budget(port, kind, side):
        return port_budgets.pin_budget(groups, budgets, port, kind, side)

    cycle = arguments.period - arguments.setup_uncertainty
    buses = {}
    for port in slow:
        buses.setdefault(re.sub(r"\[\d+\]$", "", port), []).append(port)
    print(f"{'bus':16s} {'pins':>4s} {'kind':6s} {'top late':>9s} {'at':8s} {'partition':>9s} {'sum':>6s} {'top early':>9s} {'tolerated':>9s}")
    for bus, ports in sorted(buses.items()):
        kind = slow[ports[0]][0]
        modes = ["shift"] if port_budgets.match(ports[0], arguments.test_ports) else [m for m, _, _ in arguments.mode if m != "shift"]
        late = [(figure[1], instance) for mode in modes for (instance, port), figure in top[(mode, 0)].items()
                if port in ports and figure[1] is not None]
        early = [figure[2] for mode in modes for (instance, port), figure in top[(mode, 1)].items()
                 if port in ports and figure[2] is not None]
        spent = [cycle - budget(port, kind, "max") - slow[port][1] for port in ports if slow[port][1] is not None]
        tolerated = [budget(port, kind, "min") - fast[port][2] for port in ports if fast[port][2] is not None]
        worst_late = max(late) if late else None
        cells = [f"{worst_late[0]:9.3f}" if worst_late else f"{'-':>9s}", f"{worst_late[1] if worst_late else '':8s}",
                 f"{max(spent):9.3f}" if spent else f"{'-':>9s}",
                 f"{worst_late[0] + max(spent):6.3f}" if worst_late and spent else f"{'-':>6s}",
                 f"{min(early):9.3f}" if early else f"{'-':>9s}", f"{max(tolerated):9.3f}" if tolerated else f"{'-':>9s}"]
        print(f"{bus:16s} {len(ports):4d} {kind:6s} " + " ".join(cells))
    print(f"budget spend: {len(buses)} buses, cycle {cycle:.3f} ns after the setup uncertainty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
