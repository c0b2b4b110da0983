#!/usr/bin/env python3
import re
import sys

USAGE = """usage: eco/revb_splice.py EDITED ROUTED NETS SOURCE OUT [KEPT [TAKEN]]
Writes OUT, the DEF EDITED with the wiring of the nets listed in NETS taken from ROUTED, the
scratch route. OUT must equal SOURCE, the DEF of revision A, in every line outside those nets'
statements and those of the new nets listed in KEPT, which keep a piece of revision A's wiring,
and every net of SOURCE that is not listed must keep its statement exactly. The landing nets of
A listed in TAKEN must be gone from OUT. The M1 vias that OUT adds or drops against SOURCE go to
OUT with the suffix .m1, for the database stage to find inside the pins they land on, and so do
those that stay in place on another net; an M1 wire or patch fails.
Exit status 1 when it does not, 2 when the files cannot be read."""

STATEMENT = re.compile(r"^    - (\S+)", re.M)


class Unreadable(Exception):
    pass


def sections(text, name):
    """(head, {net or via: statement}, order, tail) of one section."""
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        raise Unreadable(f"no {name} section")
    body = match[1]
    starts = [found.start() for found in STATEMENT.finditer(body)]
    statements, order = {}, []
    for start, end in zip(starts, starts[1:] + [len(body)]):
        statement = body[start:end]
        key = STATEMENT.match(statement)[1]
        if key in statements:
            raise Unreadable(f"{name}: {key} appears twice")
        statements[key] = statement
        order.append(key)
    return text[:match.start()], statements, order, text[match.end():]


def joined(name, statements, order):
    return f"{name} {len(order)} ;\n" + "".join(statements[key] for key in order) + f"END {name}\n"


def pins(statement):
    head = statement.split("+ ROUTED")[0].split("+ USE")[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


def first_metal(statements):
    """{(x, y) of each VIA12: its net}, and the M1 shapes that are not such vias."""
    vias, other = {}, []
    for net, statement in statements.items():
        for start, rest in re.findall(r"(?:ROUTED|NEW) M1 \( (\d+ \d+) \)(.*)", statement):
            if rest.replace(";", " ").split() == ["VIA12"]:
                vias[tuple(map(int, start.split()))] = net
            else:
                other.append(f"{net}: M1 {start}{rest}")
    return vias, other


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise Unreadable(str(error)) from None


def splice(edited, routed, changed):
    head, nets, order, tail = sections(edited, "NETS")
    _, routed_nets, _, _ = sections(routed, "NETS")
    for net in changed:
        if net not in nets or net not in routed_nets:
            raise Unreadable(f"net {net} is missing from the edited or the routed DEF")
        if pins(routed_nets[net]) != pins(nets[net]):
            raise Unreadable(f"net {net} has other pins in the routed DEF")
        nets[net] = routed_nets[net]
    text = head + joined("NETS", nets, order) + tail

    # vias that the scratch route generated join the edited DEF's own
    via_head, vias, via_order, via_tail = sections(text, "VIAS")
    _, routed_vias, routed_order, _ = sections(routed, "VIAS")
    for via in routed_order:
        if via not in vias:
            vias[via] = routed_vias[via]
            via_order.append(via)
        elif vias[via] != routed_vias[via]:
            raise Unreadable(f"via {via} differs between the edited and the routed DEF")
    return via_head + joined("VIAS", vias, via_order) + via_tail


def compare(source, spliced, changed, kept, taken):
    """Differences between revision A's DEF and the spliced one outside the changed nets."""
    found = []
    head, nets, order, tail = sections(source, "NETS")
    new_head, new_nets, new_order, new_tail = sections(spliced, "NETS")
    _, vias, _, _ = sections(source, "VIAS")
    _, new_vias, _, _ = sections(spliced, "VIAS")
    for via, statement in vias.items():
        if new_vias.get(via) != statement:
            found.append(f"via {via} changed")
    strip = re.compile(r"^VIAS \d+ ;\n.*?^END VIAS\n", re.M | re.S)
    if strip.sub("", head) != strip.sub("", new_head) or tail != new_tail:
        found.append("a section other than VIAS and NETS changed")
    held = 0
    for net in order:
        if net in taken:
            if net in new_nets:
                found.append(f"landing net {net} is still there")
            continue
        if net in changed:
            continue
        held += 1
        if net not in new_nets:
            found.append(f"net {net} is gone")
        elif new_nets[net] != nets[net]:
            found.append(f"net {net} changed")
    added = [net for net in new_order if net not in nets and net not in changed and net not in kept]
    found += [f"net {net} is new and not listed" for net in added]
    was, _ = first_metal(nets)
    now, other = first_metal(new_nets)
    found += [f"{shape} is not a VIA12" for shape in other]
    moved = [("new", *point, now[point]) for point in sorted(now.keys() - was.keys())]
    moved += [("gone", *point, was[point]) for point in sorted(was.keys() - now.keys())]
    moved += [("renamed", *point, now[point], was[point]) for point in sorted(was.keys() & now.keys())
              if now[point] != was[point]]
    return found, held, moved


def main(argv):
    if len(argv) not in (5, 6, 7) or argv[0] in ("-h", "--help"):
        print(USAGE)
        return 0 if argv[:1] in (["-h"], ["--help"]) else 2
    edited_path, routed_path, nets_path, source_path, out_path = argv[:5]
    try:
        changed = set(read(nets_path).split())
        kept = set(read(argv[5]).split()) if len(argv) >= 6 else set()
        taken = set(read(argv[6]).split()) if len(argv) == 7 else set()
        if not changed:
            raise Unreadable(f"{nets_path} lists no net")
        spliced = splice(read(edited_path), read(routed_path), changed)
        found, held, moved = compare(read(source_path), spliced, changed, kept, taken)
    except Unreadable as error:
        print(f"revb_splice: cannot splice: {error}")
        return 2
    unrouted = [net for net in sorted(changed) if "+ ROUTED" not in sections(spliced, "NETS")[1][net]]
    with open(out_path, "w") as out:
        out.write(spliced)
    with open(out_path + ".m1", "w") as out:
        out.writelines(" ".join(map(str, move)) + "\n" for move in moved)
    print(f"revb_splice: {len(changed)} nets spliced from {routed_path}, {len(unrouted)} of them without wires"
          f" ({', '.join(unrouted) or 'none'})")
    if found:
        for line in found[:20]:
            print(f"revb_splice: FAIL {line}")
        print(f"revb_splice: {len(found)} differences from {source_path} outside the spliced nets")
        return 1
    print(f"revb_splice: {held} other nets and every other section equal to {source_path}")
    print(f"revb_splice: {sum(move[0] == 'new' for move in moved)} VIA12 new,"
          f" {sum(move[0] == 'gone' for move in moved)} gone and {sum(move[0] == 'renamed' for move in moved)}"
          f" in place on another net on M1, listed in {out_path}.m1; {len(taken)} landing nets of A taken over")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
