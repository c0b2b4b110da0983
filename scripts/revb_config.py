#!/usr/bin/env python3
import re
import sys

USAGE = """usage: scripts/revb_config.py CONFIG REPORT OUT
Writes revision B's lane configuration for this build: CONFIG with its [frozen] except list
set to the nets whose VIA12s the stage moved on M1, as the M1 line of its report (REPORT, from
make revb) names them, since their names follow revision A's netlist. Exit status 2 when an
input cannot be read, the report has no M1 line, or the configuration has no single except
line in [frozen]."""


def main(argv):
    if len(argv) != 3:
        print(USAGE)
        return 2
    config_path, report_path, out_path = argv
    try:
        with open(config_path) as source:
            config = source.read()
        with open(report_path) as source:
            report = source.read()
    except OSError as error:
        print(f"revb_config: {error}")
        return 2
    line = re.search(r"^M1: \d+ VIA12 gone and \d+ new, .*?, on nets (.*)$", report, re.M)
    if not line:
        print(f"revb_config: {report_path} has no M1 line")
        return 2
    nets = sorted({name.strip() for name in line[1].split(",") if name.strip()})
    frozen = re.search(r"^\[frozen\]\n(.*?)(?=^\[|\Z)", config, re.M | re.S)
    lines = re.findall(r"^except = .*$", frozen[1], re.M) if frozen else []
    if len(lines) != 1:
        print(f"revb_config: {config_path} has {len(lines)} except lines in [frozen], not one")
        return 2
    names = ", ".join(f'"{name}"' for name in nets)
    body = frozen[1].replace(lines[0], f"except = [{names}]")
    config = config[:frozen.start(1)] + body + config[frozen.end(1):]
    with open(out_path, "w") as target:
        target.write(f"# written by scripts/revb_config.py from {config_path} and {report_path}\n")
        target.write(config)
    print(f"revb_config: {len(nets)} nets with moved VIA12s excepted in {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
