#!/usr/bin/env python3
# Lookup rate across clock phases

import argparse
import json
import os
import pathlib
import re
import shlex
import signal
import subprocess
import sys
import time

from check_output import give_up, report

TOLERANCE_PCT = 0.5
FIGURE = re.compile(r"^FIGURE lookup_mlps ([0-9.]+)\s*$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command, to which the top and files are added")
    parser.add_argument("--periods", nargs="+", type=float, required=True, help="core clock periods in ns")
    parser.add_argument("--models", nargs="+", required=True, help="memory models")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, with the RTL's own cell models")
    parser.add_argument("--late-rtl", nargs="+", help="RTL files whose synchronizers take one more flop, run at a 1:1 ratio")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for the runs together")
    args = parser.parse_args()

    # Take the bench and the packet clock from the design description
    design = json.loads(pathlib.Path("design.json").read_text())
    bench = design["bench"]
    packet_period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_pkt")
    files = args.models + args.rtl + bench["files"]
    late_files = args.models + args.late_rtl + bench["files"] if args.late_rtl else []
    for path in files + late_files:
        if not pathlib.Path(path).is_file():
            give_up(f"{path} is missing")

    # List the drifting runs, then the late-synchronizer run with both clocks at the packet period
    jobs = [(period, f"at_{round(period * 1000)}ps", files, "") for period in args.periods]
    if late_files:
        label = f"late_sync_at_{round(packet_period * 1000)}ps"
        jobs.append((packet_period, label, late_files, ", synchronizers one flop longer"))

    # Start every run side by side
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    runs = []
    for period, label, run_files, note in jobs:
        log = work / f"workload_{label}.log"
        command = shlex.split(args.simulator) + [bench["top"]] + run_files + ["+test=workload", f"+period_ns={period}"]
        print(f"throughput: workload with clk_core at {period} ns, clk_pkt at {packet_period} ns{note}, log in {log}")
        handle = log.open("w")
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, text=True, start_new_session=True)
        runs.append((period, label, log, handle, process))

    # Wait for every run, stopping any that overruns with all its children
    start = time.time()
    results = []
    for period, label, log, handle, process in runs:
        left = max(1.0, args.timeout - (time.time() - start))
        try:
            status = process.wait(timeout=left)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
        handle.close()
        print(f"throughput: {label} run ended after {time.time() - start:.0f} s")
        results.append((period, label, log, status))

    # Judge each run by its exit, its verdict and its figure
    # A run that fails still reports its figure, since a low rate also fails the bench's own floor.
    failures = 0
    for period, label, log, status in results:
        text = log.read_text(errors="replace")
        figures = FIGURE.findall(text)
        slower = max(period, packet_period)
        limit = round(1000.0 / slower * (1.0 - TOLERANCE_PCT / 100.0), 1)
        finished = status == 0 and "BENCH PASS" in text
        if status is None:
            print(f"throughput: {label} timed out after {args.timeout:.0f} s")
            value = "timeout"
        elif len(figures) != 1:
            print(f"throughput: {label} log has {len(figures)} lookup_mlps figures")
            value = "no_figure"
        else:
            value = f"{float(figures[0]):.1f}"
        if status is not None and not finished:
            print("\n".join(text.splitlines()[-10:]))
            print(f"throughput: {label} run failed with exit {status}")
        passed = finished and len(figures) == 1 and float(figures[0]) >= limit
        failures += report(f"lookup_mlps_{label}", value, limit, passed)

    if failures:
        print(f"throughput: {failures} of {len(results)} runs fail")
        sys.exit(1)
    print(f"throughput: every run sustains the slower clock's rate within {TOLERANCE_PCT}%")


if __name__ == "__main__":
    main()
