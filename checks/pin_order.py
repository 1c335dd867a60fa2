#!/usr/bin/env python3

import argparse
import re
import sys

PARTITION = "icm_part"
EDGES = ["west", "east", "south", "north"]


class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.pins = {}
        self.components = {}
        self.name = None
        section = None
        entry = []
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and self.name is None:
                    self.name = words[1]
                elif words[0] == "UNITS" and section is None:
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("PINS", "COMPONENTS"):
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section:
                    if words[0] == "-":
                        entry = words
                    else:
                        entry += words
                    if entry and entry[-1] == ";":
                        if section == "PINS":
                            self.add_pin(entry)
                        else:
                            self.add_component(entry)
                        entry = []
        if self.die is None:
            raise ValueError(f"{path} has no DIEAREA")

    def add_pin(self, words):
        name = words[1]
        text = " ".join(words)
        if "+ SPECIAL" in text or re.search(r"\+ USE (POWER|GROUND)", text):
            return
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not (layer and place):
            raise ValueError(f"pin {name} has no placed shape")
        box = transform([int(value) for value in layer.groups()[1:]], place.group(3))
        x, y = int(place.group(1)), int(place.group(2))
        self.pins[name] = {
            "direction": direction.group(1).lower() if direction else "-",
            "layer": layer.group(1),
            "box": (box[0] + x, box[1] + y, box[2] + x, box[3] + y),
        }

    def add_component(self, words):
        text = " ".join(words)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if place:
            self.components[words[1]] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))


def transform(box, orient):
    # a shape about its own origin, turned as DEF orientations turn it
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orient]
    points = [turn(x, y) for x, y in corners]
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def place_in(box, outline, orient, origin):
    # a shape of a block placed in its parent: turned, then moved so the turned outline starts at the origin
    turned = transform(box, orient)
    frame = transform(outline, orient)
    dx, dy = origin[0] - frame[0], origin[1] - frame[1]
    return (turned[0] + dx, turned[1] + dy, turned[2] + dx, turned[3] + dy)


def edge_of(box, outline):
    x0, y0, x1, y1 = outline
    if box[0] <= x0:
        return "west"
    if box[2] >= x1:
        return "east"
    if box[1] <= y0:
        return "south"
    if box[3] >= y1:
        return "north"
    return None


def center(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def order(pins, outline):
    # per edge, west and east from south to north, south and north from west to east
    edges = {edge: [] for edge in EDGES}
    inside = []
    for name, pin in pins.items():
        edge = edge_of(pin["box"], outline)
        if edge is None:
            inside.append(name)
            continue
        x, y = center(pin["box"])
        edges[edge].append((y if edge in ("west", "east") else x, name))
    return {edge: [name for _, name in sorted(items)] for edge, items in edges.items()}, inside


def read_lef_pins(path, macro):
    pins = {}
    within = False
    name = None
    layer = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                within = words[1] == macro
            elif not within:
                continue
            elif words[0] == "PIN":
                name, layer = words[1], None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and layer:
                box = tuple(float(value) for value in words[1:5])
                pins.setdefault(name, []).append((layer, box))
    return pins


def um(value, units):
    return f"{value / units:.3f}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="routed DEF of icm_part")
    parser.add_argument("--top", required=True, help="routed DEF of icm_top")
    parser.add_argument("--lef", help="abstract of icm_part that the top was built with")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    failures = []
    try:
        partition = Def(arguments.partition)
        top = Def(arguments.top)
    except (OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        return 1
    if partition.units != top.units:
        failures.append(f"units differ: {partition.units} and {top.units} a micron")
    units = partition.units
    part_order, part_inside = order(partition.pins, partition.die)
    top_order, top_inside = order(top.pins, top.die)
    for level, inside in ((PARTITION, part_inside), ("icm_top", top_inside)):
        if inside:
            failures.append(f"{level}: {len(inside)} pins on no edge, first {inside[0]}")

    # each instance's pins, placed in the top, against the partition's own order and offsets
    outline = partition.die
    instances = sorted(name for name, item in top.components.items() if item[0] == PARTITION)
    if len(instances) != 4:
        failures.append(f"icm_top places {len(instances)} instances of {PARTITION}, 4 expected")
    instance_rows = []
    for instance in instances:
        _, x, y, orient = top.components[instance]
        frame = place_in(outline, outline, orient, (x, y))
        placed = {name: dict(pin, box=place_in(pin["box"], outline, orient, (x, y))) for name, pin in partition.pins.items()}
        seen, _ = order(placed, frame)
        same = seen == part_order
        moved = [name for name, pin in placed.items()
                 if (pin["box"][0] - frame[0], pin["box"][1] - frame[1]) != (partition.pins[name]["box"][0] - outline[0], partition.pins[name]["box"][1] - outline[1])]
        if not same:
            differing = [edge for edge in EDGES if seen[edge] != part_order[edge]]
            failures.append(f"{instance}: pin order differs from {PARTITION} on its {', '.join(differing)} side")
        if moved:
            failures.append(f"{instance}: {len(moved)} pins at other offsets than in {PARTITION}, first {moved[0]}")
        instance_rows.append([f"``{instance}``", orient, f"{um(frame[0], units)}, {um(frame[1], units)}",
                              len(placed), "same" if same and not moved else "differs"])

    # the abstract against the routed partition
    lef_note = "The abstract of the partition was not compared."
    if arguments.lef:
        try:
            lef_pins = read_lef_pins(arguments.lef, PARTITION)
        except OSError as error:
            lef_pins = {}
            failures.append(f"abstract: {error}")
        mismatched = []
        for name, pin in partition.pins.items():
            shapes = lef_pins.get(name, [])
            offset = (outline[0], outline[1], outline[0], outline[1])
            wanted = tuple(round((value - base) / units, 3) for value, base in zip(pin["box"], offset))
            if not any(layer == pin["layer"] and tuple(round(value, 3) for value in box) == wanted for layer, box in shapes):
                mismatched.append(name)
        extra = sorted(set(lef_pins) - set(partition.pins) - {"VDD", "VSS"})
        if mismatched:
            failures.append(f"abstract: {len(mismatched)} pins not on the layer and at the place of the routed partition, first {mismatched[0]}")
        if extra:
            failures.append(f"abstract: {len(extra)} signal pins that the routed partition lacks, first {extra[0]}")
        lef_note = (f"Every one of the {len(partition.pins)} signal pins of the abstract that the top is built with "
                    f"stands on the same layer and at the same place as in the routed partition."
                    if not (mismatched or extra) else "The abstract of the partition differs from the routed partition.")

    lines = [f".. generated by checks/pin_order.py from the routed DEFs of commit {arguments.commit}; regenerate, do not edit", ""]
    lines += ["Pin order", "=========", ""]
    lines += [f"These are the signal pins of ``icm_top`` and ``{PARTITION}`` as placed in the routed layout of each level "
              "(``6_final.def``), edge by edge. Pins on the west and east edges are listed from south to north, and pins on "
              "the south and north edges from west to east. Positions are pin centres in microns from the lower left corner "
              "of the level's own die. Supply pins are described in the integration notes.", ""]
    lines += ["Partition instances", "-------------------", ""]
    lines += [f"Each instance's pins are placed into the top by the instance's origin and orientation from the top's DEF. "
              f"The order along each side of the instance, and each pin's offset from the instance's lower left corner, are "
              f"then compared with the routed partition's own. {lef_note}", ""]
    lines += table(["instance", "orientation", "origin (um)", "pins", "order and offsets"], instance_rows)
    lines += [""]
    for level, design, edges in (("icm_top", top, top_order), (PARTITION, partition, part_order)):
        count = sum(len(names) for names in edges.values())
        heading = f"``{level}``"
        lines += [heading, "-" * len(heading), "",
                  f"Die {um(design.die[2] - design.die[0], units)} x {um(design.die[3] - design.die[1], units)} um, {count} signal pins.", ""]
        for edge in EDGES:
            names = edges[edge]
            if not names:
                continue
            title = f"{edge.capitalize()} edge of ``{level}``"
            lines += [title, "~" * len(title), ""]
            rows = []
            for index, name in enumerate(names):
                pin = design.pins[name]
                x, y = center(pin["box"])
                rows.append([index, f"``{name}``", pin["direction"], pin["layer"], um(x - design.die[0], units), um(y - design.die[1], units)])
            lines += table(["#", "pin", "direction", "layer", "x", "y"], rows)
            lines += [""]

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"pin order: icm_top {sum(map(len, top_order.values()))} pins, {PARTITION} {sum(map(len, part_order.values()))} pins, "
          f"{len(instances)} instances compared, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
