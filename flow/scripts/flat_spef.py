#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_spef.py: one SPEF for flat timing, partitions stitched into the top
# ----------------------------------------------------------------------------
"""Write one SPEF of the whole design from the top's SPEF and a partition's.

A net that crosses a partition pin is split between the two extractions: the
top's ends at the partition pin, the partition's at its port. OpenSTA keeps
one parasitic network for each flat net, so a partition's SPEF read under
its instance path and the top's SPEF leave each such driver with half of
its wire. This script joins the two halves of every crossing net into one
D_NET at the partition pin, copies every other partition net under its
instance path, and writes the result with full names and no name map.

Coupling capacitance is written as capacitance to ground on the net's own
node, which is what OpenSTA does by default when it reads coupling.

Usage: flat_spef.py TOP.spef PARTITION.spef PARTITION_MODULE OUT.spef INSTANCE...
"""

import re
import sys

# ============================================================================
# Reading
# ============================================================================


class Spef:
    """Header, name map, ports and D_NETs of one SPEF file."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        self.read()

    def read(self):
        section = "header"
        net = None
        part = None
        with open(self.path) as handle:
            for raw in handle:
                line = raw.strip()
                if not line:
                    continue
                if line.startswith("*D_NET"):
                    fields = line.split()
                    if len(fields) != 3:
                        raise ValueError(f"{self.path}: bad D_NET line: {line}")
                    net = {"name": fields[1], "cap": float(fields[2]),
                           "conn": [], "cap_lines": [], "res": []}
                    section = "net"
                    part = None
                    continue
                if section == "net":
                    if line == "*CONN":
                        part = "conn"
                    elif line == "*CAP":
                        part = "cap"
                    elif line == "*RES":
                        part = "res"
                    elif line == "*END":
                        self.nets.append(net)
                        net = None
                        section = "nets"
                    elif part == "conn":
                        if line.startswith("*N "):
                            continue
                        net["conn"].append(line.split())
                    elif part == "cap":
                        net["cap_lines"].append(line.split())
                    elif part == "res":
                        net["res"].append(line.split())
                    else:
                        raise ValueError(f"{self.path}: line outside a section: {line}")
                    continue
                if line == "*NAME_MAP":
                    section = "map"
                    continue
                if line == "*PORTS":
                    section = "ports"
                    continue
                if section == "header":
                    self.header.append(line)
                elif section == "map":
                    index, name = line.split(None, 1)
                    self.names[index] = name
                elif section == "ports":
                    self.ports.append(line.split())
                elif section == "nets":
                    raise ValueError(f"{self.path}: line between nets: {line}")
        if net is not None:
            raise ValueError(f"{self.path}: D_NET {net['name']} has no *END")
        if not self.nets:
            raise ValueError(f"{self.path}: no D_NET")

    def unit(self, key):
        for line in self.header:
            if line.startswith(key):
                return line
        raise ValueError(f"{self.path}: no {key} line")


# ============================================================================
# Names
# ============================================================================


def resolve(token, names):
    """Full name of a mapped token: *12 or *12:Y."""
    if not token.startswith("*"):
        return token
    index, sep, rest = token.partition(":")
    if index not in names:
        raise ValueError(f"name map has no {index}")
    return names[index] + sep + rest


def escape_divider(name):
    """A name whose dividers are escaped, so that it stays one name."""
    return re.sub(r"(?<!\\)/", r"\\/", name)


class Renamer:
    """Node names of one source net in the output."""

    def __init__(self, names, prefix, out_net, own_index, offset, ports, junctions):
        self.names = names          # the source file's name map
        self.prefix = prefix        # instance path for a partition, else ""
        self.out_net = out_net      # name of the output D_NET
        self.own_index = own_index  # the source net's token, as *12
        self.offset = offset        # added to the source net's node numbers
        self.ports = ports          # partition port names of this net
        self.junctions = junctions  # node name -> junction node

    def node(self, token):
        if token in self.junctions:
            return self.junctions[token]
        index, sep, rest = token.partition(":")
        if sep and index == self.own_index and rest.isdigit():
            return f"{self.out_net}:{int(rest) + self.offset}"
        if self.prefix and not sep and token in self.ports:
            raise ValueError(f"partition port {token} without a junction")
        name = resolve(token, self.names)
        if self.prefix:
            # The partition's instance names hold its own dividers, which
            # under the instance path must read as part of one name
            name = escape_divider(name)
        return self.prefix + name

    def owns(self, token, conn_nodes):
        index, sep, _ = token.partition(":")
        return token in conn_nodes or token in self.junctions or (sep and index == self.own_index)


# ============================================================================
# Stitching
# ============================================================================


def stitch(top, part, module, instances):
    instance_of = {}
    for index, name in top.names.items():
        if name in instances:
            instance_of[index] = name
    missing = set(instances) - set(instance_of.values())
    if missing:
        raise ValueError(f"top SPEF names no instance {sorted(missing)}")

    # Partition port -> partition net
    port_net = {}
    for number, net in enumerate(part.nets):
        for fields in net["conn"]:
            if fields[0] == "*P":
                port_net.setdefault(fields[1], []).append(number)

    # Top nets that reach a partition pin, and the partition nets behind it
    joins = {}
    for number, net in enumerate(top.nets):
        for fields in net["conn"]:
            if fields[0] != "*I":
                continue
            index, _, pin = fields[1].partition(":")
            if index in instance_of:
                # A port that nothing inside the partition reads has no
                # net there: the top's wire ends at the pin
                if pin not in port_net:
                    joins.setdefault(number, []).append((instance_of[index], pin, fields[1], None))
                    continue
                for part_number in port_net[pin]:
                    joins.setdefault(number, []).append((instance_of[index], pin, fields[1], part_number))

    # Groups of top nets joined through one partition net (a net on two
    # partition ports joins two top nets)
    owner = {}
    parent = list(range(len(top.nets)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for number, items in joins.items():
        for instance, _, _, part_number in items:
            if part_number is None:
                continue
            key = (instance, part_number)
            if key in owner:
                parent[find(number)] = find(owner[key])
            else:
                owner[key] = number
    return joins, owner, find


def write(top, part, module, instances, out_path):
    joins, owner, find = stitch(top, part, module, instances)
    for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
        if top.unit(key) != part.unit(key):
            raise ValueError(f"units differ: {top.unit(key)} / {part.unit(key)}")

    groups = {}
    for number in range(len(top.nets)):
        groups.setdefault(find(number), []).append(number)

    counts = {"top": 0, "stitched": 0, "partition": 0, "pieces": 0}
    with open(out_path, "w") as out:
        for line in top.header:
            if line.startswith("*PROGRAM"):
                line = "*PROGRAM \"flat_spef.py\""
            out.write(line + "\n")
        out.write("\n")
        out.write("*PORTS\n")
        for fields in top.ports:
            out.write(" ".join([resolve(fields[0], top.names)] + fields[1:]) + "\n")
        out.write("\n")

        # Top nets, each group written once under its first net's name
        for root, members in groups.items():
            pieces = []
            for number in members:
                net = top.nets[number]
                pieces.append((top, "", number, net, set()))
            joined = set()
            for number in members:
                for instance, pin, token, part_number in joins.get(number, []):
                    if part_number is None or (instance, part_number) in joined:
                        continue
                    joined.add((instance, part_number))
                    ports = {f[1] for f in part.nets[part_number]["conn"] if f[0] == "*P"}
                    pieces.append((part, instance + "/", part_number, part.nets[part_number], ports))
            write_group(out, top, pieces, joins, members)
            counts["top"] += 1
            if len(pieces) > len(members):
                counts["stitched"] += 1
                counts["pieces"] += len(pieces)

        # Partition nets that no top net reaches, under each instance path
        for instance in instances:
            for number, net in enumerate(part.nets):
                if (instance, number) in owner:
                    continue
                ports = {f[1] for f in net["conn"] if f[0] == "*P"}
                write_group(out, top, [(part, instance + "/", number, net, ports)], {}, [])
                counts["partition"] += 1
    return counts


def write_group(out, top, pieces, joins, members):
    first_source, first_prefix, _, first_net, _ = pieces[0]
    out_net = resolve(first_net["name"], first_source.names)
    if first_prefix:
        out_net = first_prefix + escape_divider(out_net)

    # Junction nodes: each partition pin on the top side and each port on
    # the partition side become one node of the output net
    junctions = [dict() for _ in pieces]
    serial = 0
    index_of = {(piece[1], piece[2]): position for position, piece in enumerate(pieces) if piece[1]}
    for position, (source, prefix, number, net, ports) in enumerate(pieces):
        if prefix:
            continue
        for instance, pin, token, part_number in joins.get(number, []):
            if token in junctions[position]:
                continue
            serial += 1
            node = f"{out_net}:{9000000 + serial}"
            junctions[position][token] = node
            if part_number is not None:
                junctions[index_of[(instance + "/", part_number)]].setdefault(pin, node)
    for position, (source, prefix, number, net, ports) in enumerate(pieces):
        if prefix:
            # A port with no top net on the other side is a node of its own
            for port in ports:
                if port not in junctions[position]:
                    serial += 1
                    junctions[position][port] = f"{out_net}:{9000000 + serial}"

    total = 0.0
    conn = []
    caps = []
    res = []
    for position, (source, prefix, number, net, ports) in enumerate(pieces):
        renamer = Renamer(source.names, prefix, out_net, net["name"], 1000000 * position,
                          ports, junctions[position])
        total += net["cap"]
        conn_nodes = set()
        for fields in net["conn"]:
            conn_nodes.add(fields[1])
            if fields[1] in junctions[position]:
                continue
            if fields[0] == "*P" and prefix:
                continue
            conn.append(" ".join([fields[0], renamer.node(fields[1])] + fields[2:]))
        for fields in net["cap_lines"]:
            if len(fields) == 3:
                caps.append((renamer.node(fields[1]), float(fields[2])))
            elif len(fields) == 4:
                own = fields[1] if renamer.owns(fields[1], conn_nodes) else fields[2]
                if not renamer.owns(own, conn_nodes):
                    raise ValueError(f"coupling without an own node in {out_net}: {' '.join(fields)}")
                caps.append((renamer.node(own), float(fields[3])))
            else:
                raise ValueError(f"bad CAP line in {out_net}: {' '.join(fields)}")
        for fields in net["res"]:
            if len(fields) != 4:
                raise ValueError(f"bad RES line in {out_net}: {' '.join(fields)}")
            res.append((renamer.node(fields[1]), renamer.node(fields[2]), fields[3]))

    out.write(f"*D_NET {out_net} {total:g}\n*CONN\n")
    for line in conn:
        out.write(line + "\n")
    out.write("*CAP\n")
    for number, (node, cap) in enumerate(caps, 1):
        out.write(f"{number} {node} {cap:g}\n")
    out.write("*RES\n")
    for number, (node1, node2, value) in enumerate(res, 1):
        out.write(f"{number} {node1} {node2} {value}\n")
    out.write("*END\n\n")


# ============================================================================
# Main
# ============================================================================


def main(argv):
    if len(argv) < 6:
        sys.stderr.write(__doc__)
        return 2
    top_path, part_path, module, out_path = argv[1:5]
    instances = argv[5:]
    top = Spef(top_path)
    part = Spef(part_path)
    counts = write(top, part, module, instances, out_path)
    print(f"flat_spef: {counts['top']} top nets, {counts['stitched']} stitched at partition pins "
          f"from {counts['pieces']} pieces, {counts['partition']} partition nets "
          f"in {len(instances)} copies of {module}")
    if counts["stitched"] == 0:
        print("flat_spef: FAIL: no net crosses a partition pin")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (OSError, ValueError) as error:
        print(f"flat_spef: FAIL: {error}")
        sys.exit(1)
