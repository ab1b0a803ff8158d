#!/usr/bin/env python3
"""Annotation check of a SPEF file against the design's signal nets.

Every net of two pins or more must have a network in the file, with each of its pins in the network's
connections and reached from the others through its resistors. The first net that fails is named, and
the check ends with exit 1. A file that can't be read also fails.
"""

import argparse
import sys


def fail(message):
    print(f"annotation: FAIL {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_pins(path):
    """Signal nets of the design as {net: [pin, ...]}, from the layout tool's list of DIRECTION:PIN entries."""
    nets = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0]:
                    nets[plain(fields[0])] = [plain(pin.partition(":")[2]) for pin in fields[1:]]
    except OSError as error:
        fail(f"can't read {path}: {error}")
    return nets


class Network:
    """One net's connections and the pieces that its resistors join."""

    def __init__(self):
        self.pins = set()
        self.parent = {}

    def find(self, node):
        root = node
        while self.parent.setdefault(root, root) != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def read_spef(path):
    """Networks of the file as {net: Network}, pins named as in the design."""
    names = {}
    networks = {}
    section = None
    network = None
    lines = 0
    try:
        handle = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error}")

    def node_name(token):
        if token.startswith("*"):
            key, _, pin = token.partition(":")
            if key not in names:
                fail(f"{path} line {lines}: {key} is not in the name map")
            return names[key] + ("/" + pin if pin else "")
        return plain(token)

    with handle:
        for line in handle:
            lines += 1
            if lines % 1000000 == 0:
                print(f"annotation: read {lines} lines, {len(networks)} networks", flush=True)
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*NAME_MAP":
                section = "map"
            elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = None
            elif head == "*D_NET":
                name = node_name(words[1])
                network = networks[name] = Network()
                section = "net"
            elif head in ("*CONN", "*CAP", "*RES") and network is not None:
                section = head
            elif head == "*END":
                network = None
                section = None
            elif section == "map" and head.startswith("*") and len(words) == 2:
                names[head] = plain(words[1])
            elif section == "*CONN" and head in ("*P", "*I"):
                pin = node_name(words[1])
                network.pins.add(pin)
                network.find(pin)
            elif section == "*RES" and len(words) >= 4:
                network.join(node_name(words[1]), node_name(words[2]))
    if not names or not networks:
        fail(f"{path} has no name map or no network")
    print(f"annotation: read {lines} lines, {len(networks)} networks", flush=True)
    return networks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--pins", required=True)
    args = parser.parse_args()

    # Read the design's nets and the file's networks
    design = read_pins(args.pins)
    print(f"annotation: {len(design)} signal nets in the design", flush=True)
    networks = read_spef(args.spef)

    # Hold each net of two pins or more to its network
    checked = 0
    faults = []
    for net, pins in sorted(design.items()):
        if len(pins) < 2:
            continue
        checked += 1
        network = networks.get(net)
        if network is None:
            faults.append(f"net {net} is unannotated: the file has no network for it")
            continue
        missing = [pin for pin in pins if pin not in network.pins]
        if missing:
            faults.append(f"net {net} is partly annotated: the network lacks the pin {missing[0]}"
                          + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
            continue
        pieces = {network.find(pin) for pin in pins}
        if len(pieces) > 1:
            faults.append(f"net {net} is partly annotated: its resistors join its {len(pins)} pins in {len(pieces)} pieces")

    for fault in faults[:20]:
        print(f"annotation: FAIL {fault}", flush=True)
    print(f"annotation: {checked} nets of two pins or more checked, {len(faults)} unannotated or partly annotated",
          flush=True)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
