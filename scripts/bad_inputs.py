#!/usr/bin/env python3
# Bad inputs for the checks

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)


def instances(text):
    for match in INSTANCE.finditer(text):
        yield match.group(1), match.group(2).lstrip("\\"), match


def pins(body):
    return dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?(?:\[\d+\])?)\s*\)", body))


def set_pin(text, match, pin, net):
    body = match.group(3)
    new_body, count = re.subn(rf"\.{pin}\s*\([^()]*?(?:\[\d+\])?\s*\)", f".{pin}({net})", body)
    if count != 1:
        sys.exit(f"bad_inputs: FAIL no pin {pin} on {match.group(2)}")
    start, end = match.span(3)
    return text[:start] + new_body + text[end:]


def read_chains(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "flop":
            chains.setdefault(int(fields[1]), []).append(fields[3])
    return chains


def joined_chains(args):
    # Feed chain 1 from the end of chain 0 instead of from scan_in[1]
    text = pathlib.Path(args.netlist).read_text()
    chains = read_chains(args.order)
    last_of_first = chains[0][-1]
    first_of_second = chains[1][0]
    found = {name: match for cell, name, match in instances(text) if name in (last_of_first, first_of_second)}
    if len(found) != 2:
        sys.exit("bad_inputs: FAIL the chain ends are not in the netlist")
    joint = pins(found[last_of_first].group(3))["QN"]
    text = set_pin(text, found[first_of_second], "SI", joint)
    pathlib.Path(args.output).write_text(text)
    print(f"bad_inputs: {first_of_second} now shifts from {last_of_first} ({joint}), written to {args.output}")


def held_ready(args):
    # Hold the flop behind req_ready at its own output, so that reset never reaches it
    text = pathlib.Path(args.netlist).read_text()
    cells = list(instances(text))
    driver = next((pins(match.group(3)) for cell, name, match in cells if pins(match.group(3)).get("Y") == "req_ready"), None)
    if driver is None:
        sys.exit("bad_inputs: FAIL no cell drives req_ready")
    inputs = {net for pin, net in driver.items() if pin != "Y"}

    # Look through an inverter or buffer between the flop and the driver
    for cell, name, match in cells:
        cell_pins = pins(match.group(3))
        if cell.startswith(("INV", "BUF")) and cell_pins.get("Y") in inputs:
            inputs.add(cell_pins.get("A"))
    flop = next((match for cell, name, match in cells if cell.startswith("DFF") and pins(match.group(3)).get("QN") in inputs), None)
    if flop is None:
        sys.exit("bad_inputs: FAIL no flop feeds the req_ready driver")
    net = pins(flop.group(3))["QN"]
    name = flop.group(2).lstrip("\\")
    text = set_pin(text, flop, "D", net)
    pathlib.Path(args.output).write_text(text)
    print(f"bad_inputs: {name} holds its own output {net}, written to {args.output}")


def top_layer(args):
    # Let signals route on M8
    text = pathlib.Path(args.settings).read_text()
    text, count = re.subn(r"^set signal_layers M2-M7$", "set signal_layers M2-M8", text, flags=re.M)
    if count != 1:
        sys.exit("bad_inputs: FAIL no signal layer setting")
    pathlib.Path(args.output).write_text(text)
    print(f"bad_inputs: signal layers up to M8, written to {args.output}")


def cut_order(args):
    # Cut a chain order file in the middle of a line
    text = pathlib.Path(args.order).read_text()
    lines = text.splitlines()
    pathlib.Path(args.output).write_text("\n".join(lines[:100]) + "\nflop 0\n")
    print(f"bad_inputs: chain order cut after 100 lines, written to {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("joined-chains")
    command.add_argument("netlist")
    command.add_argument("order")
    command.add_argument("output")
    command.set_defaults(run=joined_chains)
    command = commands.add_parser("held-ready")
    command.add_argument("netlist")
    command.add_argument("output")
    command.set_defaults(run=held_ready)
    command = commands.add_parser("top-layer")
    command.add_argument("settings")
    command.add_argument("output")
    command.set_defaults(run=top_layer)
    command = commands.add_parser("cut-order")
    command.add_argument("order")
    command.add_argument("output")
    command.set_defaults(run=cut_order)
    args = parser.parse_args()
    pathlib.Path(getattr(args, "output")).parent.mkdir(parents=True, exist_ok=True)
    args.run(args)


if __name__ == "__main__":
    main()
