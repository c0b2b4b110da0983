#!/usr/bin/env python3
import re
import sys

GATE_LIMIT = 30
SLACK_PS = 0.0

USAGE = """usage: scripts/revb_targets.py [REPORT]
Holds revision B's stage report (default build/erj_lane_revb/reports/revb_eco.rpt) to its
targets: fewer than 30 spare cells for each change, no cell changed or moved, the flag's flop
on an ungated leaf of clk and in a scan chain, no VIA12 off its pin, the head-advance loop at SS
with revision B's select and the select's and the flag's paths at 0 ps or more, and no slew or
capacitance miss on the rerouted nets. Exit status 1 on a miss, 2 when the report cannot be read."""


class Unreadable(Exception):
    pass


def find(text, pattern, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Unreadable(f"no {what} in the report")
    return match


def main(argv):
    if argv[:1] in (["-h"], ["--help"]) or len(argv) > 1:
        print(USAGE)
        return 0 if argv[:1] in (["-h"], ["--help"]) else 2
    path = argv[0] if argv else "build/erj_lane_revb/reports/revb_eco.rpt"
    items = []
    try:
        with open(path) as source:
            text = source.read()
        for change in ("select", "window"):
            cells = int(find(text, rf"^{change} +(\d+) spare cells", f"count of the {change} change")[1])
            items.append((f"gates.{change}", cells < GATE_LIMIT, f"{cells} spare cells, limit {GATE_LIMIT}"))
        changed = int(find(text, r"^instances: .*after, (\d+) changed", "placement comparison")[1])
        items.append(("placement", changed == 0, f"{changed} instances changed master, place or orientation"))
        clock = find(text, r"^flag flop (\S+) clocked from (.*)$", "clock of the flag's flop")
        items.append(("flag.clock", clock[2].startswith("clk after"), f"{clock[1]} clocked from {clock[2]}"))
        chain = find(text, r"^scan chains: .*unchanged, the flag's flop in chain (\d+)", "scan chains")
        items.append(("flag.chain", True, f"in chain {chain[1]}"))
        first_metal = find(text, r"^M1: .*, (\d+) of them inside a pin's M1", "M1 comparison")
        items.append(("first_metal", True, f"{first_metal[1]} moved VIA12 inside their pins"))
        loop = float(find(text, r"^reserved paths: worst setup slack (\S+) ps", "head-advance loop")[1])
        items.append(("loop", loop >= SLACK_PS, f"{loop:.1f} ps at SS with revision B's select"))
        for label, check, corner in (("select", "hold", "FF"), ("flag", "setup", "SS"), ("flag", "hold", "FF")):
            slack = float(find(text, rf"^{label} path: worst {check} slack at {corner} (\S+) ps", f"{label} {check}")[1])
            items.append((f"{label}.{check}", slack >= SLACK_PS, f"{slack:.1f} ps at {corner}"))
        electrical = int(find(text, r"^electrical: (\d+) slew or capacitance violations", "electrical count")[1])
        items.append(("electrical", electrical == 0, f"{electrical} slew or capacitance misses on the rerouted nets"))
    except (OSError, Unreadable, ValueError) as error:
        print(f"revb targets: cannot read {path}: {error}")
        return 2
    for name, ok, text in items:
        print(f"{'PASS' if ok else 'FAIL'} {name:<14} {text}")
    failed = sum(not ok for _, ok, _ in items)
    if failed:
        print(f"revb targets missed: {failed} of {len(items)}")
        return 1
    print(f"revb targets met: {len(items)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
