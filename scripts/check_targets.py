#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys

LEVELS = ["erj_lane", "erj_intake", "erj"]
PARTITIONS = {"u_intake": "erj_intake", "u_lane0": "erj_lane", "u_lane1": "erj_lane",
              "u_lane2": "erj_lane", "u_lane3": "erj_lane"}

# targets of the specification and the plan
SLVT_SHARE_PCT = 32.0
PLANNED_CELLS = 117000
CELLS_TOLERANCE_PCT = 10.0
LOOP_SLACK_PS = 0.0
# 5% of the 943 ps core period, the sign-off's bound for ASAP7 registers around the mean arrival
CLOCK_TOLERANCE_PS = 47.0

USAGE = """usage: scripts/check_targets.py [--database LEVEL FILE] [--spef LEVEL FILE] [--view LEVEL FILE]
                                [--variant LEVEL FILE] [--pending LIST] [--timeout SECONDS]
Measures the targets that the sign-off does not: the SLVT share of every level, the placed
cells of the whole design, the lane's head-advance loop at SS, and the clock at the
partitions' pins against the insertion delay of their timing views. DATABASE defaults to
build/LEVEL/3_place.odb and the views to build/LEVEL/views/LEVEL_SS.lib; without a SPEF,
parasitics are estimated from placement. A variant is a Tcl file sourced after the
level's database is read, for the cases that the check must reject. With --pending LIST, a miss listed there as
targets.LEVEL.ITEM is open rather than failed, and a listed item that passes fails.
Run from the project's root. Exit status 1 on a miss, 2 when the check cannot run."""


class Unreadable(Exception):
    pass


class Report:
    def __init__(self, open_items):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.open_items = set(open_items)
        self.missed = set()

    def item(self, name, ok, text):
        if ok:
            verdict = "PASS"
            self.passed += 1
        elif name in self.open_items:
            verdict = "OPEN"
            self.open += 1
            self.missed.add(name)
        else:
            verdict = "FAIL"
            self.failed += 1
            self.missed.add(name)
        print(f"{verdict} {name:<29} {text}")

    # a pending row must be removed once nothing under it fails
    def close(self):
        for name in sorted(self.open_items - self.missed):
            print(f"FAIL {name:<29} listed as pending but nothing under it fails: remove the row")
            self.failed += 1


def parse_arguments(argv):
    options = {
        "databases": {level: f"build/{level}/3_place.odb" for level in LEVELS},
        "spefs": {level: "" for level in LEVELS},
        "variants": {level: "" for level in LEVELS},
        "views": {level: f"build/{level}/views/{level}_SS.lib" for level in ("erj_lane", "erj_intake")},
        "pending": None,
        "timeout": 1800,
    }
    rest = list(argv)
    while rest:
        word = rest.pop(0)
        if word in ("-h", "--help"):
            print(USAGE)
            sys.exit(0)
        elif word in ("--database", "--spef", "--view", "--variant") and len(rest) >= 2:
            level = rest.pop(0)
            key = {"--database": "databases", "--spef": "spefs", "--view": "views", "--variant": "variants"}[word]
            if level not in options[key]:
                raise Unreadable(f"{word} takes one of {', '.join(options[key])}, not {level}")
            options[key][level] = rest.pop(0)
        elif word == "--pending" and rest:
            options["pending"] = rest.pop(0)
        elif word == "--timeout" and rest:
            options["timeout"] = int(rest.pop(0))
        else:
            raise Unreadable(f"unknown argument {word}")
    return options


def pending_items(path):
    if path is None:
        return []
    if not os.path.isfile(path):
        raise Unreadable(f"pending list {path} not found")
    items = []
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if words and words[0].startswith("targets."):
                items.append(words[0][len("targets."):])
    return items


# one openroad session a level; the script prints one figure a line
def measure(level, database, spef, variant, timeout):
    if not os.path.isfile(database):
        raise Unreadable(f"no database {database}")
    for path in (spef, variant):
        if path and not os.path.isfile(path):
            raise Unreadable(f"no file {path}")
    environment = dict(os.environ, LEVEL=level, DATABASE=database, SPEF=spef, VARIANT=variant, TMPDIR="/tmp",
                       FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       SDC_DIR=os.environ.get("SDC_DIR", "constraints"))
    os.makedirs("build/check_targets", exist_ok=True)
    log = f"build/check_targets/{level}.log"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/check_targets.tcl"]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"openroad timed out on {level} after {timeout} s, see {log}")
    with open(log) as output:
        lines = output.read().splitlines()
    errors = [line for line in lines if line.startswith("Error") or line.startswith("[ERROR")]
    if result.returncode != 0 or errors or "check_targets done" not in lines:
        raise Unreadable(f"openroad exited {result.returncode} on {level}: {errors[0] if errors else 'no figures'}, see {log}")

    figures = {"loop": [], "clock_pin": {}}
    for line in lines:
        if not line.startswith("figure "):
            continue
        words = line.split()[1:]
        try:
            if words[0] in ("cells", "slvt", "physical", "direct_sinks") and len(words) == 2:
                figures[words[0]] = int(words[1])
            elif words[0] == "parasitics" and len(words) == 2:
                figures["parasitics"] = words[1]
            elif words[0] == "loop" and len(words) == 4:
                figures["loop"].append((float(words[2]), words[1], words[3]))
            elif words[0] == "clock_pin" and len(words) == 5:
                figures["clock_pin"][words[1]] = (words[2], float(words[3]), float(words[4]))
            elif words[0] == "clock_registers" and len(words) == 3:
                figures["clock_registers"] = (int(words[1]), float(words[2]))
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"unparsed line from {level}: {line}")
    for name in ("cells", "slvt", "direct_sinks", "parasitics"):
        if name not in figures:
            raise Unreadable(f"no {name} figure from {level}")
    return figures


# insertion delay of a partition's clock pin, from the clock tree arcs of its view
def insertion_ps(view):
    if not os.path.isfile(view):
        raise Unreadable(f"no timing view {view}")
    with open(view) as library:
        text = library.read()
    found = re.search(r'pin\s*\(\s*"?clk"?\s*\)\s*\{(.*?)\n\s*pin\s*\(', text, re.S)
    if found is None:
        raise Unreadable(f"no clk pin in {view}")
    values = {}
    for kind in ("min", "max"):
        arc = re.search(r"timing_type\s*:\s*" + kind + r"_clock_tree_path\s*;.*?cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(([^)]*)\)",
                        found.group(1), re.S)
        if arc is None:
            raise Unreadable(f"no {kind}_clock_tree_path arc on clk in {view}")
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", arc.group(1))]
        if not numbers:
            raise Unreadable(f"no values in the {kind}_clock_tree_path arc of {view}")
        values[kind] = min(numbers) if kind == "min" else max(numbers)
    return values["min"], values["max"]


def check_clock(report, top, views):
    name = "erj.clock_boundary"
    insertions = {level: insertion_ps(view) for level, view in views.items()}
    if set(top["clock_pin"]) != set(PARTITIONS) or "clock_registers" not in top:
        raise Unreadable("the top gave no clock arrival for every partition")
    if top["direct_sinks"] > 0:
        report.item(name, False, f"no clock tree at the top yet: {top['direct_sinks']} register and partition "
                    "clock pins hang on the clk port's own net")
        return
    registers, register_mean = top["clock_registers"]
    pin_means = {}
    deviations = []
    for instance, level in PARTITIONS.items():
        reference, early, late = top["clock_pin"][instance]
        if reference != level:
            raise Unreadable(f"{instance} is a {reference}, expected {level}")
        pin_means[instance] = (early + late) / 2
        inside = sum(insertions[level]) / 2
        deviations.append((pin_means[instance] + inside - register_mean, instance, pin_means[instance], inside))
    pin_skew = max(pin_means.values()) - min(pin_means.values())
    spread = max(d[0] for d in deviations) - min(d[0] for d in deviations)
    worst = max(deviations, key=lambda d: abs(d[0]))
    ok = abs(worst[0]) <= CLOCK_TOLERANCE_PS and spread <= CLOCK_TOLERANCE_PS
    report.item(name, ok, f"partition registers {worst[0]:+.1f} ps from the top's {registers} registers at worst "
                f"({worst[1]}: pin {worst[2]:.1f} ps, view {worst[3]:.1f} ps, top mean {register_mean:.1f} ps), "
                f"{spread:.1f} ps between partitions, pin skew {pin_skew:.1f} ps; within {CLOCK_TOLERANCE_PS:g} ps")


def run(options):
    if not os.path.isfile("flow/lib/platform.tcl"):
        raise Unreadable("run from the project's root: flow/lib/platform.tcl not found")
    if shutil.which("openroad") is None:
        raise Unreadable("openroad is not on the PATH")
    report = Report(pending_items(options["pending"]))
    figures = {}
    for level in LEVELS:
        figures[level] = measure(level, options["databases"][level], options["spefs"][level],
                                 options["variants"][level], options["timeout"])
        variant = f", variant {options['variants'][level]}" if options["variants"][level] else ""
        print(f"measured {level}: {options['databases'][level]}, parasitics from {figures[level]['parasitics']}{variant}")

    # SLVT share by level
    for level in LEVELS:
        cells, slvt = figures[level]["cells"], figures[level]["slvt"]
        if cells == 0:
            raise Unreadable(f"no standard cells in {options['databases'][level]}")
        share = 100.0 * slvt / cells
        report.item(f"{level}.slvt_share", share <= SLVT_SHARE_PCT,
                    f"{slvt} of {cells} standard cells ({share:.1f}%, at most {SLVT_SHARE_PCT:g}%)")

    # cells of the whole design
    total = 4 * figures["erj_lane"]["cells"] + figures["erj_intake"]["cells"] + figures["erj"]["cells"]
    off = 100.0 * (total - PLANNED_CELLS) / PLANNED_CELLS
    report.item("erj.placed_cells", abs(off) <= CELLS_TOLERANCE_PCT,
                f"{total} standard cells (4 x {figures['erj_lane']['cells']} + {figures['erj_intake']['cells']} + "
                f"{figures['erj']['cells']}), {off:+.0f}% against about {PLANNED_CELLS} (within {CELLS_TOLERANCE_PCT:g}%)")

    # head-advance loop
    loop = sorted(figures["erj_lane"]["loop"])
    if not loop:
        raise Unreadable("no head-advance loop paths from erj_lane")
    slack, start, end = loop[0]
    short = [f"{name} {value:.0f}" for value, name, _ in loop if value < LOOP_SLACK_PS]
    text = f"{slack:.1f} ps from {start} to {end} (at least {LOOP_SLACK_PS:g} ps)"
    if len(short) > 1:
        text += f"; short: {', '.join(short)}"
    report.item("erj_lane.head_advance_slack", slack >= LOOP_SLACK_PS, text)

    check_clock(report, figures["erj"], options["views"])
    report.close()
    print(f"check_targets: {report.passed} passed, {report.open} open, {report.failed} failed")
    return 1 if report.failed else 0


def main():
    try:
        status = run(parse_arguments(sys.argv[1:]))
    except Unreadable as error:
        print(f"FAIL read                          {error}")
        status = 2
    except Exception as error:
        print(f"FAIL read                          {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)


if __name__ == "__main__":
    main()
