Runs
====

One row for each run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% derates, 10% on the macros, and the specification's uncertainties. Before the clock tree the clocks
are ideal. Every slack rests on the macros' typical-only views, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core / clk_pkt (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells (besides taps)
     - Area (um2, cells + macros)
   * - :doc:`001-first-synthesis`
     - 4f838d9 with WALKERS 16 and the bit-serial CRC
     - placement
     - -188.2 / +81.6
     - -1,974.9
     - not run
     - not run
     - not run
     - 58,245
     - 25,682 at synthesis
   * - :doc:`002-crc-and-walkers`
     - 526a9bd
     - placement
     - +50.7 / +84.9
     - 0
     - not run
     - not run
     - not run
     - 51,797
     - 26,741
