#!/usr/bin/env python3
# Power by group and memory kind

import argparse
import csv
import json
import pathlib
import re
import sys

MEMORY_KINDS = {"fakeram_256x128": "key", "fakeram_256x64": "result", "fakeregfile_64x64": "free list"}
GROUPS = [("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
          ("combinational", "combinational_power_mw"), ("memories", "macro_power_mw"),
          ("leakage, over all groups", "leakage_power_mw"), ("total", "power_mw")]


def fail(message):
    print(f"power_kinds: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of one sign-off run, with report.json and power/instances.tsv")
    parser.add_argument("--limits", default="signoff/azulite_hle.limits.toml", help="limits with the memory estimates")
    args = parser.parse_args()
    run = pathlib.Path(args.run)

    # Read the run's figures and the memories' estimates
    report_file = run / "report.json"
    instances_file = run / "power" / "instances.tsv"
    for path in (report_file, instances_file, pathlib.Path(args.limits)):
        if not path.is_file():
            fail(f"{path} is missing")
    figures = json.loads(report_file.read_text()).get("figures", {})
    estimates = dict(re.findall(r"^macro_mw\.(\w+)\s*=\s*([0-9.]+)", pathlib.Path(args.limits).read_text(), re.M))
    for cell in MEMORY_KINDS:
        if cell not in estimates:
            fail(f"no estimate for {cell} in {args.limits}")

    # Print the sign-off's groups
    print(f"power_kinds: run {run}")
    for label, key in GROUPS:
        if key not in figures:
            fail(f"figure {key} is missing from {report_file}")
        print(f"power_kinds: group {label:26s} {figures[key]:8.2f} mW")

    # Sum each memory kind's timing-view power and add its estimates
    kinds = {kind: [0, 0.0, 0.0] for kind in MEMORY_KINDS.values()}
    with instances_file.open() as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        for row in rows:
            if row["cell"] in MEMORY_KINDS:
                entry = kinds[MEMORY_KINDS[row["cell"]]]
                entry[0] += 1
                entry[1] += float(row["total_w"]) * 1e3
                entry[2] += float(row["leakage_w"]) * 1e3
    total = 0.0
    for cell, kind in MEMORY_KINDS.items():
        count, view, leakage = kinds[kind]
        if not count:
            fail(f"no {cell} instance in {instances_file}")
        estimate = count * float(estimates[cell])
        total += view + estimate
        print(f"power_kinds: memory {kind:10s} {count:2d} macros  timing views {view:7.2f} mW (leakage {leakage:5.2f})"
              f"  estimates {estimate:6.2f} mW  in all {view + estimate:7.2f} mW")
    if abs(total - figures["macro_power_mw"]) > 0.01:
        fail(f"the memory kinds add up to {total:.2f} mW, not to the run's {figures['macro_power_mw']:.2f} mW")
    print(f"power_kinds: memories in all {total:.2f} mW, as the run's figure")


if __name__ == "__main__":
    main()
