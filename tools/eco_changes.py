#!/usr/bin/env python3
# Changed registers from the equivalence report of two netlists

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--patched", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

report = json.load(open(args.report))
if report.get("exit_code") not in (0, 1):
    sys.exit("eco_changes: the comparison gave no answer (exit %s): %s" % (report.get("exit_code"), report.get("why")))
diagnosis = report.get("diagnosis") or {}
if diagnosis.get("undecided") or diagnosis.get("open"):
    sys.exit("eco_changes: the comparison left points undecided")


def base(point):
    return re.sub(r"\$.*$", "", point.split(":")[0])


# Take the differing and unpaired registers from the report
changes = {}
for point in diagnosis.get("failing", []):
    changes[base(point["candidate"])] = "differs"
unpaired = set()
for entry in diagnosis.get("unmatched", []):
    if entry.get("design") != "candidate":
        sys.exit("eco_changes: the release register %s has no partner" % entry.get("register"))
    unpaired.add(base(entry["register"]))
    changes[base(entry["register"])] = "added"

# Add the registers whose next state reads an added register, which the report leaves uncompared
OUTPUTS = {"Q", "QN", "Y", "L", "H", "CON", "SN"}
cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
text = open(args.patched).read()
drivers = {}
registers = {}
for master, name, pins in cell.findall(text[text.index("module "):]):
    connections = dict(pin.findall(pins))
    name = name.lstrip("\\")
    if master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")) or "fake" in master:
        registers[base(name)] = connections
        for pin_name, net in connections.items():
            if pin_name in OUTPUTS:
                drivers[net] = ("register", base(name))
    else:
        for pin_name, net in connections.items():
            if pin_name in OUTPUTS:
                drivers[net] = ("gate", [n for p, n in connections.items() if p not in OUTPUTS])

cache = {}


def reads(net):
    if net in cache:
        return cache[net]
    cache[net] = False
    driver = drivers.get(net)
    if driver is None:
        result = False
    elif driver[0] == "register":
        result = driver[1] in unpaired
    else:
        result = any(reads(source) for source in driver[1])
    cache[net] = result
    return result


for name, connections in registers.items():
    if name in changes:
        continue
    if any(reads(net) for pin_name, net in connections.items() if pin_name not in OUTPUTS and pin_name not in ("CLK", "clk")):
        changes[name] = "reads an added register"

with open(args.out, "w") as stream:
    stream.write("# register reason, from %s\n" % args.report)
    for name in sorted(changes):
        stream.write("%s %s\n" % (name, changes[name]))
print("eco_changes: %d registers change (%s)" % (len(changes), ", ".join(
    "%d %s" % (list(changes.values()).count(kind), kind) for kind in sorted(set(changes.values())))))
