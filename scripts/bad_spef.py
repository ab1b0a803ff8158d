#!/usr/bin/env python3
"""Good and bad SPEF files for the annotation check.

star:   every net of two pins or more in the design's list (--pins) as a star of its pins, a file that the
        check must pass.
net:    the first network of two pins or more is taken out whole.
branch: the first network of three pins or more loses its last instance pin, from its connections,
        capacitances and resistors, so that its driver no longer reaches that load.
"""

import argparse
import sys


def fail(message):
    print(f"bad_spef: ERROR {message}")
    sys.exit(1)


def escaped(name):
    """A name of the layout tool's list in the SPEF file's form."""
    plain = name.replace("\\", "")
    return "".join(char if char.isalnum() or char in "_/" else "\\" + char for char in plain)


def star(pins_file, out_file):
    """Write each net of two pins or more as one node joined to each pin by 1 ohm, with 0.1 fF a pin."""
    with open(pins_file) as handle:
        nets = [line.rstrip("\n").split("\t") for line in handle]
    nets = [fields for fields in nets if len(fields) >= 3]
    names = {}
    ports = set()
    for fields in nets:
        for entry in [fields[0]] + [pin.partition(":")[2] for pin in fields[1:]]:
            if "/" in entry:
                entry = entry.rpartition("/")[0]
            names.setdefault(entry, f"*{len(names) + 1}")
        ports.update(pin.partition(":")[2] for pin in fields[1:] if "/" not in pin)
    with open(out_file, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "azulite_hle"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n')
        out.write("*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*NAME_MAP\n")
        for name, key in names.items():
            if name not in ports:
                out.write(f"{key} {escaped(name)}\n")
        for fields in nets:
            net = fields[0] if fields[0] in ports else names[fields[0]]
            nodes = []
            for entry in fields[1:]:
                direction, _, pin = entry.partition(":")
                if "/" in pin:
                    inst, _, port = pin.rpartition("/")
                    nodes.append(("*I", f"{names[inst]}:{port}", direction))
                else:
                    nodes.append(("*P", pin, direction))
            centre = f"{names[fields[0]]}:0" if fields[0] not in ports else f"{fields[0]}:0"
            out.write(f"\n*D_NET {net} {0.0001 * len(nodes):.6f}\n*CONN\n")
            for kind, node, direction in nodes:
                out.write(f"{kind} {node} {direction}\n")
            out.write("*CAP\n")
            for number, (_, node, _) in enumerate(nodes, 1):
                out.write(f"{number} {node} 0.0001\n")
            out.write("*RES\n")
            for number, (_, node, _) in enumerate(nodes, 1):
                out.write(f"{number} {centre} {node} 1\n")
            out.write("*END\n")
    print(f"bad_spef: wrote {len(nets)} nets as stars to {out_file}")


def networks(lines):
    """Yield (first line, end line, connection pins) of each network."""
    start = None
    pins = []
    section = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "*D_NET":
            start, pins, section = number, [], None
        elif start is not None and words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        elif start is not None and section == "*CONN" and words[0] in ("*P", "*I"):
            pins.append((words[0], words[1]))
        elif start is not None and words[0] == "*END":
            yield start, number, pins
            start = None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kind", choices=("star", "net", "branch"), required=True)
    parser.add_argument("--spef", help="file to copy, for net and branch")
    parser.add_argument("--pins", help="the design's nets and pins, for star")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.kind == "star":
        if not args.pins:
            fail("star needs --pins")
        star(args.pins, args.out)
        return
    if not args.spef:
        fail(f"{args.kind} needs --spef")
    with open(args.spef) as handle:
        lines = handle.readlines()

    names = {}
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
            names[words[0]] = words[1].replace("\\", "")
        elif words and words[0] == "*D_NET":
            break

    for start, end, pins in networks(lines):
        name = lines[start].split()[1]
        name = names.get(name, name)
        if args.kind == "net" and len(pins) >= 2:
            kept = lines[:start] + lines[end + 1:]
            print(f"bad_spef: took out the network of {name}")
            break
        loads = [pin for kind, pin in pins if kind == "*I"]
        if args.kind == "branch" and len(pins) >= 3 and loads:
            pin = loads[-1]
            body = []
            for line in lines[start:end + 1]:
                words = line.split()
                if pin in words[1:3] or (words[:2] == ["*I", pin]):
                    continue
                body.append(line)
            kept = lines[:start] + body + lines[end + 1:]
            print(f"bad_spef: took the pin {pin} and its branch out of the network of {name}")
            break
    else:
        fail(f"no network in {args.spef} fits the kind {args.kind}")

    with open(args.out, "w") as handle:
        handle.writelines(kept)


if __name__ == "__main__":
    main()
