#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("work")
parser.add_argument("pending")
parser.add_argument("views", nargs="?")
parser.add_argument("--variant", default="base")
args = parser.parse_args()

level, variant = args.level, args.variant
views = Path(args.views) if args.views else None
results = Path(args.work) / "results/ihp-sg13g2" / level / variant
reports = Path(args.work) / "reports/ihp-sg13g2" / level / variant
logs = Path(args.work) / "logs/ihp-sg13g2" / level / variant
pending = {line.split()[0] for line in Path(args.pending).read_text().splitlines() if line.strip()}
eco = variant != "base"

passed = failed = 0


# items of a variant other than the base carry its name, as do their keys in signoff/pending
def verdict(item, ok, text):
    global passed, failed
    if eco:
        item = f"{variant}_{item}"
    key = f"flow_{level}_{item}"
    if ok:
        passed += 1
        print(f"PASS {item}: {text}")
    elif ok is not None and key in pending:
        passed += 1
        print(f"OPEN {item}: {text}, listed in signoff/pending as {key}")
    else:
        failed += 1
        print(f"FAIL {item}: {text}")


def read(path):
    if not path.is_file():
        verdict(path.name, None, f"{path} is missing")
        return None
    return path.read_text(errors="replace")


# final report of the flow: slack per corner and the counts of the final stage
summary = read(reports / "6_final_checks.rpt")
if summary is not None:
    for check in ("setup", "hold"):
        for corner in ("slow", "fast"):
            found = re.search(rf"^{check} {corner} wns (\S+) tns (\S+)$", summary, re.M)
            if not found:
                verdict(f"{check}_{corner}", None, "no line in 6_final_checks.rpt")
                continue
            try:
                wns, tns = float(found[1]), float(found[2])
            except ValueError:
                verdict(f"{check}_{corner}", None, f"unparsed figures {found[1]} {found[2]}")
                continue
            verdict(f"{check}_{corner}", wns >= 0, f"WNS {wns:.3f} ns, TNS {tns:.3f} ns")
    counts = {
        "unconstrained": r"^unconstrained endpoints (\S+)$",
        "supply": r"^unconnected supply pins (\S+)$",
        "unrouted": r"^unrouted nets (\S+)$",
        "macros": r"^macros \d+ illegal (\S+)$",
    }
    leads = re.findall(r"^memory clock \S+ (?:early by (-?[\d.]+) ns, (within|outside)|unparsed)", summary, re.M)
    if not leads or any(not early for early, _ in leads):
        verdict("memory_clock_final", None, "no or unparsed SRAM clock lead in 6_final_checks.rpt")
    else:
        values = [float(early) for early, _ in leads]
        verdict("memory_clock_final", all(side == "within" for _, side in leads),
                f"{len(leads)} SRAMs early by {min(values):.3f} to {max(values):.3f} ns after routing")
    for item, pattern in counts.items():
        found = re.search(pattern, summary, re.M)
        if not found or not found[1].isdigit():
            verdict(item, None, "no count in 6_final_checks.rpt")
        else:
            verdict(item, int(found[1]) == 0, f"{found[1]} found")

# Router violations left at the end of detailed routing, from the router's own marker file, since an
# iteration's count in the log can read 0 while a later round leaves markers. The ECO routes again
# incrementally and several times, so its final database is checked whole by the router afterwards.
if eco:
    route_log = read(logs / "6_final_route_check.log")
    if route_log is not None and not re.search(r"^route check: done$", route_log, re.M):
        verdict("route_check", None, "6_final_route_check.log does not end its checks")
    markers = read(reports / "6_final_drc.rpt")
else:
    route_log = read(logs / "5_2_route.log")
    markers = read(reports / "5_route_drc.rpt")
if markers is not None:
    count = markers.count("violation type")
    kinds = sorted(set(re.findall(r"violation type: (.*)", markers)))
    verdict("router_drc", count == 0, f"{count} markers left" + (f" ({', '.join(kinds)})" if kinds else ""))

# The ECO builds no clock tree and has no global route of its own to report. Its SRAM clocks are
# judged by the final report above, and its routing by the markers and unrouted nets.
memory_clock = None if eco else read(reports / "4_cts_memory_clock.rpt")
congestion = None if eco else read(reports / "congestion_final.rpt")

# SRAM clock branches inside their window ahead of the registers, at the slow corner
if memory_clock is not None:
    branches = re.findall(r"early by (-?[\d.]+) ns, (within|outside)", memory_clock)
    if not branches or "register mean latency" not in memory_clock:
        verdict("memory_clock", None, "no SRAM branch in 4_cts_memory_clock.rpt")
    else:
        outside = [early for early, side in branches if side == "outside"]
        verdict("memory_clock", not outside,
                f"{len(branches)} branches early by {min(float(e) for e, _ in branches):.3f} to {max(float(e) for e, _ in branches):.3f} ns")

# overflow left by the last global route, before detailed routing
if congestion is not None:
    edges = re.findall(r"congestion:(\d+)", congestion)
    if not edges and congestion.strip() != "no gcell edge over the adjusted capacity":
        verdict("overflow", None, "congestion_final.rpt holds neither entries nor the line of a clean route")
    elif congestion.count("violation type") != len(edges):
        verdict("overflow", None, "unparsed entries in congestion_final.rpt")
    else:
        tracks = sum(int(value) for value in edges)
        verdict("overflow", tracks == 0, f"{tracks} tracks over the adjusted capacity on {len(edges)} gcell edges")

# antennas after detailed routing, as the route stage's own check or the check of the ECO's database counts them
if route_log is not None:
    nets = re.findall(r"Found (\d+) net violations", route_log)
    pins = re.findall(r"Found (\d+) pin violations", route_log)
    if not nets or not pins:
        verdict("antenna", None, "no antenna count in the route log")
    else:
        verdict("antenna", nets[-1] == "0" and pins[-1] == "0", f"{nets[-1]} nets and {pins[-1]} pins over the ratio")

# constraints that match nothing, in any stage of the level
stage_logs = sorted(logs.glob("*.log"))
if not stage_logs:
    verdict("sdc", None, f"no stage logs in {logs}")
else:
    empty = []
    for log in stage_logs:
        for line in log.read_text(errors="replace").splitlines():
            if re.search(r"\[WARNING STA-\d+\].*(not found|does nothing|matches nothing)", line):
                empty.append(f"{log.name}: {line.strip()}")
    for line in empty[:10]:
        print(f"  {line}")
    verdict("sdc", not empty, f"{len(empty)} constraints match nothing in {len(stage_logs)} stage logs")

# The ECO's own summary is timed with its extra budgets and output loads and the kit's via resistance,
# unlike the final report, so it is shown and not judged. The run must have reached it.
if eco:
    eco_log = read(logs / "6_0_eco.log")
    if eco_log is not None:
        after = re.findall(r"^eco after: .*$", eco_log, re.M)
        for line in after:
            print(f"  {line}")
        corners = re.findall(r"^eco after: (\S+) setup -?[\d.]+ ns, hold -?[\d.]+ ns$", eco_log, re.M)
        verdict("finished", sorted(corners) == ["fast", "slow"], f"{len(after)} summary lines after the ECO in 6_0_eco.log")

# layout files that sign-off reads
for name in ("6_final.def", "6_final.gds"):
    path = results / name
    verdict(name.replace(".", "_"), path.is_file() and path.stat().st_size > 0, f"{path}")

# Each corner's view is written in a session of its own, so the fast view must give the fast clock-to-output.
if views is not None:
    fastest = {}
    for corner in ("slow", "fast"):
        text = read(views / f"{level}_{corner}.lib")
        if text is None:
            continue
        values = []
        for arc in re.finditer(r'related_pin : "clk";\s*timing_type : rising_edge;(.*?)\n      \}', text, re.S):
            for table in re.findall(r"cell_(?:rise|fall)\([^)]*\) \{\s*values\(([^;]*)\);", arc[1]):
                values += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table)]
        if values:
            fastest[corner] = min(values)
    if len(fastest) < 2:
        verdict("views", None, "no clock-to-output arcs in the slow or fast view")
    else:
        verdict("views", fastest["fast"] < fastest["slow"],
                f"least clock-to-output {fastest['slow']:.3f} ns slow, {fastest['fast']:.3f} ns fast")

print(f"{level}: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
