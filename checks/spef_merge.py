# ==============================================================================
# spef_merge.py
# One flat SPEF from the top and its partition copies
# ==============================================================================

# The timer keeps one parasitic network for each flat net, so a net that
# crosses a partition pin would lose the partition's side of its wire if the
# files were read one after the other. Here the two sides are joined at the
# pin. Couplings become capacitance to ground at their own node, which is how
# the timer takes them anyway, and the pins of cells that the netlists leave
# out (antenna diodes) become plain nodes that keep their pin capacitance.

import argparse
import re
import sys

# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        self.read()

    def fail(self, number, message):
        sys.exit(f"spef_merge: {self.path}:{number}: {message}")

    def read(self):
        section = "header"
        net = None
        with open(self.path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line:
                    continue
                words = line.split()
                head = words[0]
                if head == "*NAME_MAP":
                    section = "names"
                elif head == "*PORTS":
                    section = "ports"
                elif head == "*D_NET":
                    if len(words) != 3:
                        self.fail(number, "unread net header")
                    net = {"name": words[1], "conn": [], "cap": [], "res": []}
                    section = "conn"
                elif head == "*CONN":
                    section = "conn"
                elif head == "*CAP":
                    section = "cap"
                elif head == "*RES":
                    section = "res"
                elif head == "*END":
                    self.nets.append(net)
                    net = None
                    section = "between"
                elif section == "header":
                    self.header.append(line)
                elif section == "names":
                    if len(words) != 2 or not head.startswith("*"):
                        self.fail(number, "unread name map line")
                    self.names[head] = words[1]
                elif section == "ports":
                    self.ports.append(line)
                elif section == "conn" and net is not None:
                    if head not in ("*I", "*P"):
                        self.fail(number, "unread connection")
                    net["conn"].append(words)
                elif section == "cap" and net is not None:
                    if len(words) == 3:
                        net["cap"].append((words[1], None, float(words[2])))
                    elif len(words) == 4:
                        net["cap"].append((words[1], words[2], float(words[3])))
                    else:
                        self.fail(number, "unread capacitance")
                elif section == "res" and net is not None:
                    if len(words) != 4:
                        self.fail(number, "unread resistance")
                    net["res"].append((words[1], words[2], float(words[3])))
                else:
                    self.fail(number, f"unexpected line in section {section}")
        if net is not None:
            self.fail("end", "last net has no *END")

    def units(self):
        return [line for line in self.header if line.split()[0].endswith("_UNIT")]


# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------


def node_instance(node):
    if node.startswith("*") and ":" in node:
        return node.split(":", 1)[0]
    return None


class Net:
    """A merged net: nodes renamed into one name space"""

    def __init__(self, name):
        self.name = name
        self.conn = []
        self.ground = {}
        self.res = []
        self.next_node = 100000

    def new_node(self):
        self.next_node += 1
        return f"{self.name}:{self.next_node}"

    def add_cap(self, node, value):
        self.ground[node] = self.ground.get(node, 0.0) + value


def add_side(merged, net, rename, own_node, physical, pin_caps, keep_ports):
    """Adds one file's net to a merged net; rename maps a node or returns None"""
    mapping = {}

    def mapped(node):
        if node not in mapping:
            mapping[node] = rename(node)
        return mapping[node]

    for words in net["conn"]:
        if words[0] == "*P":
            if keep_ports:
                merged.conn.append(" ".join(words))
            continue
        pin = words[1]
        cell = words[words.index("*D") + 1] if "*D" in words else None
        if cell in physical:
            node = merged.new_node()
            mapping[pin] = node
            merged.add_cap(node, pin_caps[cell])
            continue
        target = mapped(pin)
        if target is None:
            continue
        merged.conn.append(" ".join([words[0], target] + words[2:]))

    for first, second, value in net["cap"]:
        if second is None:
            merged.add_cap(mapped(first), value)
        elif own_node(first):
            merged.add_cap(mapped(first), value)
        elif own_node(second):
            merged.add_cap(mapped(second), value)
        else:
            raise ValueError(f"coupling {first} {second} touches neither side of {net['name']}")

    for first, second, value in net["res"]:
        merged.res.append((mapped(first), mapped(second), value))


def owner(net):
    """A test of whether a node belongs to the net"""
    pins = {words[1] for words in net["conn"]}
    prefix = net["name"] + ":"
    return lambda node: node.startswith(prefix) or node in pins


# ------------------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--instances", required=True, nargs="+")
    parser.add_argument("--physical", nargs="*", default=[], help="CELL=PIN_CAP_PF")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    top = Spef(options.top)
    block = Spef(options.block)
    if top.units() != block.units():
        sys.exit("spef_merge: the files have different units")

    # Pin capacitances are in pF, the file's values in its own unit
    unit = [line.split() for line in top.units() if line.startswith("*C_UNIT")]
    if len(unit) != 1 or unit[0][2] != "PF":
        sys.exit("spef_merge: no capacitance unit in pF")
    scale = float(unit[0][1])
    pin_caps = {}
    for item in options.physical:
        cell, value = item.split("=")
        pin_caps[cell] = float(value) / scale
    physical = set(pin_caps)

    # Name spaces
    top_ids = {name: key for key, name in top.names.items()}
    highest = max(int(key[1:]) for key in top.names)
    block_highest = max(int(key[1:]) for key in block.names)
    copies = {}
    for index, instance in enumerate(options.instances):
        if instance not in top_ids:
            sys.exit(f"spef_merge: no instance {instance} in {options.top}")
        copies[instance] = {"id": top_ids[instance], "offset": highest + 1 + index * (block_highest + 1)}

    names = dict(top.names)
    for instance, copy in copies.items():
        for key, name in block.names.items():
            names[f"*{int(key[1:]) + copy['offset']}"] = f"{instance}/{name}"

    # Block nets by their port
    block_port_net = {}
    for net in block.nets:
        ports = [words[1] for words in net["conn"] if words[0] == "*P"]
        if len(ports) > 1:
            sys.exit(f"spef_merge: net {net['name']} of {options.block} reaches {len(ports)} ports")
        for port in ports:
            block_port_net[port] = net

    copy_of_id = {copy["id"]: instance for instance, copy in copies.items()}
    joined = set()
    merged_nets = []

    def block_rename(instance, net, merged, join_node):
        offset = copies[instance]["offset"]
        ports = {words[1] for words in net["conn"] if words[0] == "*P"}

        def rename(node):
            if node in ports:
                return join_node
            if node.startswith(net["name"] + ":") and merged.name != f"*{int(net['name'][1:]) + offset}":
                return merged.new_node()
            if node.startswith("*"):
                key, _, rest = node.partition(":")
                return f"*{int(key[1:]) + offset}" + (":" + rest if rest else "")
            raise ValueError(f"unexpected node {node} in {net['name']}")

        return rename

    # Top nets, joined with the block side of every partition pin on them
    for net in top.nets:
        merged = Net(net["name"])
        joins = {}
        for words in net["conn"]:
            if words[0] == "*I" and node_instance(words[1]) in copy_of_id:
                joins[words[1]] = merged.new_node()

        def top_rename(node, joins=joins):
            if node in joins:
                return joins[node]
            return node

        add_side(merged, net, top_rename, owner(net), physical, pin_caps, True)
        merged.conn = [line for line in merged.conn if line.split()[1] not in joins.values()]
        for pin, join_node in joins.items():
            instance = copy_of_id[node_instance(pin)]
            port = pin.split(":", 1)[1]
            if port not in block_port_net:
                sys.exit(f"spef_merge: {pin} has no net in {options.block}")
            side = block_port_net[port]
            add_side(merged, side, block_rename(instance, side, merged, join_node),
                     owner(side), physical, pin_caps, False)
            joined.add((instance, side["name"]))
        merged_nets.append(merged)

    # Nets inside the partitions
    for instance, copy in copies.items():
        for net in block.nets:
            if (instance, net["name"]) in joined:
                continue
            merged = Net(f"*{int(net['name'][1:]) + copy['offset']}")
            port_node = merged.new_node()
            add_side(merged, net, block_rename(instance, net, merged, port_node),
                     owner(net), physical, pin_caps, False)
            merged_nets.append(merged)

    # Writing
    with open(options.output, "w") as handle:
        for line in top.header:
            handle.write(line + "\n")
        handle.write("\n*NAME_MAP\n")
        for key in sorted(names, key=lambda item: int(item[1:])):
            handle.write(f"{key} {names[key]}\n")
        handle.write("\n*PORTS\n")
        for line in top.ports:
            handle.write(line + "\n")
        for merged in merged_nets:
            total = sum(merged.ground.values())
            handle.write(f"\n*D_NET {merged.name} {total:.6g}\n*CONN\n")
            for line in merged.conn:
                handle.write(line + "\n")
            handle.write("*CAP\n")
            for index, (node, value) in enumerate(merged.ground.items(), 1):
                handle.write(f"{index} {node} {value:.6g}\n")
            handle.write("*RES\n")
            for index, (first, second, value) in enumerate(merged.res, 1):
                handle.write(f"{index} {first} {second} {value:.6g}\n")
            handle.write("*END\n")

    print(f"spef_merge: {len(merged_nets)} nets, {len(joined)} joined at partition pins")


if __name__ == "__main__":
    main()
