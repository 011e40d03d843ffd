#!/usr/bin/env python3
"""Expected wire capacitance of every net across a slice edge, from both levels' SPEF.

Usage: flat_edges.py TOP_SPEF SLICE_SPEF OUT INSTANCE...

A net across a slice edge is a top net joined at the slice pins to the nets of the slice's ports.
Each level's SPEF holds its own part. For each such joined net, OUT gets one line: a slice pin on
it (`net INSTANCE/PORT FF PINS COUPLING`: the sum of both levels' total capacitances in fF, the
number of slice pins joined, and the part of the sum that the slice's SPEF gives as coupling at its
port nodes, in fF), and each slice pin whose port has no net in the slice's SPEF gets `open
INSTANCE/PORT`. Flat timing compares the timer's wire
capacitance on each net with that sum, so that a net whose parts the timer did not join is seen, and
holds each open pin to have no cell pin inside the slice. Exits 1, with a message, on any line it cannot read and on a top net that reaches a slice
pin that is no port of the slice.
"""
import sys


def fail(message):
    print(f"FLAT EDGES FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    """Returns (ports, nets): ports in the *PORTS section; nets as {name: [total_fF, [conns],
    coupling_fF at the net's port nodes]}."""
    names = {}
    ports = set()
    nets = {}
    unit = None
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                scale = {"PF": 1e3, "FF": 1.0}.get(words[2].upper())
                if scale is None or len(words) != 3:
                    fail(f"{path}:{number}: unread unit line: {line.strip()}")
                unit = float(words[1]) * scale
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                if unit is None:
                    fail(f"{path}: no *C_UNIT before the first net")
                section = "net"
                name = unescape(names.get(words[1], words[1]))
                net = [float(words[2]) * unit, [], 0.0]
                nets[name] = net
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key in ("*RES", "*INDUC"):
                section = "values"
            elif section == "cap":
                # A coupling capacitance at one of the net's port nodes.
                if len(words) == 4:
                    ports_here = {pin for kind, pin in net[1] if kind == "*P"}
                    if {unescape(names.get(words[1], words[1])), unescape(names.get(words[2], words[2]))} & ports_here:
                        net[2] += float(words[3]) * unit
                elif len(words) != 3:
                    fail(f"{path}:{number}: unread capacitance: {line.strip()}")
            elif key == "*END":
                section = None
                net = None
            elif section == "map" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif section == "ports" and not key.startswith("*") and len(words) >= 2:
                ports.add(unescape(key))
            elif section == "conn" and key in ("*P", "*I"):
                pin = words[1]
                if key == "*I":
                    if ":" not in pin:
                        fail(f"{path}:{number}: unread connection: {line.strip()}")
                    instance, port = pin.rsplit(":", 1)
                    pin = unescape(names.get(instance, instance)) + ":" + unescape(port)
                else:
                    pin = unescape(names.get(pin, pin))
                net[1].append((key, pin))
            elif section == "values" or key.startswith("//"):
                continue
            elif section is None and key.startswith("*"):
                continue
            else:
                fail(f"{path}:{number}: unread line: {line.strip()}")
    if not nets:
        fail(f"{path}: no nets")
    return ports, nets


def main():
    if len(sys.argv) < 5:
        fail("usage: flat_edges.py TOP_SPEF SLICE_SPEF OUT INSTANCE...")
    top_spef, slice_spef, out = sys.argv[1:4]
    instances = sys.argv[4:]
    _, top_nets = read_spef(top_spef)
    slice_ports, slice_nets = read_spef(slice_spef)

    # The slice's nets on its ports, by port.
    port_net = {}
    for name, (total, conns, _) in slice_nets.items():
        for kind, pin in conns:
            if kind == "*P":
                if pin in port_net:
                    fail(f"{slice_spef}: port {pin} on two nets")
                port_net[pin] = name
    if not port_net:
        fail(f"{slice_spef}: no net on a port")

    # Join top nets and each instance's port nets at the slice pins (union-find).
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(a, b):
        parent[find(a)] = find(b)

    pins_of = {}
    unconnected = []
    for name, (total, conns, _) in top_nets.items():
        for kind, pin in conns:
            if kind != "*I":
                continue
            instance, port = pin.split(":", 1)
            if instance not in instances:
                continue
            if port not in slice_ports:
                fail(f"{top_spef}: net {name} reaches {instance}/{port}, which is no port of {slice_spef}")
            top_node = ("top", name)
            find(top_node)
            pins_of.setdefault(top_node, []).append(f"{instance}/{port}")
            if port in port_net:
                join(top_node, ("slice", instance, port_net[port]))
            else:
                unconnected.append(f"{instance}/{port}")
    if not pins_of:
        fail(f"{top_spef}: no net reaches a slice pin of {' '.join(instances)}")

    # Every port net of every instance that the top reaches must be reached at each of its ports.
    reached = {(instance, port) for pins in pins_of.values() for pin in pins
               for instance, port in [pin.split("/", 1)]}
    for instance in instances:
        for port, name in port_net.items():
            joined = [p for k, p in slice_nets[name][1] if k == "*P"]
            hits = [p for p in joined if (instance, p) in reached]
            if hits and len(hits) != len(joined):
                fail(f"{instance}: net {name} joins ports {' '.join(joined)}, the top reaches only {' '.join(hits)}")

    totals = {}
    coupling = {}
    pins = {}
    for node in list(parent):
        root = find(node)
        totals[root] = totals.get(root, 0.0) + (top_nets[node[1]][0] if node[0] == "top" else slice_nets[node[2]][0])
        if node[0] == "top":
            pins.setdefault(root, []).extend(pins_of.get(node, []))
        else:
            coupling[root] = coupling.get(root, 0.0) + slice_nets[node[2]][2]
    with open(out, "w") as edges:
        for root in sorted(pins, key=lambda r: sorted(pins[r])[0]):
            joined = sorted(pins[root])
            edges.write(f"net {joined[0]} {totals[root]:.6f} {len(joined)} {coupling.get(root, 0.0):.6f}\n")
        for pin in sorted(unconnected):
            edges.write(f"open {pin}\n")
    print(f"flat edges: {len(pins)} nets across the edges of {len(instances)} slices, "
          f"{sum(len(p) for p in pins.values())} slice pins, {len(unconnected)} of them without a net "
          f"in the slice's SPEF")


if __name__ == "__main__":
    main()
