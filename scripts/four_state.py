#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys
import time

KIT_MODELS = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
VT_SUFFIXES = ["R", "L", "SL"]
PROJECT_MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram7_64x256.sv"]
TESTBENCH = "tb/four_state_tb.sv"
LEVELS = ["erj", "erj_intake", "erj_lane"]

# icarus notes about the kit's specify blocks, which it ignores
COMPILE_NOISE = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported|"
                           r"warning: .*timescale|inherits timescale|: \.\.\. |"
                           r"warning: Some design elements have no explicit time unit")
RUN_LINE = re.compile(r"^four_state: |^four_state result: |^\S+:\d+: \$finish called at ")

USAGE = """usage: scripts/four_state.py [--netlist LEVEL FILE ...] [--skip-reset]
                            [--unreset LEVEL INSTANCE] [--out DIR] [--timeout SECONDS] [--pending LIST]
Simulates the top erj in Icarus from the gate-level netlists of every level (default
build/LEVEL/1_synth.v) and fails when a control output is unknown after reset.
--skip-reset leaves rst_n and hresetn high. --unreset feeds the named flop of one
level's netlist from its own output, as a flop without reset would be.
With --pending LIST, a miss listed there as four_state.erj.ITEM is open rather than failed,
and a listed item that passes fails. Exit status 1 on a miss, 2 when the check cannot run."""


class Unreadable(Exception):
    pass


def parse_arguments(argv):
    options = {
        "netlists": {level: f"build/{level}/1_synth.v" for level in LEVELS},
        "skip_reset": False,
        "unreset": None,
        "out": "build/four_state",
        "timeout": 1800,
        "pending": None,
    }
    rest = list(argv)
    while rest:
        word = rest.pop(0)
        if word in ("-h", "--help"):
            print(USAGE)
            sys.exit(0)
        elif word == "--netlist" and len(rest) >= 2:
            level = rest.pop(0)
            if level not in LEVELS:
                raise Unreadable(f"unknown level {level}; expected one of {', '.join(LEVELS)}")
            options["netlists"][level] = rest.pop(0)
        elif word == "--unreset" and len(rest) >= 2:
            level = rest.pop(0)
            if level not in LEVELS:
                raise Unreadable(f"unknown level {level}; expected one of {', '.join(LEVELS)}")
            options["unreset"] = (level, rest.pop(0))
        elif word == "--skip-reset":
            options["skip_reset"] = True
        elif word == "--out" and rest:
            options["out"] = rest.pop(0)
        elif word == "--timeout" and rest:
            options["timeout"] = int(rest.pop(0))
        elif word == "--pending" and rest:
            options["pending"] = rest.pop(0)
        else:
            raise Unreadable(f"unknown argument {word}")
    return options


def pending_items(path):
    if path is None:
        return set()
    if not os.path.isfile(path):
        raise Unreadable(f"pending list {path} not found")
    items = set()
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if words and words[0].startswith("four_state.erj."):
                items.add(words[0][len("four_state.erj."):])
    return items


# the kit models exist for RVT only, so the LVT and SLVT cells are renamed copies;
# the kit clock gate gives way to the project's model
def write_cell_models(path):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    folder = os.path.join(platform, "verilog", "stdcell")
    texts = []
    for name in KIT_MODELS:
        model = os.path.join(folder, name)
        if not os.path.isfile(model):
            raise Unreadable(f"no kit model {model}")
        with open(model) as source:
            texts.append(source.read())
    kit_gate = re.compile(r"module ICGx1_ASAP7_75t_R\b.*?endmodule", re.S)
    with open(path, "w") as models:
        for suffix in VT_SUFFIXES:
            for text in texts:
                text = kit_gate.sub("", text)
                if suffix != "R":
                    text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
                models.write(text)
                models.write("\n")


# feed one flop's D from its own QN, so it keeps the unknown it powers up with;
# the name may omit the suffix that synthesis adds to a register's name
def write_unreset(netlist, instance, path):
    with open(netlist) as source:
        text = source.read()
    pattern = re.compile(r"^(\s*(\w+)\s+\\?(" + re.escape(instance) + r"(?:\$\S*)?)\s*\((.*?)\);)", re.S | re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        raise Unreadable(f"{len(found)} instances named {instance} in {netlist}, expected one")
    block, cell, _, pins = found[0]
    if not re.match(r"(DFF|SDF)\w*QN|SDFH|SDFL", cell):
        raise Unreadable(f"{instance} is a {cell}, not a flop with a QN output")
    output = re.search(r"\.QN\(([^()]*(?:\[[^\]]*\])?\s*)\)", pins)
    data = re.search(r"\.D\(([^()]*)\)", pins)
    if output is None or data is None:
        raise Unreadable(f"{instance} has no D or QN connection")
    edited = block.replace(data.group(0), f".D({output.group(1).strip()} )", 1)
    with open(path, "w") as target:
        target.write(text.replace(block, edited, 1))
    return cell


def run_tool(command, log, timeout):
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"{command[0]} timed out after {timeout} s, see {log}")
    except OSError as error:
        raise Unreadable(f"{command[0]}: {error}")
    with open(log) as output:
        lines = output.read().splitlines()
    return result.returncode, lines, time.time() - start


def run(options):
    if not os.path.isfile(TESTBENCH):
        raise Unreadable(f"run from the project's root: {TESTBENCH} not found")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Unreadable(f"{tool} is not on the PATH")
    open_items = pending_items(options["pending"])
    out = options["out"]
    os.makedirs(out, exist_ok=True)

    # sources
    cells = os.path.join(out, "cells.v")
    write_cell_models(cells)
    design = [cells]
    for level in LEVELS:
        netlist = options["netlists"][level]
        if not os.path.isfile(netlist):
            raise Unreadable(f"no {level} netlist {netlist}")
        if options["unreset"] and options["unreset"][0] == level:
            edited = os.path.join(out, f"{level}_unreset.v")
            cell = write_unreset(netlist, options["unreset"][1], edited)
            print(f"note: {level} {options['unreset'][1]} ({cell}) fed from its own QN")
            netlist = edited
        design.append(netlist)
    described = ", ".join(options["netlists"][level] for level in LEVELS)
    item = "control_outputs"
    for path in PROJECT_MODELS:
        if not os.path.isfile(path):
            raise Unreadable(f"no model {path}")

    # compile
    image = os.path.join(out, "four_state.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", image, TESTBENCH] + PROJECT_MODELS + design
    status, lines, compile_seconds = run_tool(command, os.path.join(out, "compile.log"), options["timeout"])
    problems = [line for line in lines if line.strip() and not COMPILE_NOISE.search(line)]
    if status != 0 or not os.path.isfile(image) or problems:
        raise Unreadable(f"iverilog exited {status}: " + " | ".join(problems[:3]))
    print(f"compiled {described} in {compile_seconds:.0f} s")

    # simulate
    command = ["vvp", "-n", image]
    if options["skip_reset"]:
        command.append("+skip_reset")
    status, lines, run_seconds = run_tool(command, os.path.join(out, "run.log"), options["timeout"])
    unparsed = [line for line in lines if line.strip() and not RUN_LINE.search(line)]
    if unparsed:
        raise Unreadable(f"unparsed simulator output: {unparsed[0]}")
    results = [line.split()[-1] for line in lines if line.startswith("four_state result: ")]
    if status != 0 or results not in (["PASS"], ["FAIL"]):
        raise Unreadable(f"vvp exited {status} with results {results}, see {out}/run.log")
    print(f"simulated in {run_seconds:.0f} s")
    for line in lines:
        if line.startswith("four_state: "):
            print("  " + line[len("four_state: "):])

    # verdict
    passed = results == ["PASS"]
    summary = next(line for line in lines if " control outputs unknown " in line).split(": ", 1)[1]
    failed = 0
    if passed and item in open_items:
        print(f"FAIL {item:<20} listed as pending but nothing under it fails: remove the row")
        failed = 1
    elif passed:
        print(f"PASS {item:<20} {summary}")
    elif item in open_items:
        print(f"OPEN {item:<20} {summary}")
    else:
        print(f"FAIL {item:<20} {summary}")
        failed = 1
    return failed


def main():
    try:
        status = run(parse_arguments(sys.argv[1:]))
    except Unreadable as error:
        print(f"FAIL read                 {error}")
        status = 2
    except Exception as error:
        print(f"FAIL read                 {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)


if __name__ == "__main__":
    main()
