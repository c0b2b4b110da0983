#!/usr/bin/env python3
import re
import sys

USAGE = """usage: scripts/flat_sta_stitch.py TOP_SPEF INSTANCE=SPEF ... OUTPUT
Writes one SPEF of the whole design with hierarchical names. Each instance's nets take the
instance's path, and every net that crosses a partition pin becomes one net with the wire of
the top and of every partition on it. Exit status 2 on an input that cannot be read."""

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")


class Unreadable(Exception):
    pass


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.settings = {}
        self.ports = []
        self.names = {}
        self.nets = []
        self.read()

    def name(self, token):
        if token.startswith("*") and token[1:].isdigit():
            if token not in self.names:
                raise Unreadable(f"{self.path}: no name for {token}")
            return self.names[token]
        return token

    # a node is a port, a pin (instance:pin) or an inner node (net:index)
    def node(self, token):
        if token.startswith("*"):
            head, colon, tail = token.partition(":")
            return self.name(head) + colon + tail
        return token

    def read(self):
        try:
            source = open(self.path)
        except OSError as error:
            raise Unreadable(f"{self.path}: {error.strerror}")
        section = "header"
        net = None
        with source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                if key == "*NAME_MAP":
                    section = "names"
                elif key in ("*POWER_NETS", "*GROUND_NETS"):
                    continue
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    net = {"name": self.name(words[1]), "cap": float(words[2]), "conn": [], "cap_lines": [],
                           "res": [], "nodes": []}
                    section = "conn"
                elif key == "*CONN":
                    section = "conn"
                elif key == "*CAP":
                    section = "cap"
                elif key == "*RES":
                    section = "res"
                elif key == "*END":
                    if net is None:
                        raise Unreadable(f"{self.path}:{number}: *END outside a net")
                    self.nets.append(net)
                    net = None
                    section = "between"
                elif section == "header":
                    self.header.append(line.rstrip("\n"))
                    if key in HEADER_KEYS:
                        self.settings[key] = " ".join(words[1:])
                elif section == "names" and key.startswith("*") and len(words) == 2:
                    self.names[key] = words[1]
                elif section == "ports" and len(words) >= 2:
                    self.ports.append((self.name(key), words[1:]))
                elif section == "conn" and key in ("*P", "*I") and len(words) >= 3:
                    net["conn"].append((key, self.node(words[1]), words[2:]))
                elif section == "conn" and key == "*N" and len(words) >= 2:
                    net["nodes"].append((self.node(words[1]), words[2:]))
                elif section == "cap" and len(words) in (3, 4):
                    net["cap_lines"].append([self.node(word) for word in words[1:-1]] + [words[-1]])
                elif section == "res" and len(words) == 4:
                    net["res"].append((self.node(words[1]), self.node(words[2]), words[3]))
                else:
                    raise Unreadable(f"{self.path}:{number}: unparsed line: {line.strip()[:80]}")
        if net is not None:
            raise Unreadable(f"{self.path}: net {net['name']} has no *END")
        for key in HEADER_KEYS:
            if key not in self.settings:
                raise Unreadable(f"{self.path}: no {key}")


def plain(name):
    return name.replace("\\", "")


def inner_index(node, net_name):
    head, colon, tail = node.rpartition(":")
    if colon and head == net_name and tail.isdigit():
        return int(tail)
    return None


def stitch(top, partitions, output):
    for instance, spef in partitions.items():
        for key in HEADER_KEYS:
            if spef.settings[key] != top.settings[key]:
                raise Unreadable(f"{spef.path} has {key} {spef.settings[key]}, the top {top.settings[key]}")
    divider = top.settings["*DIVIDER"]

    # partition nets by the port on them
    port_nets = {}
    for instance, spef in partitions.items():
        port_nets[instance] = {}
        for net in spef.nets:
            ports = [node for kind, node, _ in net["conn"] if kind == "*P"]
            # a net on several ports (a tie cell on the unstitched scan outputs) stays
            # inside its partition, and the top's nets on those ports keep only their own wire
            if len(ports) == 1:
                port_nets[instance][plain(ports[0])] = net

    merged = set()
    with open(output, "w") as flat:
        for line in top.header:
            flat.write(line + "\n")
        flat.write("\n*PORTS\n")
        for name, rest in top.ports:
            flat.write(f"{name} {' '.join(rest)}\n")
        flat.write("\n")

        # top nets, each with the wire of the partition pins on it
        for net in top.nets:
            name = net["name"]
            indices = [inner_index(node, name) for line in net["cap_lines"] for node in line[:-1]]
            indices += [inner_index(node, name) for res in net["res"] for node in res[:2]]
            next_index = max([index for index in indices if index is not None], default=0) + 1
            renamed = {}
            conn = []
            caps = list(net["cap_lines"])
            res = list(net["res"])
            nodes = list(net["nodes"])
            total = net["cap"]
            for kind, node, rest in net["conn"]:
                instance, colon, pin = node.partition(":")
                if kind == "*I" and instance in partitions:
                    junction = f"{name}:{next_index}"
                    next_index += 1
                    renamed[node] = junction
                    inside = port_nets[instance].get(plain(pin))
                    if inside is None:
                        # a port without a net inside has no wire and no load there
                        continue
                    offset = next_index
                    inner = {}
                    for line in inside["cap_lines"]:
                        for item in line[:-1]:
                            index = inner_index(item, inside["name"])
                            if index is not None and item not in inner:
                                inner[item] = f"{name}:{offset + index}"
                                next_index = max(next_index, offset + index + 1)
                    for first, second, _ in inside["res"]:
                        for item in (first, second):
                            index = inner_index(item, inside["name"])
                            if index is not None and item not in inner:
                                inner[item] = f"{name}:{offset + index}"
                                next_index = max(next_index, offset + index + 1)

                    def place(item, instance=instance, inner=inner, junction=junction, pin=pin):
                        if plain(item) == plain(pin):
                            return junction
                        if item in inner:
                            return inner[item]
                        if ":" in item:
                            return f"{instance}{divider}{item}"
                        raise Unreadable(f"{partitions[instance].path}: node {item} of net {pin}")

                    for inner_kind, inner_node, inner_rest in inside["conn"]:
                        if inner_kind == "*I":
                            conn.append(("*I", place(inner_node), inner_rest))
                    for inner_node, inner_rest in inside["nodes"]:
                        nodes.append((place(inner_node), inner_rest))
                    # a coupling cap to another port's node is grounded, as the timer
                    # grounds every coupling cap, since that node lies on another top net
                    port_names = {plain(port) for port, _ in partitions[instance].ports}
                    for line in inside["cap_lines"]:
                        items = [item for item in line[:-1]
                                 if not (len(line) == 3 and ":" not in item and plain(item) != plain(pin)
                                         and plain(item) in port_names)]
                        caps.append([place(item) for item in items] + [line[-1]])
                    res += [(place(first), place(second), value) for first, second, value in inside["res"]]
                    total += inside["cap"]
                    merged.add((instance, plain(pin)))
                else:
                    conn.append((kind, node, rest))
            write_net(flat, name, total, conn, nodes, caps, res, renamed)

        # nets inside the partitions, under the instance's path
        for instance, spef in partitions.items():
            for net in spef.nets:
                ports = [node for kind, node, _ in net["conn"] if kind == "*P"]
                if len(ports) == 1 and (instance, plain(ports[0])) in merged:
                    continue
                name = f"{instance}{divider}{net['name']}"
                shared = {port: f"{name}:{index}" for index, port in enumerate(ports, start=1000000)}

                def place(item, instance=instance, shared=shared):
                    return shared.get(item, f"{instance}{divider}{item}")

                conn = [(kind, place(node), rest) for kind, node, rest in net["conn"] if kind == "*I"]
                nodes = [(place(node), rest) for node, rest in net["nodes"]]
                caps = [[place(item) for item in line[:-1]] + [line[-1]] for line in net["cap_lines"]]
                res = [(place(first), place(second), value) for first, second, value in net["res"]]
                write_net(flat, name, net["cap"], conn, nodes, caps, res, {})
    return len(merged)


def write_net(flat, name, total, conn, nodes, caps, res, renamed):
    def node(item):
        return renamed.get(item, item)

    flat.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    for kind, item, rest in conn:
        flat.write(f"{kind} {item} {' '.join(rest)}\n")
    for item, rest in nodes:
        flat.write(f"*N {node(item)} {' '.join(rest)}\n")
    flat.write("*CAP\n")
    for index, line in enumerate(caps, 1):
        flat.write(f"{index} {' '.join(node(item) for item in line[:-1])} {line[-1]}\n")
    flat.write("*RES\n")
    for index, (first, second, value) in enumerate(res, 1):
        flat.write(f"{index} {node(first)} {node(second)} {value}\n")
    flat.write("*END\n\n")


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 3 or arguments[0] in ("-h", "--help"):
        print(USAGE)
        sys.exit(0 if arguments[:1] in (["-h"], ["--help"]) else 2)
    try:
        top = Spef(arguments[0])
        partitions = {}
        cache = {}
        for word in arguments[1:-1]:
            instance, equals, path = word.partition("=")
            if not equals:
                raise Unreadable(f"expected INSTANCE=SPEF, not {word}")
            if path not in cache:
                cache[path] = Spef(path)
            partitions[instance] = cache[path]
        count = stitch(top, partitions, arguments[-1])
    except Unreadable as error:
        print(f"FAIL read                   {error}")
        sys.exit(2)
    print(f"stitched {len(partitions)} partitions into the top's SPEF at {count} pins: {arguments[-1]}")


if __name__ == "__main__":
    main()
