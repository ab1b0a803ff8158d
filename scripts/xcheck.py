#!/usr/bin/env python3
# Four-state reset check

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

from check_output import give_up, report


def run(label, simulator, files, bench, work):
    for path in files:
        if not pathlib.Path(path).is_file():
            give_up(f"{path} is missing")
    command = shlex.split(simulator) + ["xcheck_tb"] + files + [bench]
    print(f"xcheck: simulating the {label} from unknown state")
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    log = work / f"{label}.log"
    log.write_text(result.stdout + result.stderr)
    print(f"xcheck: {label} took {time.time() - start:.0f} s, log in {log}")
    for line in result.stdout.splitlines():
        if line.startswith("xcheck: ") and "samples" not in line and "responses" not in line and line != "xcheck: done":
            print(f"xcheck: {label}: {line[8:]}")
    if result.returncode != 0 or "xcheck: done" not in result.stdout:
        print("\n".join((result.stdout + result.stderr).splitlines()[-15:]))
        give_up(f"the {label} simulation exited with {result.returncode}")

    # Read the bench's counts
    counts = {}
    for key in ("control_unknown_samples", "resp_data_unknown_samples", "responses"):
        match = re.search(rf"^xcheck: {key} (\d+)", result.stdout, re.M)
        if not match:
            give_up(f"the {label} log has no count of {key}")
        counts[key] = int(match.group(1))
    requests = int(re.search(r"^xcheck: responses \d+ of (\d+)", result.stdout, re.M).group(1))
    failures = report(f"{label}_control_unknown_samples", counts["control_unknown_samples"], 0, counts["control_unknown_samples"] == 0)
    failures += report(f"{label}_resp_data_unknown_samples", counts["resp_data_unknown_samples"], 0, counts["resp_data_unknown_samples"] == 0)
    failures += report(f"{label}_responses", counts["responses"], requests, counts["responses"] == requests)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="memory models")
    parser.add_argument("--rtl", nargs="+", help="RTL files, with the RTL's own cell models")
    parser.add_argument("--rtl-simulator")
    parser.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--cells", help="cell models for the netlist")
    parser.add_argument("--netlist-simulator")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if not args.rtl and not args.netlist:
        give_up("neither RTL nor a netlist to simulate")
    failures = 0
    if args.rtl:
        failures += run("rtl", args.rtl_simulator, args.models + args.rtl, args.bench, work)
    if args.netlist:
        failures += run("netlist", args.netlist_simulator, [args.cells] + args.models + [args.netlist], args.bench, work)
    if failures:
        print(f"xcheck: {failures} figures fail")
        sys.exit(1)
    print("xcheck: no control output is unknown after reset")


if __name__ == "__main__":
    main()
