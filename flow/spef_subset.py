"""Copy a SPEF without the nets that a file names, one name a line.

The routed ECO's later steps read the extracted wires of every net that kept
them, and time the nets that an earlier step changed on estimates from
placement; those nets' old parasitics must not come back with the SPEF.
Names are compared without their escapes, since the database escapes the
brackets of a bus bit. A name that the SPEF lacks (a net that the ECO added)
is left alone. A net
header that does not parse, or a SPEF that ends inside its name map or a
net section, fails the script.

    python3 flow/spef_subset.py IN.spef NAMES.txt OUT.spef
"""
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: spef_subset.py IN.spef NAMES.txt OUT.spef")
    source, names_file, target = argv[1:]
    with open(names_file) as channel:
        drop = {unescape(line.strip()) for line in channel if line.strip()}
    dropped = set()
    in_map = 0
    kept_nets = 0
    dropped_nets = 0
    state = "header"
    skipping = False
    with open(source) as src, open(target, "w") as out:
        for line in src:
            if state == "header":
                if line.startswith("*NAME_MAP"):
                    state = "map"
                out.write(line)
                continue
            if state == "map":
                match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
                if match:
                    name = unescape(match.group(2))
                    if name in drop:
                        dropped.add(match.group(1))
                        in_map += 1
                    out.write(line)
                    continue
                if line.strip() == "":
                    out.write(line)
                    continue
                state = "body"
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3 or skipping:
                    sys.exit(f"spef_subset: unparsed net header: {line.strip()}")
                skipping = fields[1] in dropped
                if skipping:
                    dropped_nets += 1
                else:
                    kept_nets += 1
                    out.write(line)
                continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    if state != "body" or skipping:
        sys.exit("spef_subset: the SPEF ended inside its name map or a net")
    print(f"spef_subset: {kept_nets} nets kept, {dropped_nets} left out, "
          f"{len(drop) - in_map} named nets not in the SPEF")


if __name__ == "__main__":
    main(sys.argv)
