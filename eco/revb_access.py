#!/usr/bin/env python3
import re
import sys

USAGE = """usage: eco/revb_access.py EDITED ACCESS NETS OUT_DEF OUT_LEF TECH_LEF CELL_LEF...
Pins the scratch route's M1 vias. Every cell pin on a net listed in NETS gets a master of its own
in OUT_LEF whose pin is reduced to the VIA12 landings that revision A had on it (ACCESS, a point
and its net a line), or to the pin's shapes that hold a VIA12's M1 whole, where A had no landing
or where a spare cell's pin changed nets and A's landings lie wholly on the pin. OUT_DEF is
EDITED with those cells on their new masters. Both are for the scratch route alone.
Exit status 2 when the files cannot be read."""

ORIENTS = {"N", "FS", "FN", "S"}


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise Unreadable(str(error)) from None


def via_enclosure(tech):
    match = re.search(r"^VIA VIA12 .*?LAYER M1 ;\s*RECT (\S+) (\S+) (\S+) (\S+) ;", tech, re.M | re.S)
    if not match:
        raise Unreadable("no M1 shape of VIA12 in the technology LEF")
    return [round(float(value) * 1000) for value in match.groups()]


def macros(texts):
    found = {}
    for text in texts:
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.M | re.S):
            found[match[1]] = match[0]
    return found


def pin_rects(macro, pin):
    block = re.search(rf"^  PIN {re.escape(pin)}\n(.*?)^  END {re.escape(pin)}\n", macro, re.M | re.S)
    if not block:
        raise Unreadable(f"no pin {pin} in its macro")
    rects, layer = [], None
    for line in block[1].split("\n"):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M1":
            rects.append([round(float(value) * 1000) for value in words[1:5]])
    return rects


def size(macro):
    match = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro, re.M)
    return round(float(match[1]) * 1000), round(float(match[2]) * 1000)


def placed(rect, x, y, orient, width, height):
    """A rect of the master's frame in the die's frame, and back with the same call on the offsets."""
    x1, y1, x2, y2 = rect
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return [x1 + x, y1 + y, x2 + x, y2 + y]


def master_frame(rect, x, y, orient, width, height):
    return placed([rect[0] - x, rect[1] - y, rect[2] - x, rect[3] - y], 0, 0, orient, width, height)


def inside(point, rects):
    return any(x1 <= point[0] <= x2 and y1 <= point[1] <= y2 for x1, y1, x2, y2 in rects)


def covered(box, rects):
    return all(inside((x + 0.5, y + 0.5), rects) for x in range(box[0], box[2]) for y in range(box[1], box[3]))


def main(argv):
    if len(argv) < 7 or argv[0] in ("-h", "--help"):
        print(USAGE)
        return 0 if argv[:1] in (["-h"], ["--help"]) else 2
    edited_path, access_path, nets_path, def_out, lef_out, tech_path, *cell_paths = argv
    try:
        edited = read(edited_path)
        points = [(int(x), int(y), net) for x, y, net in (line.split() for line in read(access_path).split("\n") if line.strip())]
        changed = set(read(nets_path).split())
        enclosure = via_enclosure(read(tech_path))
        library = macros(read(path) for path in cell_paths)
    except (Unreadable, ValueError) as error:
        print(f"revb_access: cannot read the inputs: {error}")
        return 2

    components = {}
    for match in re.finditer(r"^    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+) ;", edited, re.M):
        components[match[1]] = (match[2], int(match[3]), int(match[4]), match[5])
    pins, nets = {}, {}
    for match in re.finditer(r"^    - (\S+) (.*?);", re.search(r"^NETS \d+ ;\n(.*?)^END NETS", edited, re.M | re.S)[1],
                             re.M | re.S):
        if match[1] in changed:
            head = match[2].split("+ ROUTED")[0]
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                if inst != "PIN":
                    pins.setdefault(inst, []).append(pin)
                    nets[inst, pin] = match[1]

    lef, renamed, pinned, kept = ["VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n"], {}, 0, 0
    for index, (inst, names) in enumerate(sorted(pins.items())):
        if inst not in components:
            print(f"revb_access: cannot read the inputs: no component {inst}")
            return 2
        master, x, y, orient = components[inst]
        if master not in library or orient not in ORIENTS:
            print(f"revb_access: cannot read the inputs: no macro {master} or orientation {orient} for {inst}")
            return 2
        macro = library[master]
        width, height = size(macro)
        for pin in names:
            rects = [placed(rect, x, y, orient, width, height) for rect in pin_rects(macro, pin)]
            found = [(px, py, net) for px, py, net in points if inside((px, py), rects)]
            landings = [[px + enclosure[0], py + enclosure[1], px + enclosure[2], py + enclosure[3]] for px, py, _ in found]
            # tied inputs of a spare cell that now go to several nets cannot all keep their
            # landings, which often share one M2 track, so they move within the pin where they can
            free = (inst.startswith("spare_") and any(net != nets[inst, pin] for _, _, net in found)
                    and all(covered(box, rects) for box in landings))
            if landings and not free:
                shapes = landings
                pinned += 1
            else:
                shapes = [rect for rect in rects if rect[2] - rect[0] >= enclosure[2] - enclosure[0]
                          and rect[3] - rect[1] >= enclosure[3] - enclosure[1]]
                kept += 1
            if not shapes:
                print(f"revb_access: {inst}/{pin} has no shape that holds a VIA12")
                return 2
            body = "".join(f"        RECT {' '.join(f'{value / 1000:.3f}' for value in master_frame(shape, x, y, orient, width, height))} ;\n"
                           for shape in shapes)
            macro = re.sub(rf"(^  PIN {re.escape(pin)}\n.*?LAYER M1 ;\n)(?:\s*RECT [^\n]*\n)+",
                           lambda found: found[1] + body, macro, count=1, flags=re.M | re.S)
        name = f"{master}_revb_{index}"
        lef.append(re.sub(rf"^MACRO {master}\n|^END {master}\n",
                          lambda found: found[0].replace(master, name), macro, flags=re.M))
        renamed[inst] = name
    lef.append("END LIBRARY\n")

    def rename(match):
        return match[0].replace(f" {match[2]} ", f" {renamed[match[1]]} ", 1) if match[1] in renamed else match[0]

    scratch = re.sub(r"^    - (\S+) (\S+) ", rename, edited, flags=re.M)
    with open(def_out, "w") as out:
        out.write(scratch)
    with open(lef_out, "w") as out:
        out.write("".join(lef))
    print(f"revb_access: {pinned} pins held to revision A's VIA12 landings and {kept} reduced to shapes that hold"
          f" a VIA12, on {len(renamed)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
