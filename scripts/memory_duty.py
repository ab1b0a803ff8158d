#!/usr/bin/env python3
# Memory enable duties of the workload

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

from check_output import give_up

CORE = "hle_tb.dut.u_core"
CLOCK = "hle_tb.clk_core"
SCAN_ENABLE = "hle_tb.dut.scan_en"
GROUPS = ["bucket key", "bucket result", "node key", "node result", "free-list read", "free-list write"]


def memory_pins():
    """Each macro clock pin: memory, kind, group, enable and the wrapper pin that carries it."""
    pins = []
    for bank in range(8):
        bank_kind = "bucket" if bank < 4 else "node"
        scope = f"{CORE}.g_{bank_kind}_bank[{bank}].u_bank"
        for kind, enable, wrapper in (("key", "key_ce", "u_key_sram"), ("result", "result_ce", "u_result_sram")):
            memory = f"g_{bank_kind}_bank[{bank}].u_bank.{wrapper}"
            pins.append((memory, kind, f"{bank_kind} {kind}", f"{scope}.{enable}", f"{scope}.{wrapper}.ce"))
    for bank in range(4):
        scope = f"{CORE}.g_free_list[{bank}].u_free_list"
        memory = f"g_free_list[{bank}].u_free_list.u_sram"
        pins.append((memory, "free-list read", "free-list read", f"{scope}.read_issue", f"{scope}.u_sram.ren"))
        pins.append((memory, "free-list write", "free-list write", f"{scope}.wen", f"{scope}.u_sram.wen"))
    return pins


def read_header(record):
    """Full names of the record's signals, with their codes and widths, and the time unit in ns."""
    names = {}
    scopes = []
    unit_ns = None
    tokens = []
    for line in record:
        tokens += line.split()
        if not tokens or tokens[-1] != "$end":
            continue
        keyword = tokens[0]
        if keyword == "$scope":
            scopes.append(tokens[2])
        elif keyword == "$upscope":
            scopes.pop()
        elif keyword == "$var":
            width, code, name = int(tokens[2]), tokens[3], tokens[4]
            names[".".join(scopes + [name])] = (code, width)
        elif keyword == "$timescale":
            match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(tokens[1:-1]))
            if not match:
                give_up(f"the record's time scale '{' '.join(tokens[1:-1])}' can't be read")
            scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            unit_ns = int(match.group(1)) * scale
        elif keyword == "$enddefinitions":
            break
        tokens = []
    if unit_ns is None:
        give_up("the record has no time scale")
    return names, unit_ns


def count_edges(path, pins):
    """Rising clock edges, and the edges at which each signal was high, unknown or high at the wrapper."""
    with path.open() as record:
        names, unit_ns = read_header(record)

        # Look up every signal, the clock first
        wanted = [CLOCK, SCAN_ENABLE] + [name for pin in pins for name in pin[3:5]]
        missing = [name for name in wanted if name not in names]
        if missing:
            give_up(f"{len(missing)} of {len(wanted)} signals are not in the record {path}: {', '.join(missing)}")
        for name in wanted:
            if names[name][1] != 1:
                give_up(f"{name} is {names[name][1]} bits wide in the record, not 1")
        codes = {names[name][0] for name in wanted}
        clock = names[CLOCK][0]
        samples = {name: (names[name][0], {"1": 0, "x": 0}) for name in wanted[1:]}

        # Step through the value changes, sampling the values of the step before each rising edge
        previous = {code: "x" for code in codes}
        current = dict(previous)
        edges = 0
        first_edge = last_edge = None
        step_time = 0
        last_time = 0

        def close_step():
            nonlocal edges, first_edge, last_edge
            if previous[clock] == "0" and current[clock] == "1":
                edges += 1
                first_edge = step_time if first_edge is None else first_edge
                last_edge = step_time
                for code, counts in samples.values():
                    value = previous[code]
                    if value in counts:
                        counts[value] += 1
            previous.update(current)

        for line in record:
            head = line[:1]
            if not head:
                continue
            if head == "#":
                close_step()
                step_time = int(line[1:])
                last_time = step_time
            elif head in "01xzXZ":
                code = line[1:].rstrip("\n")
                if code in codes:
                    current[code] = "x" if head in "xzXZ" else head
            elif head in "bB":
                value, code = line[1:].split()
                if code in codes:
                    current[code] = value[-1] if value[-1] in "01" else "x"
        close_step()

    return edges, samples, first_edge, last_edge, last_time, unit_ns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command, to which the top and files are added")
    parser.add_argument("--record-option", required=True, help="simulator option that records the design, given the file")
    parser.add_argument("--models", nargs="+", required=True, help="memory models")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, with the RTL's own cell models")
    parser.add_argument("--edge-pj", type=float, default=1.345, help="energy of one macro clock pin edge in pJ")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for the run")
    args = parser.parse_args()

    # Take the bench, its workload run and the first clock's period, as the sign-off's bench runs add it
    design = json.loads(pathlib.Path("design.json").read_text())
    bench = design["bench"]
    runs = [entry for entry in bench["plusargs"] if "workload" in entry]
    if len(runs) != 1:
        give_up(f"design.json names {len(runs)} workload runs, not one")
    plusargs = shlex.split(runs[0]) + [f"+period_ns={design['clocks'][0]['period_ns']}"]
    files = args.models + args.rtl + bench["files"]
    for path in files:
        if not pathlib.Path(path).is_file():
            give_up(f"{path} is missing")

    # Run the workload, recording every signal
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    record = work / "workload.vcd"
    record.unlink(missing_ok=True)
    log = work / "workload.log"
    command = shlex.split(args.simulator) + [bench["top"]] + files + plusargs + shlex.split(args.record_option) + [str(record)]
    print(f"memory_duty: running {' '.join(plusargs)} on the RTL, log in {log}")
    start = time.time()
    with log.open("w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, text=True, start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            give_up(f"the simulation ran past {args.timeout:.0f} s")
    text = log.read_text(errors="replace")
    print(f"memory_duty: simulation took {time.time() - start:.1f} s")
    log_lines = text.splitlines()
    if status != 0 or not log_lines or log_lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        print("\n".join(log_lines[-10:]))
        give_up(f"the simulation failed with exit {status}")
    for line in log_lines:
        if re.match(r"^\S+: seed \d+, clk_core", line):
            print(f"memory_duty: bench reports {line.split(', ', 1)[1]}")
    if not record.is_file():
        give_up(f"the simulation wrote no record {record}")

    # Count the edges
    start = time.time()
    pins = memory_pins()
    print(f"memory_duty: reading {record} ({record.stat().st_size / 1e6:.0f} MB)")
    edges, samples, first_edge, last_edge, last_time, unit_ns = count_edges(record, pins)
    print(f"memory_duty: record read in {time.time() - start:.1f} s")
    if edges == 0:
        give_up(f"no rising edge of {CLOCK} in the record")
    run_ns = last_time * unit_ns
    period_ns = (last_edge - first_edge) * unit_ns / (edges - 1) if edges > 1 else 0.0
    scan_edges = samples[SCAN_ENABLE][1]["1"]
    print(f"memory_duty: {edges} rising edges of clk_core in {run_ns:.1f} ns, mean period {period_ns:.4f} ns")
    print(f"memory_duty: scan_en high at {scan_edges} edges, unknown at {samples[SCAN_ENABLE][1]['x']}")
    if scan_edges:
        give_up("scan_en was high in the workload, so the enables alone don't give the macro clock edges")

    # Check that each wrapper pin carries its enable
    rows = []
    for memory, kind, group, enable, wrapper in pins:
        enabled = samples[enable][1]["1"]
        unknown = samples[enable][1]["x"]
        if (samples[wrapper][1]["1"], samples[wrapper][1]["x"]) != (enabled, unknown):
            give_up(f"{wrapper} was high at {samples[wrapper][1]['1']} edges, {enable} at {enabled}")
        rows.append((memory, kind, group, enabled, unknown))

    # Write the table
    tsv = work / "memory_duty.tsv"
    table = ["memory\tkind\tenabled_edges\tunknown_edges\tcycles\tduty"]
    print(f"\n{'memory':<40} {'kind':<16} {'enabled':>8} {'unknown':>8} {'cycles':>7} {'duty':>7}")
    for memory, kind, group, enabled, unknown in rows:
        table.append(f"{memory}\t{kind}\t{enabled}\t{unknown}\t{edges}\t{enabled / edges:.4f}")
        print(f"{memory:<40} {kind:<16} {enabled:>8} {unknown:>8} {edges:>7} {enabled / edges:>7.4f}")
    table.append(f"# run_ns {run_ns:.3f} cycles {edges} scan_en_edges {scan_edges}")
    tsv.write_text("\n".join(table) + "\n")
    print(f"\nrun time {run_ns:.1f} ns, {edges} clk_core cycles")

    # Estimate the macro clock pin power, each gated cycle being one rising and one falling edge
    # Ungated pins see every cycle of the run.
    cycle_pj = 2 * args.edge_pj
    power = ["group\tpins\tmean_duty\tgated_mw\tungated_mw"]
    print(f"\n{'group':<16} {'pins':>4} {'mean duty':>9} {'gated mW':>9} {'ungated mW':>10}")
    total_pins = total_gated = total_ungated = 0
    for group in GROUPS:
        chosen = [row for row in rows if row[2] == group]
        enabled = sum(row[3] for row in chosen)
        duty = enabled / edges / len(chosen)
        gated = enabled * cycle_pj / run_ns
        ungated = len(chosen) * edges * cycle_pj / run_ns
        total_pins += len(chosen)
        total_gated += gated
        total_ungated += ungated
        power.append(f"{group}\t{len(chosen)}\t{duty:.4f}\t{gated:.3f}\t{ungated:.3f}")
        print(f"{group:<16} {len(chosen):>4} {duty:>9.4f} {gated:>9.3f} {ungated:>10.3f}")
    power.append(f"total\t{total_pins}\t\t{total_gated:.3f}\t{total_ungated:.3f}")
    print(f"{'total':<16} {total_pins:>4} {'':>9} {total_gated:>9.3f} {total_ungated:>10.3f}")
    (work / "clock_pin_power.tsv").write_text("\n".join(power) + "\n")
    print(f"\nmemory_duty: {2 * args.edge_pj:.3f} pJ a gated cycle, {total_pins} pins, {total_gated:.2f} mW gated "
          f"against {total_ungated:.2f} mW ungated over the run")
    print(f"memory_duty: tables in {tsv} and {work / 'clock_pin_power.tsv'}")


if __name__ == "__main__":
    main()
