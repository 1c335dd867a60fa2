#!/usr/bin/env python3

import argparse
import re
import sys

import own_netlist

LIMIT = 800
PARTITION_CHAINS = 10
PARTITIONS = 4
TOP_CHAINS = 46

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class Design:
    # a net is (partition instance or None, name)

    def __init__(self, top, partition):
        self.top = top
        self.partition = partition
        self.instances = {}
        if partition is not None:
            for name, (cell, _) in top.instances.items():
                if cell == partition.name:
                    self.instances[name] = cell
        partition_ports = partition.ports if partition is not None else {}

        def outputs(cell, pin):
            if partition is not None and cell == partition.name:
                return partition_ports[pin][0] == "output"
            return pin in OUTPUT_PINS

        top.index(outputs)
        if partition is not None:
            partition.index(outputs)

    def module(self, context):
        return self.top if context is None else self.partition

    def equivalents(self, context, net):
        # through repeaters and partition ports, with the inversions
        found = {(context, net): 0}
        queue = [(context, net)]
        while queue:
            where, name = queue.pop()
            parity = found[(where, name)]
            module = self.module(where)
            following = []
            for instance, pin, position in module.loads.get(name, []):
                cell, connections = module.instances[instance]
                kind = REPEATER.match(cell)
                if kind and pin == "A":
                    out = connections.get("Y" if kind.group(1) == "inv" else "X", [None])[0]
                    if out is not None:
                        following.append((where, out, parity ^ (kind.group(1) == "inv")))
                elif where is None and instance in self.instances:
                    bit = self.partition.port_bits(pin)[position]
                    following.append((instance, bit, parity))
            if where is not None and name in self.output_bits():
                port, bit = self.split(name)
                connection = self.top.instances[where][1].get(port)
                position = self.partition.port_bits(port).index(name)
                if connection is not None and connection[position] is not None:
                    following.append((None, connection[position], parity))
            for item in following:
                key = item[:2]
                if key not in found:
                    found[key] = item[2]
                    queue.append(key)
        return found

    def output_bits(self):
        if not hasattr(self, "_output_bits"):
            self._output_bits = set()
            for port, (direction, _, _) in self.partition.ports.items():
                if direction == "output":
                    self._output_bits.update(self.partition.port_bits(port))
        return self._output_bits

    @staticmethod
    def split(name):
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        return (match.group(1), int(match.group(2))) if match else (name, 0)

    def scan_flops(self):
        flops = []
        for context in [None] + sorted(self.instances):
            module = self.module(context)
            for instance, (cell, _) in module.instances.items():
                if SCAN_FLOP.match(cell):
                    flops.append((context, instance))
        return flops

    def trace(self, index):
        top = self.top
        start = f"scan_in[{index}]"
        flops = []
        seen = set()
        context, net = None, start
        inversions = 0
        while True:
            nets = self.equivalents(context, net)
            nexts = []
            for (where, name), parity in nets.items():
                module = self.module(where)
                for instance, pin, _ in module.loads.get(name, []):
                    cell = module.instances[instance][0]
                    if pin == "SCD" and SCAN_FLOP.match(cell):
                        nexts.append((where, instance, parity))
            if len(nexts) > 1:
                return flops, False, inversions, f"forks into {len(nexts)} scan inputs after {len(flops)} flip-flops"
            if not nexts:
                reached = [name for (where, name) in nets if where is None and re.fullmatch(r"scan_out\[\d+\]", name)]
                if f"scan_out[{index}]" in reached:
                    return flops, True, inversions + nets[(None, f"scan_out[{index}]")], ""
                return flops, False, inversions, f"stops after {len(flops)} flip-flops at {', '.join(reached) or 'no scan_out'}"
            where, instance, parity = nexts[0]
            if (where, instance) in seen:
                return flops, False, inversions, f"loops back to {instance}"
            seen.add((where, instance))
            flops.append((where, instance))
            inversions += parity
            connections = self.module(where).instances[instance][1]
            net = (connections.get("Q") or [None])[0]
            context = where
            if net is None:
                return flops, False, inversions, f"{instance} drives nothing from Q"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="netlist of the level")
    parser.add_argument("--partition", help="partition netlist, for the top")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    failures = []
    lines = []
    checked = [0]

    def verdict(ok, item, text):
        checked[0] += 1
        lines.append(f"{'PASS' if ok else 'FAIL'} {item}: {text}")
        if not ok:
            failures.append(item)

    try:
        modules = own_netlist.read(arguments.top)
        partition = None
        if arguments.partition:
            partition = own_netlist.read(arguments.partition).get("icm_part")
            if partition is None:
                raise own_netlist.NetlistError(f"{arguments.partition} has no module icm_part")
        top_name = "icm_top" if partition is not None else "icm_part"
        if top_name not in modules:
            raise own_netlist.NetlistError(f"{arguments.top} has no module {top_name}")
        design = Design(modules[top_name], partition)
    except (own_netlist.NetlistError, KeyError, ValueError, OSError) as error:
        print(f"FAIL read: {error}")
        return 1

    count = TOP_CHAINS if partition is not None else PARTITION_CHAINS
    declared = len(design.top.port_bits("scan_in")) if "scan_in" in design.top.ports else 0
    verdict(declared == count, "ports", f"{declared} scan_in bits, {count} expected")

    on_chain = set()
    lengths = {}
    orders = {}
    for index in range(count):
        flops, reached, inversions, note = design.trace(index)
        lengths[index] = len(flops)
        owners = sorted({where or design.top.name for where, _ in flops})
        lines.append(f"chain {index:2d}: {len(flops):4d} flip-flops in {', '.join(owners) or 'nothing'}, "
                     f"{inversions} inversions{', ' + note if note else ''}")
        verdict(reached and flops, f"chain_{index}", "reaches its own scan_out" if reached else note)
        verdict(len(flops) <= LIMIT, f"length_{index}", f"{len(flops)} flip-flops, at most {LIMIT}")
        on_chain.update(flops)
        if partition is not None:
            expected = f"u_part{index // PARTITION_CHAINS}" if index < PARTITIONS * PARTITION_CHAINS else "icm_top"
            verdict(owners == [expected], f"owner_{index}", f"{', '.join(owners) or 'nothing'}, {expected} expected")
            orders[index] = [name for _, name in flops]

    flops = design.scan_flops()
    missing = [f"{where or ''}/{name}" for where, name in flops if (where, name) not in on_chain]
    verdict(not missing, "cover", f"{len(missing)} of {len(flops)} scan flip-flops on no chain"
            + (f" (first {missing[0]})" if missing else ""))

    if partition is not None:
        for chain in range(PARTITION_CHAINS):
            indices = [part * PARTITION_CHAINS + chain for part in range(PARTITIONS)]
            same = all(orders[index] == orders[indices[0]] for index in indices)
            verdict(same, f"same_{chain}", "partition chain " + str(chain) + " "
                    + ("holds the same flip-flops in the same order in all four instances" if same
                       else "differs between instances: " + ", ".join(str(lengths[index]) for index in indices)))

    longest = max(lengths.values()) if lengths else 0
    lines.append(f"longest chain {longest}, at most {LIMIT}; {len(flops)} scan flip-flops")
    lines.append(f"{checked[0] - len(failures)} passed, {len(failures)} failed")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("PASS")))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
