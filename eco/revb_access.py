#!/usr/bin/env python3
import math
import re
import sys

USAGE = """usage: eco/revb_access.py FOLDER SOURCE TECH_LEF CELL_LEF...
Prepares the scratch route from revision B's edits in FOLDER (revb_edit.def, revb_nets.txt,
revb_access.txt, revb_kept.txt and revb_landings.txt) and revision A's DEF, SOURCE.
revb_base.def is the edited DEF in which each net of revb_kept.txt (a new net and a net of A a
line) takes A's VIA12 on its pin with the M2 patches at the same point, and as much of A's M2
wire there as the layer's minimum area needs.
revb_routed.txt lists the nets that the scratch route wires: those of revb_nets.txt, and the nets
of A whose M2 leaves two neighbouring pins of a spare cell on different new nets one free landing
row, which lose their wires in the scratch route. Clock and tie nets are never among them.
revb_patches.txt lists the patches of every net that the route holds, which the scratch session
cannot read from the wires.
revb_scratch.lef and revb_scratch.def pin the scratch route's M1 vias. Every cell pin on a net of
revb_routed.txt gets a master of its own whose pin is reduced to the VIA12 landings that A had on
it (revb_access.txt, a point and its net a line, and the routed nets of A), or to the points of
the M2 track grid at which a VIA12's M1 lies wholly on the pin, where A had no landing or where a
spare cell's pin holds A's landings wholly. A spare output keeps the landing that A made for it,
whose net the edits removed (revb_landings.txt). Both are for the scratch route alone.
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


def via_enclosure(tech, layer="M1"):
    match = re.search(rf"^VIA VIA12 .*?LAYER {layer} ;\s*RECT (\S+) (\S+) (\S+) (\S+) ;", tech, re.M | re.S)
    if not match:
        raise Unreadable(f"no {layer} shape of VIA12 in the technology LEF")
    return [round(float(value) * 1000) for value in match.groups()]


def minimum_length(tech, layer):
    """The shortest wire of the layer's width that meets its minimum area, and the width, in nm."""
    body = re.search(rf"^LAYER {layer}\n(.*?)^END {layer}\n", tech, re.M | re.S)
    width = body and re.search(r"^\s*WIDTH (\S+) ;", body[1], re.M)
    area = body and re.search(r"^\s*AREA (\S+) ;", body[1], re.M)
    if not (width and area):
        raise Unreadable(f"no width or area of {layer} in the technology LEF")
    return math.ceil(float(area[1]) / float(width[1]) * 1000 - 1e-6), round(float(width[1]) * 1000)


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


def statements(text):
    """{net: its statement} of the NETS section."""
    body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)[1]
    return {match[1]: match[0] for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.M | re.S)}


PATCH = re.compile(r"(?:ROUTED|NEW) (\S+) \( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
VIA12 = re.compile(r"(?:ROUTED|NEW) M1 \( (\d+) (\d+) \) VIA12\b")
END_TO_END = 31
M2_WIRE = re.compile(r"(?:ROUTED|NEW) M2 \( (\d+) (\d+)(?: \d+)? \) \( (\d+|\*) (\d+|\*)(?: \d+)? \)")


def inside(point, rects):
    return any(x1 <= point[0] <= x2 and y1 <= point[1] <= y2 for x1, y1, x2, y2 in rects)


def covered(box, rects):
    return all(inside((x + 0.5, y + 0.5), rects) for x in range(box[0], box[2]) for y in range(box[1], box[3]))


def m2_tracks(text):
    """Track coordinates of M2 along x and along y, as the DEF's TRACKS give them."""
    tracks = {"X": set(), "Y": set()}
    for axis, start, count, step in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER M2 ;", text, re.M):
        tracks[axis].update(int(start) + index * int(step) for index in range(int(count)))
    if not tracks["X"] or not tracks["Y"]:
        raise Unreadable("no M2 tracks in the edited DEF")
    return sorted(tracks["X"]), sorted(tracks["Y"])


def grid_points(tracks, rects, axis):
    low = min(rect[axis] for rect in rects)
    high = max(rect[axis + 2] for rect in rects)
    return [track for track in tracks if low <= track <= high]


def main(argv):
    if len(argv) < 4 or argv[0] in ("-h", "--help"):
        print(USAGE)
        return 0 if argv[:1] in (["-h"], ["--help"]) else 2
    folder, source_path, tech_path, *cell_paths = argv
    try:
        edited = read(f"{folder}/revb_edit.def")
        points = [(int(x), int(y), net) for x, y, net in
                  (line.split() for line in read(f"{folder}/revb_access.txt").split("\n") if line.strip())]
        changed = set(read(f"{folder}/revb_nets.txt").split())
        kept = [line.split() for line in read(f"{folder}/revb_kept.txt").split("\n") if line.strip()]
        taken = set(read(f"{folder}/revb_landings.txt").split())
        source = statements(read(source_path))
        tech = read(tech_path)
        enclosure = via_enclosure(tech)
        m2_enclosure = via_enclosure(tech, "M2")
        m2_length, m2_width = minimum_length(tech, "M2")
        library = macros(read(path) for path in cell_paths)
        x_tracks, y_tracks = m2_tracks(edited)
    except (Unreadable, ValueError, TypeError) as error:
        print(f"revb_access: cannot read the inputs: {error}")
        return 2

    components = {}
    for match in re.finditer(r"^    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+) ;", edited, re.M):
        components[match[1]] = (match[2], int(match[3]), int(match[4]), match[5])
    nets_now = statements(edited)
    terminals = {net: [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+ ")[0])
                       if inst != "PIN"] for net, statement in nets_now.items()}

    def pin_shapes(inst, pin):
        master, x, y, orient = components[inst]
        width, height = size(library[master])
        return [placed(rect, x, y, orient, width, height) for rect in pin_rects(library[master], pin)]

    # A net of A moves where its M2 leaves two neighbouring pins of a spare cell, on different
    # new nets, one free landing row between them: their VIA12s on one M2 track would stand
    # closer than the end-to-end spacing. The spare AO22 spare_27_ao22 on backend-12's lane had
    # three new nets on four inputs 54 nm apart, and its B2 shorted to a wire of A.
    tie = {net for net, cells in terminals.items() if any(components[inst][0].startswith("TIE") for inst, _ in cells)}
    reach = m2_enclosure[2]
    rows = {}
    # the landings of spare outputs that B leaves unused stay where A made them
    for net, statement in nets_now.items():
        if net in changed or net in tie or re.search(r"\+ USE (CLOCK|POWER|GROUND)", statement) \
                or len(terminals.get(net, [])) < 2:
            continue
        for x1, y1, x2, y2 in M2_WIRE.findall(statement):
            x2, y2 = int(x1 if x2 == "*" else x2), int(y1 if y2 == "*" else y2)
            if int(y1) == y2:
                rows.setdefault(y2, []).append((min(int(x1), x2) - m2_width // 2, max(int(x1), x2) + m2_width // 2, net))
    landings_of = {}
    for net in changed - tie:
        for inst, pin in terminals.get(net, []):
            if not inst.startswith("spare_"):
                continue
            rects = pin_shapes(inst, pin)
            columns = grid_points(x_tracks, rects, 0) or [(rect[0] + rect[2]) // 2 for rect in rects[:1]]
            found = {}
            for px in columns:
                for py in grid_points(y_tracks, rects, 1):
                    found[py] = {other for left, right, other in rows.get(py, [])
                                 if left < px + reach + m2_width and right > px - reach - m2_width}
            landings_of[inst, pin] = (net, sum(columns) // len(columns), found)
    released = set()
    for (inst, pin), (net, px, found) in landings_of.items():
        for (other_inst, other_pin), (other_net, other_px, other_found) in landings_of.items():
            if other_inst != inst or other_net == net or abs(other_px - px) >= 2 * reach + END_TO_END:
                continue
            free = {py for py, blockers in list(found.items()) + list(other_found.items()) if not blockers}
            if len(free) < 2:
                released.update(*found.values(), *other_found.values())
    routed = changed | released
    pins = {}
    for net in changed:
        for inst, pin in terminals[net]:
            pins.setdefault(inst, []).append(pin)
    # A pin of a net of A that had no VIA12 on it, such as a flop's scan input taken on its M2
    # shape, keeps its master.
    for net in sorted(released):
        landings = [(int(x), int(y), net) for x, y in VIA12.findall(source[net])]
        points += landings
        for inst, pin in terminals[net]:
            if any(inside((x, y), pin_shapes(inst, pin)) for x, y, _ in landings):
                pins.setdefault(inst, []).append(pin)

    # The kept nets take revision A's landing on their pin, and A's M2 wire from it as far as
    # the minimum area needs, since a VIA12 alone is short of it.
    for new_net, old_net in kept:
        if new_net not in nets_now or old_net not in source:
            print(f"revb_access: cannot read the inputs: no net {new_net} in the edits or {old_net} in {source_path}")
            return 2
        rects = [rect for inst, pin in terminals[new_net] for rect in pin_shapes(inst, pin)]
        landings = [(int(x), int(y)) for x, y in VIA12.findall(source[old_net]) if inside((int(x), int(y)), rects)]
        if len(landings) != 1:
            print(f"revb_access: {len(landings)} VIA12 of {old_net} land on the pin of {new_net}, one expected")
            return 2
        x, y = landings[0]
        wiring = [f"ROUTED M1 ( {x} {y} ) VIA12"]
        wiring += [f"NEW {layer} ( {px} {py} ) RECT ( {a} {b} {c} {d} )" for layer, px, py, a, b, c, d in PATCH.findall(source[old_net])
                   if (int(px), int(py)) == (x, y) and layer == "M2"]
        stub = 0
        for x1, y1, x2, y2 in M2_WIRE.findall(source[old_net]):
            x2, y2 = int(x1 if x2 == "*" else x2), int(y1 if y2 == "*" else y2)
            x1, y1 = int(x1), int(y1)
            if y1 != y2 or y1 != y or x not in (x1, x2):
                continue
            far = x2 if x1 == x else x1
            stub = min(abs(far - x), max(0, m2_length - reach - m2_width // 2))
            end = x - stub if far < x else x + stub
            wiring.append(f"NEW M2 ( {min(x, end)} {y} ) ( {max(x, end)} * )")
            break
        statement = nets_now[new_net].rstrip()[:-1].rstrip() + "\n      + " + "\n      ".join(wiring) + " ;\n"
        edited = edited.replace(nets_now[new_net], statement, 1)
        nets_now[new_net] = statement
        print(f"revb_access: {new_net} keeps the VIA12 of {old_net} at {x} {y} with"
              f" {len(wiring) - 1 - bool(stub)} M2 patches and {stub} nm of its M2 wire")
    with open(f"{folder}/revb_base.def", "w") as out:
        out.write(edited)
    with open(f"{folder}/revb_routed.txt", "w") as out:
        out.writelines(f"{net}\n" for net in sorted(routed))

    # patches of the held nets
    patches = []
    for net, statement in nets_now.items():
        if net not in routed:
            patches += [f"{net} {layer} {int(px) + int(a)} {int(py) + int(b)} {int(px) + int(c)} {int(py) + int(d)}\n"
                        for layer, px, py, a, b, c, d in PATCH.findall(statement)]
    with open(f"{folder}/revb_patches.txt", "w") as out:
        out.writelines(patches)

    lef, renamed, pinned, kept_pins = ["VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n"], {}, 0, 0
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
            # A spare cell's tied inputs may keep no landing of their own. Where one of them now
            # goes to another net, the landings often share one M2 track, and where all stay on
            # the tie net that another spare left, the router's pin access rejects their VIA12s
            # side by side (DRT-0085 on an AO22's four inputs 54 nm apart), so they move within
            # the pin where they can.
            free = inst.startswith("spare_") and all(covered(box, rects) for box in landings) \
                and not any(net in taken for _, _, net in found)
            if landings and not free:
                shapes = landings
                pinned += 1
            else:
                # The router takes a landing on the M2 track grid and lets its M1 hang over a
                # narrow pin (a new VIA12 on an OR2's output on backend-10's lane), so the pin
                # offers only the grid points at which a VIA12's M1 lies wholly on it.
                shapes = [[px + enclosure[0], py + enclosure[1], px + enclosure[2], py + enclosure[3]]
                          for px in grid_points(x_tracks, rects, 0) for py in grid_points(y_tracks, rects, 1)]
                shapes = [box for box in shapes if covered(box, rects)]
                if not shapes and not inst.startswith("spare_"):
                    # A bar just as wide as the VIA12's M1 between two grid tracks (an AO21's output
                    # on backend-12's lane) holds it only at its centre line, and the router, offered
                    # the whole bar, landed with the M1 7 nm over its edge. The pin then offers the
                    # VIA12's M1 on that line at each M2 row, and nothing else. A spare cell's input
                    # found no access point on such shapes (DRT-0073 on an AO22's B2), so spare
                    # cells keep the whole bar.
                    for rect in rects:
                        centre = (rect[0] + rect[2]) // 2
                        for py in grid_points(y_tracks, [rect], 1):
                            box = [centre + enclosure[0], py + enclosure[1], centre + enclosure[2], py + enclosure[3]]
                            if covered(box, rects):
                                shapes.append(box)
                if not shapes:
                    shapes = [rect for rect in rects if rect[2] - rect[0] >= enclosure[2] - enclosure[0]
                              and rect[3] - rect[1] >= enclosure[3] - enclosure[1]]
                kept_pins += 1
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

    def unwire(match):
        return re.split(r"\s*\+ ROUTED ", match[0])[0] + " ;\n" if match[1] in released else match[0]

    scratch = re.sub(r"^    - (\S+) (\S+) ", rename, edited, flags=re.M)
    head, body, tail = re.match(r"(.*?^NETS \d+ ;\n)(.*?)(^END NETS.*)", scratch, re.M | re.S).groups()
    scratch = head + re.sub(r"^    - (\S+) .*?;\n", unwire, body, flags=re.M | re.S) + tail
    with open(f"{folder}/revb_scratch.def", "w") as out:
        out.write(scratch)
    with open(f"{folder}/revb_scratch.lef", "w") as out:
        out.write("".join(lef))
    print(f"revb_access: {len(patches)} patches of held nets listed")
    print(f"revb_access: {len(released)} nets of A routed again for the spare pins ({', '.join(sorted(released)) or 'none'})")
    print(f"revb_access: {pinned} pins held to revision A's VIA12 landings and {kept_pins} reduced to shapes that hold"
          f" a VIA12, on {len(renamed)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
