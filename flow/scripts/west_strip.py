#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

def_file, strip_um, pitch_um = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
vertical = {"Metal2", "Metal4"}

# vertical wires that cross each 1 um line across the strip, from the routed DEF
units = None
crossings = defaultdict(int)
in_nets = False
layer = None
point = None
number = re.compile(r"-?\d+$")
with open(def_file) as stream:
    for line in stream:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("NETS"):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        if line.lstrip().startswith("- "):
            layer = point = None
        for found in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)|\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line):
            if found[1]:
                layer, point = found[1], None
                continue
            x, y = found[2], found[3]
            if layer is None or not (x == "*" or number.match(x)) or not (y == "*" or number.match(y)):
                continue
            x = point[0] if x == "*" else int(x)
            y = point[1] if y == "*" else int(y)
            if point is not None and layer in vertical and x == point[0] and x < strip_um * units:
                low, high = sorted((point[1], y))
                for line_um in range(low // units + 1, high // units + 1):
                    crossings[line_um] += 1
            point = (x, y)

if units is None or not crossings:
    sys.exit(f"no routed vertical wires found in the strip of {def_file}")
tracks = len(vertical) * strip_um / pitch_um
print(f"west strip {strip_um:.2f} um, {tracks:.0f} tracks across it on {' and '.join(sorted(vertical))}")
print(f"{'y um':>11} {'peak':>6} {'use %':>6} {'mean':>7}")
top = max(crossings)
for low in range(0, top + 1, 100):
    band = [crossings[y] for y in range(low, low + 100) if y in crossings]
    if band:
        print(f"{low:5d}-{low + 100:<5d} {max(band):6d} {100 * max(band) / tracks:6.1f} {sum(band) / len(band):7.1f}")
peak = max(crossings.values())
print(f"peak use {100 * peak / tracks:.1f}% of the tracks ({peak} wires)")
