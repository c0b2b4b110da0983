#!/usr/bin/env python3
import re
import sys

USAGE = """usage: scripts/revb_config.py CONFIG NETS OUT
Writes revision B's lane configuration for this build: CONFIG with its [frozen] except list
set to the nets that the stage routed again (NETS, one name a line, from make revb), since
their names follow revision A's netlist. Exit status 2 when an input cannot be read or the
configuration has no single except line in [frozen]."""


def main(argv):
    if len(argv) != 3:
        print(USAGE)
        return 2
    config_path, nets_path, out_path = argv
    try:
        with open(config_path) as source:
            config = source.read()
        with open(nets_path) as source:
            nets = sorted({line.strip() for line in source if line.strip()})
    except OSError as error:
        print(f"revb_config: {error}")
        return 2
    if not nets:
        print(f"revb_config: {nets_path} names no net")
        return 2
    frozen = re.search(r"^\[frozen\]\n(.*?)(?=^\[|\Z)", config, re.M | re.S)
    lines = re.findall(r"^except = .*$", frozen[1], re.M) if frozen else []
    if len(lines) != 1:
        print(f"revb_config: {config_path} has {len(lines)} except lines in [frozen], not one")
        return 2
    names = ", ".join(f'"{name}"' for name in ["revb_*"] + nets)
    body = frozen[1].replace(lines[0], f"except = [{names}]")
    config = config[:frozen.start(1)] + body + config[frozen.end(1):]
    with open(out_path, "w") as target:
        target.write(f"# written by scripts/revb_config.py from {config_path} and {nets_path}\n")
        target.write(config)
    print(f"revb_config: {len(nets)} rerouted nets excepted in {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
