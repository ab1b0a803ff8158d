#!/usr/bin/env python3
"""Hold remainder between the flow's reading at FF and a sign-off run's, endpoint by endpoint.

The flow's list comes from the ECO stage's hold session (mode, endpoint, slack in ps, startpoint, and
whether a port or a register launches the path). The sign-off's readings are the hold slacks of every
endpoint in its fast-corner timing of each mode. Endpoints that the flow reads under 15 ps are matched
by name, and the remainder is the largest amount by which the flow reads an endpoint above the sign-off.
With --margin and --target, the check fails when the margin is less than the target plus the remainder.
"""

import argparse
import os
import sys

MODES = ("func", "shift")
WINDOW = 15.0


def fail(message):
    print(f"remainder: ERROR {message}")
    sys.exit(1)


def read_flow(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    readings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[4] not in ("port", "register"):
                fail(f"can't read line {number} of {path}")
            mode, endpoint, slack, start, launch = fields
            readings[(mode, endpoint)] = (float(slack), start, launch)
    return readings


def read_signoff(run, mode):
    path = os.path.join(run, "timing", mode, "FF", "sta.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    readings = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "min", "hold"]:
                if len(fields) < 7:
                    fail(f"can't read a hold slack line of {path}")
                slack = float(fields[4]) * 1000.0
                endpoint = fields[5]
                readings[endpoint] = min(slack, readings.get(endpoint, slack))
    if not readings:
        fail(f"{path} has no hold slack")
    return readings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow_list")
    parser.add_argument("signoff_run")
    parser.add_argument("--margin", type=float)
    parser.add_argument("--target", type=float)
    args = parser.parse_args()

    flow = read_flow(args.flow_list)
    largest = None
    print(f"remainder: {'mode':6} {'launch':9} {'matched':>7} {'largest':>8}  endpoint")
    for mode in MODES:
        signoff = read_signoff(args.signoff_run, mode)
        for launch in ("register", "port"):
            ends = [(endpoint, reading) for (m, endpoint), reading in flow.items()
                    if m == mode and reading[2] == launch and reading[0] < WINDOW]
            missing = [endpoint for endpoint, _ in ends if endpoint not in signoff]
            if missing:
                fail(f"the sign-off run has no hold slack for {len(missing)} endpoints in {mode} mode, such as {missing[0]}")
            if not ends:
                fail(f"the flow's list has no {launch}-launched endpoint under {WINDOW} ps in {mode} mode")
            difference, endpoint = max((reading[0] - signoff[endpoint], endpoint) for endpoint, reading in ends)
            print(f"remainder: {mode:6} {launch:9} {len(ends):7d} {difference:+8.3f}  {endpoint}")
            largest = difference if largest is None else max(largest, difference)
    print(f"remainder: largest difference {largest:+.3f} ps")

    if args.margin is not None and args.target is not None:
        needed = args.target + max(largest, 0.0)
        verdict = "PASS" if args.margin >= needed - 1e-9 else "FAIL"
        print(f"remainder: margin {args.margin:.1f} ps against target {args.target:.1f} ps plus remainder, {needed:.3f} ps, {verdict}")
        sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
