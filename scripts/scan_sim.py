#!/usr/bin/env python3
# Scan shift simulation

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

from check_output import give_up

EXTRA_PASSES = 2


def read_order(path):
    chains = {}
    if not path.is_file():
        give_up(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields and fields[0] == "chain" and len(fields) == 5:
            chains[int(fields[1])] = {"length": int(fields[2]), "out_parity": int(fields[3]), "flops": [], "parities": []}
        elif fields and fields[0] == "flop" and len(fields) == 4 and int(fields[1]) in chains:
            chains[int(fields[1])]["flops"].append(fields[3])
            chains[int(fields[1])]["parities"].append(int(fields[2]))
        else:
            give_up(f"{path}:{number} can't be read: {line}")
    if not chains:
        give_up(f"{path} lists no chains")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            give_up(f"{path} gives chain {index} {chain['length']} flops but lists {len(chain['flops'])}")
    return chains


def code_passes(longest):
    # One coded pass for each bit of the longest chain's last position
    return max(1, (longest - 1).bit_length())


def write_bench(path, chains, longest):
    count = max(chains) + 1
    coded = code_passes(longest)
    passes = coded + EXTRA_PASSES
    lines = [
        "// Scan shift bench",
        "`timescale 1ns/1ps",
        "module scan_tb;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int LONGEST = {longest};",
        f"  localparam int PASSES = {passes};",
        "",
        "  reg clock = 1'b0;",
        f"  reg [{count - 1}:0] scan_in = '0;",
        f"  wire [{count - 1}:0] scan_out;",
        "  wire [LONGEST-1:0] observed [CHAINS];",
        "  wire req_ready;",
        "  wire resp_valid;",
        "  wire [63:0] resp_data;",
        "",
        "  azulite_hle dut (",
        "    .clk_core(clock), .clk_pkt(clock), .rst_core_n(1'b1), .rst_pkt_n(1'b1),",
        "    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),",
        "    .req_valid(1'b0), .req_data(160'b0), .req_ready(req_ready),",
        "    .resp_valid(resp_valid), .resp_data(resp_data), .resp_ready(1'b0));",
        "",
        "  // Shift clock at 100 MHz",
        "  always #5 clock = ~clock;",
        "",
        "  // Flop outputs in chain order",
    ]
    for index in sorted(chains):
        for position, name in enumerate(chains[index]["flops"]):
            lines.append(f"  assign observed[{index}][{position}] = dut.\\{name} .QN;")
    lines += [
        "",
        "  // Shift each pass, logging ports every cycle and flops at the end of the pass",
        "  // Pass p < 10 shifts bit p of each flop's position, so the flops spell their own positions.",
        "  integer pass_index, step, position, chain;",
        "  reg bit_value;",
        "  initial begin",
        f"    $display(\"scan: shifting %0d passes of %0d cycles through %0d chains\", PASSES, LONGEST, CHAINS);",
        "    @(posedge clock);",
        "    #1;",
        "    for (pass_index = 0; pass_index < PASSES; pass_index = pass_index + 1) begin",
        "      for (step = 0; step < LONGEST; step = step + 1) begin",
        "        position = LONGEST - 1 - step;",
        "        for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        f"          if (pass_index < {coded}) bit_value = (position >> pass_index) & 1;",
        f"          else if (pass_index == {coded}) bit_value = ~position & 1;",
        "          else bit_value = $urandom & 1;",
        "          scan_in[chain] = bit_value;",
        "        end",
        "        $display(\"io %0d %b %b\", pass_index * LONGEST + step, scan_in, scan_out);",
        "        @(posedge clock);",
        "        #1;",
        "      end",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        $display(\"obs %0d %0d %b\", pass_index, chain, observed[chain]);",
        "      end",
        "    end",
        "    $display(\"scan: shifting done\");",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--order", required=True, help="chain order from the database")
    parser.add_argument("--netlist", required=True, help="netlist written from the same database")
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory models")
    parser.add_argument("--simulator", required=True, help="simulator command, to which the top and files are added")
    parser.add_argument("--work", required=True, help="folder for the bench and the log")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    # Read the chains
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_order(pathlib.Path(args.order))
    longest = max(chain["length"] for chain in chains.values())
    print(f"scan: {len(chains)} chains of {' '.join(str(chains[i]['length']) for i in sorted(chains))} flops")
    for path in [args.netlist] + args.models:
        if not pathlib.Path(path).is_file():
            give_up(f"{path} is missing")

    # Write the bench and simulate
    bench = work / "scan_tb.sv"
    write_bench(bench, chains, longest)
    command = shlex.split(args.simulator) + ["scan_tb"] + args.models + [args.netlist, str(bench)]
    print(f"scan: simulating {args.netlist}")
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    log = work / "scan_sim.log"
    log.write_text(result.stdout + result.stderr)
    print(f"scan: simulation took {time.time() - start:.0f} s, log in {log}")
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-15:]))
        give_up(f"the simulator exited with {result.returncode}")

    # Collect port and flop values
    count = max(chains) + 1
    inputs = {}
    outputs = {}
    observed = {}
    for line in result.stdout.splitlines():
        if match := re.fullmatch(r"io (\d+) ([01xz]+) ([01xz]+)", line.strip()):
            cycle = int(match.group(1))
            inputs[cycle] = match.group(2)[::-1]
            outputs[cycle] = match.group(3)[::-1]
        elif match := re.fullmatch(r"obs (\d+) (\d+) ([01xz]+)", line.strip()):
            observed[(int(match.group(1)), int(match.group(2)))] = match.group(3)[::-1]
    coded = code_passes(longest)
    passes = coded + EXTRA_PASSES
    total = passes * longest
    if len(inputs) != total or len(observed) != passes * count or "scan: shifting done" not in result.stdout:
        give_up(f"the log holds {len(inputs)} of {total} cycles and {len(observed)} of {passes * count} flop dumps")

    failures = 0
    for index in sorted(chains):
        chain = chains[index]
        length = chain["length"]

        # Check every flop after every pass against what was shifted in
        wrong = 0
        for pass_index in range(passes):
            last = pass_index * longest + longest - 1
            values = observed[(pass_index, index)]
            for position in range(length):
                expected = int(inputs[last - position][index]) ^ chain["parities"][position]
                if values[position] != str(expected):
                    wrong += 1

        # Decode each flop's position from the coded passes
        misplaced = []
        for position in range(length):
            code = 0
            for pass_index in range(coded):
                value = observed[(pass_index, index)][position]
                if value not in "01":
                    code = None
                    break
                code |= (int(value) ^ chain["parities"][position]) << pass_index
            if code != position:
                misplaced.append((position, code))
        for position, code in misplaced[:5]:
            print(f"scan: chain {index} flop {chain['flops'][position]} at position {position} reads as {code}")

        # Measure the length from scan_in to scan_out
        window = range(2 * longest, total)
        matches = []
        for delay in range(1, 2 * longest + 1):
            for parity in (0, 1):
                if all(outputs[cycle][index] == str(int(inputs[cycle - delay][index]) ^ parity) for cycle in window):
                    matches.append((delay, parity))
        measured = matches[0][0] if len(matches) == 1 else 0
        good_length = len(matches) == 1 and matches[0] == (length, chain["out_parity"])
        good_order = not misplaced and wrong == 0
        failures += (not good_length) + (not good_order)
        print(f"check: scan_chain_{index}_length {measured} {length} {'PASS' if good_length else 'FAIL'}")
        print(f"check: scan_chain_{index}_misplaced_flops {len(misplaced)} 0 {'PASS' if good_order else 'FAIL'}")
        if wrong:
            print(f"scan: chain {index} has {wrong} flop values that differ from the shifted pattern")

    if failures:
        print(f"scan: {failures} figures fail")
        sys.exit(1)
    print("scan: every chain shifts with its traced length and order")


if __name__ == "__main__":
    main()
