#!/usr/bin/env python3
"""A memory wrapper whose enabled-edge checks take the enable at the falling edge before.

Each check of the rising-edge block, 'if (ENABLE) begin' with 'NAME: assert final (GATED_CLOCK);', becomes
'NAME: assert property (@(negedge clk) $past(ENABLE) |-> GATED_CLOCK);', and the block is removed. The
result is a bad input for the extra bench that changes scan_en while clk_core is low.
"""

import re
import sys


def fail(message):
    print(f"falling_edge_enable: ERROR {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: falling_edge_enable.py WRAPPER OUT")
    source, out = sys.argv[1:]
    text = open(source).read()

    # Find the one rising-edge block of checks
    block = re.search(r"\n  always @\(posedge clk\) begin\n(.*?)\n  end\n", text, re.S)
    if not block:
        fail(f"no rising-edge block of checks in {source}")
    checks = re.findall(r"    if \((.+)\) begin\n      (\w+): assert final \((\w+)\);\n    end", block.group(1))
    if not checks or len(block.group(1).splitlines()) != 3 * len(checks):
        fail(f"the rising-edge block of {source} is not a list of enabled-edge checks")

    # Write each check as a falling-edge property after the other checks
    properties = "".join(f"  {name}: assert property (@(negedge clk)\n      $past({enable}) |-> {clock});\n"
                         for enable, name, clock in checks)
    text = text[:block.start()] + "\n" + properties + text[block.end():]
    open(out, "w").write(text)
    print(f"falling_edge_enable: {out} with {len(checks)} falling-edge checks")


if __name__ == "__main__":
    main()
