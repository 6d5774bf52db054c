signoff-8: the 1.1 GHz grade, with the record
=============================================

The grade's layout of commit 1aa7465 (build 5 of run grade-1100-1), built by
``make gds views GRADE=albite_eu_1100`` with its views committed (commit
3b3e5e8), was judged by ``signoff run signoff/albite_eu_1100.toml --record
-j 8``. It passed in 30 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  electrical   13 of 13 items passed, 417 s
   PASS  slack        36 of 36 items passed, 430 s
   PASS  bench        16 of 16 items passed, 994 s
   PASS  power        4 of 4 items passed, 1248 s
   PASS  clocks       16 of 16 items passed, 1260 s
   PASS  drc          3 of 3 items passed, 1586 s
   PASS  mutants      2 of 2 items passed, 1651 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       8 of 8 items passed, 129 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS albite_eu_1100: 30 passed; not applicable: frozen, antenna, levels, record

The lock held the grade's limits file beside the block's and the locked
testbench. The testbench ran at 909 ps from ``design_1100.json`` on the
RTL, the synthesized netlist and the final netlist, with the same cycle
counts as at 1.0 GHz (write-back in 8 cycles, 0.658 beats a cycle on the
divergent workload). The power workload ran at the same period, and the
goal of at most 48.0 mW held its 45.70 mW. The planted faults ran on the
grade's own build. The mutant that survives is the known one in
``eu_fill.sv:93``. The DRC deck drew 51 of the 252 windows, as in every run.

The own checks passed on the same layout (``make GRADE=albite_eu_1100
... AS_BUILT=1``): clock tree (insertion 200.8 to 260.5 ps at SS, skew 59.7
ps, SRAM pins 200.8 to 205.3 ps, so their lead is 59.7 ps against the bar of
70), SLVT share (8.04%, against the grade's target of 35%), hold buffers
(1,650, at most 1,800), floorplan, scan shift through the 16 chains and
views. The DRC of the windows that the draw left out runs in the release
run.

Worst setup slack by unit
-------------------------

At SS in ``func``, from sign-off's own sessions (``make unit-slack
UNIT_STAGE=signoff``), the 1.0 GHz grade at 1000 ps (run signoff-6) against
the 1.1 GHz grade at 909 ps:

.. code-block:: text

   unit             1.0 GHz (signoff-6)   1.1 GHz (signoff-8)   worst endpoint at 1.1 GHz
   read-out                  +73.8                 +24.8       u_readout.row_bank[1][4]
   fill                      +71.1                 +29.6       u_fill.blocked[0][1]
   lanes                     +56.8                 +30.3       g_lane[1].u_lane.add_magnitude[30]
   issue                    +139.3                 +56.7       u_issue.entries[0][26]
   banks                     +80.1                 +64.6       g_bank[7].u_bank.request_address[5]
   beat pack                +136.1                 +65.8       u_beat_pack.current_issued[2]
   collector                 +75.6                 +67.6       u_collector.request[0][0]
   read crossbar             +67.9                 +68.1       u_read_xbar.granted[0][3]

The read-out and fill registers on the north port paths now bind: their
clock lead on the mean arrival that the 500 ps budget counts from takes
from the 379 ps that the period leaves inside the block, and sign-off's
``clocks`` check holds every port register within 45.45 ps of that mean
(worst 20.2 ps at SS).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.0 GHz (signoff-6)
     - 1.1 GHz (signoff-8)
   * - ``core_clk`` period
     - 1000 ps
     - 909 ps
   * - Setup slack, func SS / TT / FF
     - +56.8 / +190.2 / +249.6 ps
     - +24.8 / +126.7 / +177.2 ps
   * - Setup slack, shift SS
     - +492.1 ps
     - +362.8 ps
   * - Hold slack, func SS / FF, shift FF
     - +30.6 / +10.0 / +10.0 ps
     - +30.7 / +10.5 / +10.5 ps
   * - Power on the workload (TT)
     - 43.67 mW
     - 45.70 mW
   * - SRAMs, with the declared 3 mW each
     - 32.31 mW
     - 33.03 mW
   * - Leakage
     - 1.13 mW
     - 1.12 mW
   * - Static IR drop, VDD / VSS
     - 1.10% / 0.83%
     - 1.12% / 0.85%
   * - Synthesized cells
     - 33,625
     - 34,080
   * - Placed cells
     - 39,412
     - 40,334
   * - Cell area
     - 6,005.9 um2
     - 6,156.8 um2
   * - Utilization
     - 50.3%
     - 50.9%
   * - Wire length
     - 346,783 um
     - 356,936 um
   * - SLVT share
     - 9.94%
     - 8.04%
   * - Hold cells (functional, shift, other)
     - 1,723 (1,140, 581, 2)
     - 1,650 (1,094, 556, 0)
   * - ``core_clk`` insertion at SS, own check
     - 196.3 to 262.6 ps
     - 200.8 to 260.5 ps
   * - ``core_clk`` skew at SS, own check
     - 66.3 ps
     - 59.7 ps
   * - SRAM clock pins' lead on the latest sink at SS
     - 66.3 ps
     - 59.7 ps

Hold on the scan links
----------------------

The hold-buffer report of this run counts 489 scan inputs driven by
registers on another leaf that still needed a hold cell, with the capture
clock later than the launch by 21.8 ps (median, 16.0 to 26.2 ps) at FF.
The chains are ordered by the routed tree's leaf arrivals, so that figure is
mostly the 5% derates on the clock paths below the point where two leaves
part, which the order cannot remove; links within a leaf need none.

Not run
-------

The own DRC of the windows left out by sign-off's draw, and the four-state
reset check, were not run on this build; both run in the release run.
