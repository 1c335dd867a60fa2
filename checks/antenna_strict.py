#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# the kit's deck gives a net full protection when any diode joins it on any layer, so a gate whose
# driver is reached only through a higher metal passes on the lower metals; the strict deck counts
# a layer's area only on nets without a diode at that layer and judges every net by the no-diode ratio
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]
SCRIPT_DIR_LINE = "  script_dir = File.expand_path(File.dirname(__FILE__))"


def strict_deck(kit_deck, out_deck):
    text = open(kit_deck).read()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            sys.exit(f"FAIL deck: '{old}' found {found} times in {kit_deck}, expected {count}")
        text = text.replace(old, new)

    # the deck reads its rule values beside itself
    if text.count(SCRIPT_DIR_LINE) != 1:
        sys.exit(f"FAIL deck: the rule file lookup of {kit_deck} is not where it was expected")
    text = text.replace(SCRIPT_DIR_LINE, f"  script_dir = '{os.path.dirname(os.path.abspath(kit_deck))}'")
    open(out_deck, "w").write(text)


# the cumulative ratio that each layer's rule judges
RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
          "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
          "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def read_report(path):
    root = ElementTree.parse(path).getroot()
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        match = re.search(r"= ([0-9.]+)\.$|: ([0-9.]+)$", category.findtext("description") or "")
        limits[name] = float(match.group(1) or match.group(2)) if match else None
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = {}
        polygon = (item.findtext("cell") or "") + " "
        for value in item.iter("value"):
            if (value.text or "").startswith("polygon: "):
                polygon += value.text[len("polygon: "):]
            found = re.match(r"\[#(\w+)\] float: (\S+)$", value.text or "")
            if found:
                values[found.group(1)] = float(found.group(2))
        layer = category.split("_", 1)[1] if "_" in category else None
        ratio = values.get(RATIOS.get(layer, ""), None)
        items.append((category, polygon, ratio, limits.get(category)))
    return limits, items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--seconds", type=int, default=5400)
    parser.add_argument("--tolerance", type=float, default=1.1, help="ratio over the rule that may stand")
    args = parser.parse_args()

    kit_deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "antenna_strict.drc")
    report = os.path.join(args.out, "antenna_strict.lyrdb")
    log = os.path.join(args.out, "antenna_strict.log")
    strict_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)

    start = time.time()
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.topcell}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", f"log={log}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=args.seconds)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL antenna: the strict deck did not end within {args.seconds} s")
    open(os.path.join(args.out, "klayout.log"), "wb").write(result.stdout)
    elapsed = time.time() - start
    if result.returncode != 0:
        sys.exit(f"FAIL antenna: the strict deck exited {result.returncode}, see {args.out}/klayout.log")
    if not os.path.exists(report):
        sys.exit("FAIL antenna: the strict deck wrote no report")

    limits, items = read_report(report)
    if not limits:
        sys.exit("FAIL antenna: the report lists no rule")
    # one line a gate, at the rule that it misses by the most
    worst = {}
    for category, polygon, ratio, limit in items:
        excess = ratio / limit if ratio is not None and limit else float("inf")
        if polygon not in worst or excess > worst[polygon][0]:
            worst[polygon] = (excess, category, ratio, limit)
    failed = 0
    for polygon, (excess, category, ratio, limit) in sorted(worst.items(), key=lambda entry: -entry[1][0]):
        if ratio is None or limit is None:
            print(f"FAIL {category} at {polygon}: a violation without a ratio that this check can read")
            failed += 1
        elif excess > args.tolerance:
            print(f"FAIL {category} at {polygon}: ratio {ratio:.1f} against {limit:g}")
            failed += 1
        else:
            print(f"over {category} at {polygon}: ratio {ratio:.1f} against {limit:g}, within {args.tolerance:g} times the rule")
    print(f"antenna {args.topcell}: {len(worst)} gates over a rule ({len(limits)} rules), {failed} beyond the tolerance, strict deck, {elapsed:.0f} s")
    if failed:
        print(f"FAIL antenna: {failed} gates beyond {args.tolerance:g} times their rule")
        return 1
    print("PASS antenna")
    return 0

if __name__ == "__main__":
    sys.exit(main())
