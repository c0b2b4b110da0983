#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from four_state import Unreadable, run_tool, write_cell_models  # noqa: E402

TESTBENCH = "tb/revb_lane_tb.sv"
PATCHES = ["eco/revb_drop_retire.patch", "eco/revb_out_of_window.patch"]
MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram7_64x256.sv"]
RESULT = re.compile(r"^revb_lane result: (PASS|FAIL|UNEXERCISED)$")
RUN_LINE = re.compile(r"^revb_lane: |^revb_lane result: |^\S+:\d+: \$finish called at ")

USAGE = """usage: scripts/revb_lane_sim.py NETLIST [--out DIR] [--seed N] [--timeout SECONDS]
Simulates the lane's gate netlist after revision B's ECO (NETLIST, module erj_lane) beside the
lane's RTL with both revision B patches applied, in Icarus, with the same random traffic, and
fails when an output other than scan_out differs in a cycle after reset, or when the traffic
never took the long step or set the out-of-window flag. --seed changes the traffic.
Exit status 1 on a difference, 2 when the check cannot run."""


def parse_arguments(argv):
    options = {"netlist": None, "out": "build/revb_lane_sim", "seed": None, "timeout": 3600}
    rest = list(argv)
    while rest:
        word = rest.pop(0)
        if word in ("-h", "--help"):
            print(USAGE)
            sys.exit(0)
        elif word == "--out" and rest:
            options["out"] = rest.pop(0)
        elif word == "--seed" and rest:
            options["seed"] = int(rest.pop(0))
        elif word == "--timeout" and rest:
            options["timeout"] = int(rest.pop(0))
        elif options["netlist"] is None and not word.startswith("-"):
            options["netlist"] = word
        else:
            raise Unreadable(f"unknown argument {word}")
    if options["netlist"] is None:
        raise Unreadable("no netlist given")
    return options


def patched_rtl(out):
    folder = os.path.join(out, "rtl_revb")
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    shutil.copytree("rtl", os.path.join(folder, "rtl"))
    for patch in PATCHES:
        with open(patch) as source:
            result = subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch"], stdin=source, cwd=folder,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            raise Unreadable(f"{patch} does not apply: {result.stdout.strip()}")
    rtl = os.path.join(folder, "rtl")
    names = ["erj_pkg.sv"] + sorted(name for name in os.listdir(rtl)
                                    if name.endswith(".sv") and name.startswith("erj_lane") or name in (
                                        "erj_sram_64x256.sv", "erj_clock_gate.sv", "erj_synchronizer.sv",
                                        "erj_tie_low.sv"))
    return [os.path.join(rtl, name) for name in names]


# the netlist's flops and latches switch 10 ps after their clock (the models count in ns), since a zero-delay clock
# tree would otherwise let a new value race through to the flops on later leaves
def delayed_cells(out):
    path = os.path.join(out, "cells.v")
    write_cell_models(path)
    with open(path) as source:
        text = source.read()
    text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
    if count == 0:
        raise Unreadable("no flop outputs found in the kit models")
    with open(path, "w") as target:
        target.write(text)
    return path


def renamed_netlist(netlist, out):
    with open(netlist) as source:
        text = source.read()
    text, count = re.subn(r"^module erj_lane\s*\(", "module erj_lane_gates (", text, flags=re.M)
    if count != 1:
        raise Unreadable(f"{netlist} holds {count} modules erj_lane, expected one")
    path = os.path.join(out, "erj_lane_gates.v")
    with open(path, "w") as target:
        target.write(text)
    return path


def run(options):
    if not os.path.isfile(TESTBENCH):
        raise Unreadable(f"run from the project's root: {TESTBENCH} not found")
    for tool in ("iverilog", "vvp", "patch"):
        if shutil.which(tool) is None:
            raise Unreadable(f"{tool} is not on the PATH")
    if not os.path.isfile(options["netlist"]):
        raise Unreadable(f"no netlist {options['netlist']}")
    for path in MODELS + PATCHES:
        if not os.path.isfile(path):
            raise Unreadable(f"no {path}")
    out = options["out"]
    os.makedirs(out, exist_ok=True)

    sources = [TESTBENCH] + MODELS + patched_rtl(out) + [delayed_cells(out), renamed_netlist(options["netlist"], out)]
    image = os.path.join(out, "revb_lane.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-s", "revb_lane_tb", "-o", image] + sources
    status, lines, seconds = run_tool(command, os.path.join(out, "compile.log"), options["timeout"])
    errors = [line for line in lines if re.search(r"error|syntax", line, re.I)]
    if status != 0 or not os.path.isfile(image) or errors:
        raise Unreadable(f"iverilog exited {status}: " + " | ".join(errors[:3]))
    print(f"compiled {options['netlist']} and the revision B RTL in {seconds:.0f} s")

    command = ["vvp", "-n", image]
    if options["seed"] is not None:
        command.append(f"+seed={options['seed']}")
    status, lines, seconds = run_tool(command, os.path.join(out, "run.log"), options["timeout"])
    results = [match.group(1) for match in map(RESULT.match, lines) if match]
    if status != 0 or len(results) != 1:
        raise Unreadable(f"vvp exited {status} with {len(results)} result lines, see {out}/run.log")
    for line in lines:
        if line.startswith("revb_lane: "):
            print(line)
    unparsed = [line for line in lines if line.strip() and not RUN_LINE.search(line)]
    if unparsed:
        print(f"note: {len(unparsed)} other lines in {out}/run.log, the first: {unparsed[0]}")
    print(f"revb_lane result: {results[0]} in {seconds:.0f} s")
    return 0 if results[0] == "PASS" else 1


def main():
    try:
        options = parse_arguments(sys.argv[1:])
        sys.exit(run(options))
    except Unreadable as problem:
        print(f"revb_lane_sim: cannot run: {problem}")
        sys.exit(2)


if __name__ == "__main__":
    main()
