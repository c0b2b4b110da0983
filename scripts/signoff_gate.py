#!/usr/bin/env python3
import argparse
import re
import sys

USAGE = """Judges the lines that make signoff collects. Every configuration needs exactly one verdict line
that starts with SIGNOFF PASS and, after it, exactly one release line that does too; every project
check needs exactly one pass line. A missing, repeated, failing, unknown or unparsed line fails.
Exit status 1 on a miss, 2 when a file cannot be read."""

VERDICT_LINE = re.compile(r"(?P<name>[\w.-]+)(?P<release> release)?: (?P<verdict>.*)")
CHECK_LINE = re.compile(r"(?P<name>[\w.-]+): (?P<result>pass|FAIL)")
PASSED = re.compile(r"SIGNOFF PASS(\W.*)?")


def read_lines(path, report):
    try:
        with open(path) as listing:
            return listing.read().splitlines()
    except OSError as error:
        report("read", False, f"cannot read {path}: {error.strerror}")
        return None


def main(argv):
    parser = argparse.ArgumentParser(description=USAGE)
    parser.add_argument("--verdicts", default="build/signoff/verdicts.txt")
    parser.add_argument("--results", default="build/signoff/checks.txt")
    parser.add_argument("--configs", nargs="+", required=True)
    parser.add_argument("--checks", nargs="+", required=True)
    arguments = parser.parse_args(argv)

    counts = {"PASS": 0, "FAIL": 0}

    def report(item, ok, text):
        verdict = "PASS" if ok else "FAIL"
        counts[verdict] += 1
        print(f"{verdict} {item:<24} {text}")

    unreadable = False

    # verdict lines
    verdicts = {name: [] for name in arguments.configs}
    releases = {name: [] for name in arguments.configs}
    lines = read_lines(arguments.verdicts, report)
    unreadable |= lines is None
    for number, line in enumerate(lines or [], 1):
        match = VERDICT_LINE.fullmatch(line)
        where = f"{arguments.verdicts} line {number}"
        if not match:
            report("unparsed", False, f"{where}: {line!r}")
        elif match["name"] not in verdicts:
            report("unexpected", False, f"{where} names {match['name']}, which is no configuration of the run")
        else:
            (releases if match["release"] else verdicts)[match["name"]].append(match["verdict"])

    for name in arguments.configs:
        found = verdicts[name]
        if not found:
            report(name, False, "no verdict line, so the configuration was never judged")
        elif len(found) > 1:
            report(name, False, f"{len(found)} verdict lines: {' | '.join(found)}")
        else:
            report(name, PASSED.fullmatch(found[0]) is not None, found[0] or "an empty verdict line")
        passed = len(found) == 1 and PASSED.fullmatch(found[0])

        # a release line follows only a passing verdict
        found = releases[name]
        item = f"{name} release"
        if not passed:
            if found:
                count = f"{len(found)} release line{'s' * (len(found) > 1)}"
                report(item, False, f"{count} without a single passing verdict: {' | '.join(found)}")
        elif not found:
            report(item, False, "no release line after the passing verdict")
        elif len(found) > 1:
            report(item, False, f"{len(found)} release lines: {' | '.join(found)}")
        else:
            report(item, PASSED.fullmatch(found[0]) is not None, found[0] or "an empty verdict line")

    # project checks
    results = {name: [] for name in arguments.checks}
    lines = read_lines(arguments.results, report)
    unreadable |= lines is None
    for number, line in enumerate(lines or [], 1):
        match = CHECK_LINE.fullmatch(line)
        where = f"{arguments.results} line {number}"
        if not match:
            report("unparsed", False, f"{where}: {line!r}")
        elif match["name"] not in results:
            report("unexpected", False, f"{where} names {match['name']}, which is no project check of the run")
        else:
            results[match["name"]].append(match["result"])

    for name in arguments.checks:
        found = results[name]
        if not found:
            report(name, False, "no result line, so the check never ran")
        elif len(found) > 1:
            report(name, False, f"{len(found)} result lines: {' '.join(found)}")
        else:
            report(name, found[0] == "pass", found[0])

    total = counts["PASS"] + counts["FAIL"]
    if counts["FAIL"]:
        print(f"signoff gate: FAIL on {counts['FAIL']} of {total} items")
    else:
        print(f"signoff gate: PASS on all {total} items")
    if unreadable:
        return 2
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
