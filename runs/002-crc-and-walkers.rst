Balanced CRC and 12 walkers
===========================

The front end's hash was rewritten as balanced XOR trees and WALKERS set to 12, then the flow was run from
synthesis through placement.

==================  ============  ============
Figure              Run 001       This run
==================  ============  ============
synthesis cells     51,797        46,193
placed cells        58,245        51,797
utilization         49.4%         49%
clk_core WNS        -188.2 ps     +50.7 ps
clk_pkt WNS         +81.6 ps      +84.9 ps
crossings WNS       +98.5 ps      +79.7 ps
==================  ============  ============

Synthesis now estimates a miss of 23 ps on clk_core, on the 48-bit counter increment of the front end, and
placement closes it. The floorplan came out at 290.79 by 193.86 um (die), with a core of 286.47 by 189.54 um
at 48.1% utilization. Scan stitching made 14 chains of 786 to 788 flops on clk_core and two of 914 and 915 on
clk_pkt. Hold, the clock tree and routing were not run.
