#!/usr/bin/env python3
"""Compare the flow's timing of the final database with a sign-off run's.

paths:   lists the paths of the sign-off's setup and hold reports of one mode and corner, for the flow to time.
compare: puts the flow's figures beside the sign-off's: worst setup and hold and the mean clock arrival of
         each clock by mode and corner, and each clock stage of each listed path. It marks each difference
         against its limit, and fails where a figure lies outside its limit or an input is missing or can't be
         read.
"""

import argparse
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk_core", "clk_pkt")
SLACK_LIMIT = 1.0   # ps, worst setup and worst hold of a mode and corner
CLOCK_LIMIT = 2.0   # ps, mean clock arrivals and each clock stage of a listed path

ROW = re.compile(r"([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")


def fail(message):
    print(f"correlation: ERROR {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def parse_paths(text, scale, source):
    """Split a full_clock_expanded report into paths with their clock stages, times in ps."""
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = block.split()[1]
        found = re.search(r"^Endpoint: (\S+)", block, re.M)
        side = re.search(r"^Path Type: (max|min)", block, re.M)
        slack = re.search(r"^\s*([-\d.]+)\s+slack \(", block, re.M)
        if not (found and side and slack):
            fail(f"can't read a path from {start} in {source}")
        end = found.group(1)
        launch, _, capture = block.partition("data arrival time")
        # Clock stages: the launch up to the startpoint, the capture up to the endpoint
        stages = []
        for part, lines, owner in (("launch", launch, start), ("capture", capture, end)):
            for line in lines.splitlines():
                row = ROW.search(line)
                if not row:
                    continue
                pin = row.group(4)
                stages.append((part, row.group(3) + " " + pin, float(row.group(1)) * scale, float(row.group(2)) * scale))
                if pin == owner or pin.startswith(owner + "/"):
                    break
        # A clock port's own delay, from its driving cell, goes with the root buffer's stage: the two timers
        # share the port's driver and the wire to the root buffer differently between the two rows
        merged = []
        carry = 0.0
        for stage in stages:
            pin = stage[1].split()[1]
            if "/" not in pin and pin != start and pin != end:
                carry += stage[2]
                continue
            merged.append((stage[0], stage[1], stage[2] + carry, stage[3]))
            carry = 0.0
        stages = merged
        # A port's launch clock is that of its reference pin, the register nearest the mean arrival of each
        # timing session, which two sessions may pick apart: compare the capture only
        if any(stage[0] == "launch" and stage[1].split()[1] == start for stage in stages):
            stages = [stage for stage in stages if stage[0] == "capture"]
        paths.append({"side": side.group(1), "start": start, "end": end, "slack": float(slack.group(1)) * scale,
                      "stages": stages})
    return paths


def signoff_report(run, mode, corner):
    paths = []
    for name in ("setup.rpt", "hold.rpt"):
        paths += parse_paths(read(os.path.join(run, "timing", mode, corner, name)), 1000.0, f"{run} {mode} {corner} {name}")
    if not paths:
        fail(f"no path in the sign-off's reports of {mode} mode at {corner} in {run}")
    return paths


def cmd_paths(args):
    with open(args.out, "w") as out:
        for path in signoff_report(args.run, args.mode, args.corner):
            out.write(f"{path['side']}\t{path['start']}\t{path['end']}\n")


def flow_figures(work, mode, corner):
    figures = {}
    for line in read(os.path.join(work, f"{mode}.{corner}.tsv")).splitlines():
        field = line.split("\t")
        if field[0] == "worst" and len(field) == 4:
            figures[("worst", field[1])] = float(field[2])
        elif field[0] == "arrival" and len(field) == 3:
            figures[("arrival", field[1])] = float(field[2])
        else:
            fail(f"can't read the line '{line}' of {work}/{mode}.{corner}.tsv")
    for key in (("worst", "max"), ("worst", "min")) + tuple(("arrival", c) for c in CLOCKS):
        if key not in figures:
            fail(f"{work}/{mode}.{corner}.tsv has no {' '.join(key)}")
    return figures


def flow_paths(work, mode, corner):
    text = read(os.path.join(work, f"{mode}.{corner}.paths.rpt"))
    paths = {}
    for block in re.split(r"\n(?=Correlation path\t)", "\n" + text):
        if not block.startswith("Correlation path\t"):
            continue
        head, _, body = block.partition("\n")
        _, side, start, end = head.split("\t")
        parsed = parse_paths(body, 1.0, f"{work}/{mode}.{corner}.paths.rpt")
        if len(parsed) != 1:
            fail(f"{len(parsed)} paths for {side} {start} {end} in {work}/{mode}.{corner}.paths.rpt")
        paths[(side, start, end)] = parsed[0]
    return paths


def mark(difference, limit):
    return "within" if abs(difference) <= limit + 1e-9 else "OUTSIDE"


def cmd_compare(args):
    report = os.path.join(args.run, "report.json")
    figures = json.loads(read(report)).get("figures", {})
    lines = []
    counts = {"within": 0, "OUTSIDE": 0}
    stage_rows = []

    def figure(name):
        if name not in figures:
            fail(f"{report} has no figure {name}")
        return figures[name] * 1000.0

    lines.append(f"Flow (final database, one corner a session) against the sign-off run {args.run}, in ps")
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'figure':22} {'flow':>9} {'sign-off':>9} {'diff':>7}  limit")
    latency = {"flow": 0.0, "sign-off": 0.0}
    for mode in MODES:
        for corner in CORNERS:
            flow = flow_figures(args.work, mode, corner)
            rows = [("worst setup", flow[("worst", "max")], figure(f"setup_slack_{mode}_{corner}_ns"), SLACK_LIMIT),
                    ("worst hold", flow[("worst", "min")], figure(f"hold_slack_{mode}_{corner}_ns"), SLACK_LIMIT)]
            for clock in CLOCKS:
                rows.append((f"{clock} mean arrival", flow[("arrival", clock)],
                             figure(f"clock_arrival_{clock}_{mode}_{corner}_ns"), CLOCK_LIMIT))
                latency["flow"] = max(latency["flow"], flow[("arrival", clock)])
                latency["sign-off"] = max(latency["sign-off"], figure(f"clock_arrival_{clock}_{mode}_{corner}_ns"))
            for name, ours, theirs, limit in rows:
                verdict = mark(ours - theirs, limit)
                counts[verdict] += 1
                lines.append(f"{mode:6} {corner:6} {name:22} {ours:9.2f} {theirs:9.2f} {ours - theirs:+7.2f}  {limit:.1f} {verdict}")
            # Each listed path and its clock stages
            listed = signoff_report(args.run, mode, corner)
            timed = flow_paths(args.work, mode, corner)
            for path in listed:
                key = (path["side"], path["start"], path["end"])
                if key not in timed:
                    fail(f"the flow did not time {' '.join(key)} in {mode} mode at {corner}")
                ours = timed[key]
                theirs_stages = {(s[0], s[1]): s for s in path["stages"]}
                worst = (0.0, "none")
                for stage in ours["stages"]:
                    other = theirs_stages.get((stage[0], stage[1]))
                    if other is None:
                        fail(f"the sign-off's path {' '.join(key)} in {mode} mode at {corner} has no stage {stage[1]}")
                    step = stage[2] - other[2]
                    stage_rows.append(f"{mode:6} {corner:6} {path['side']:3} {path['start'][:48]:48} -> {path['end'][:48]:48} "
                                      f"{stage[0]:7} {stage[1][:52]:52} {stage[2]:7.2f} {other[2]:7.2f} {step:+6.2f}"
                                      f" at {stage[3]:7.2f} {other[3]:7.2f} {stage[3] - other[3]:+6.2f}")
                    if abs(step) > abs(worst[0]):
                        worst = (step, f"{stage[0]} {stage[1]}")
                if len(ours["stages"]) != len(path["stages"]):
                    fail(f"the flow's path {' '.join(key)} in {mode} mode at {corner} has {len(ours['stages'])} clock "
                         f"stages, the sign-off's {len(path['stages'])}")
                verdict = mark(worst[0], CLOCK_LIMIT)
                counts[verdict] += 1
                lines.append(f"{mode:6} {corner:6} {path['side']} path slack {ours['slack']:9.2f} {path['slack']:9.2f} "
                             f"{ours['slack'] - path['slack']:+7.2f}  stages {len(path['stages'])}, largest stage difference "
                             f"{worst[0]:+.2f} ({worst[1]}) {CLOCK_LIMIT:.1f} {verdict}  {path['start']} -> {path['end']}")
    verdict = mark(latency["flow"] - latency["sign-off"], CLOCK_LIMIT)
    counts[verdict] += 1
    lines.append(f"{'all':6} {'all':6} {'clock latency':22} {latency['flow']:9.2f} {latency['sign-off']:9.2f} "
                 f"{latency['flow'] - latency['sign-off']:+7.2f}  {CLOCK_LIMIT:.1f} {verdict}")
    lines.append("")
    lines.append(f"correlation: {counts['within']} figures within their limits, {counts['OUTSIDE']} outside")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.work, "correlation.rpt"), "w") as out:
        out.write(text)
    with open(os.path.join(args.work, "stages.rpt"), "w") as out:
        out.write("mode   corner side start -> end  part  stage  flow sign-off diff (stage delay)  at flow sign-off diff (time)\n")
        out.write("\n".join(stage_rows) + "\n")
    print(text, end="")
    if counts["OUTSIDE"]:
        print(f"correlation: FAIL {counts['OUTSIDE']} figures outside their limits")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    paths = sub.add_parser("paths")
    paths.add_argument("run")
    paths.add_argument("mode", choices=MODES)
    paths.add_argument("corner", choices=CORNERS)
    paths.add_argument("out")
    compare = sub.add_parser("compare")
    compare.add_argument("run")
    compare.add_argument("work")
    args = parser.parse_args()
    {"paths": cmd_paths, "compare": cmd_compare}[args.command](args)


if __name__ == "__main__":
    main()
