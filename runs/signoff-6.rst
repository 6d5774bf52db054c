signoff-6: release 1.3, the new base layout, with the record
============================================================

The layout of commit b488b55, built by ``make final`` from synthesis on,
with its views committed, was judged by ``signoff run
signoff/albite_eu.toml --record -j 8``. It passed in 30 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  slack        36 of 36 items passed, 508 s
   PASS  rtl          7 of 7 items passed, 899 s
   PASS  gatesim      24 of 24 items passed, 1405 s
   PASS  power        4 of 4 items passed, 1473 s
   PASS  drc          3 of 3 items passed, 1647 s
   PASS  ir           2 of 2 items passed, 1679 s
   PASS  mutants      2 of 2 items passed, 1694 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       8 of 8 items passed, 93 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS albite_eu: 30 passed; not applicable: frozen, antenna, levels, record

The lock held the testbench of release 1.2 and the specification's limits
(16 files), and the goal of at most 48.0 mW held the workload's 43.67 mW.
The testbench passed on the RTL, on the synthesized netlist and on the
final netlist; ``rtl`` left 180 of 22,554 compare points, all in the lanes'
multipliers, to random cycles, as at the earlier releases. The planted
faults include ``stale_read_use``, which only the stale-read assertions
catch. The mutant that survives is the known one in ``eu_fill.sv:93``.

The own checks passed on the same layout (``make checks AS_BUILT=1``):
clock tree, SLVT share, hold buffers (1,723, at most 1,800), floorplan,
scan shift through the 16 chains, four-state reset, views, and DRC of the
windows that the run's draw left out.

Before and after
----------------

Release 1.2 is run signoff-5 with the own checks of the release 1.2 record.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Power on the workload (TT)
     - 58.50 mW
     - 43.67 mW
   * - SRAMs, Liberty part (of it the clock pins)
     - 22.83 mW (21.52 mW)
     - 8.31 mW (7.10 mW)
   * - SRAMs, declared part (8 x 3 mW)
     - 24.00 mW
     - 24.00 mW
   * - Registers
     - 5.43 mW
     - 5.42 mW
   * - Clock tree
     - 2.34 mW
     - 2.19 mW
   * - Clock gates
     - 0.09 mW (78)
     - 0.10 mW (86)
   * - Combinational
     - 3.53 mW
     - 3.46 mW
   * - Hold buffers, functional and scan
     - 0.23 mW
     - 0.13 mW
   * - Spares
     - 0.06 mW
     - 0.06 mW
   * - Leakage, all cells
     - 1.133 mW
     - 1.125 mW
   * - Hold cells: functional, shift, both, scan enable
     - 2,565, 445, 0, 0
     - 1,140, 581, 1, 1
   * - Hold cells: all, and those in front of SRAM inputs
     - 3,010, 1,857
     - 1,723, 470
   * - Hold cells by master
     - 1,790 BUFx2, 1,220 BUFx4
     - 1,180 BUFx2, 337 HB4xp67, 206 BUFx4
   * - Placed cells, synthesized cells
     - 40,262, 33,665
     - 39,412, 33,625
   * - Standard-cell area
     - 6,080.4 um2
     - 6,005.9 um2
   * - Utilization
     - 50.6%
     - 50.3%
   * - SLVT share (own check)
     - 12.40% (4,993 cells)
     - 9.94% (3,916 cells)
   * - Setup, func at SS, TT, FF
     - +81.5, +197.1, +254.9 ps
     - +56.8, +190.2, +249.6 ps
   * - Setup, shift at SS, TT, FF
     - +445.9, +610.7, +700.5 ps
     - +492.1, +644.0, +727.5 ps
   * - Hold, func at SS, TT, FF
     - +29.1, +15.7, +8.9 ps
     - +30.6, +16.7, +10.0 ps
   * - Hold, shift at SS, TT, FF
     - +23.4, +13.0, +7.6 ps
     - +30.6, +16.7, +10.0 ps
   * - ``core_clk`` over every sink at SS (own check): insertion, skew
     - 209.5 to 246.4 ps, 36.9 ps
     - 196.3 to 262.6 ps, 66.3 ps
   * - The same at TT
     - 158.8 to 185.9 ps, 27.1 ps
     - 148.4 to 196.4 ps, 48.0 ps
   * - The same at FF
     - 130.7 to 154.7 ps, 24.0 ps
     - 122.9 to 163.0 ps, 40.1 ps
   * - SRAM clock pins at SS (own check)
     - 214.4 to 229.5 ps
     - 196.3 to 209.2 ps
   * - Static IR drop, VDD and VSS
     - 1.58% and 1.20%
     - 1.10% and 0.83%
   * - Wire length, vias
     - 351,593 um, 453,812
     - 346,783 um, 451,966

Release 1.2's per-class figures are those of ``make report_power`` on its
run (runs/power-recovery-1.rst); the SLVT shares and the clock figures are
the own checks' of each release. The clock figures of the own check come
from the flow's extraction; with sign-off's parasitics the latest sink is
264.1 ps at SS and the SRAM pins 199.2 to 211.7 ps.

The repairs swapped the threshold of 3,796 cells after the tree and none
later, where the layout of release 1.2 had 5,484 after the tree and 541 on
global routes (the flows' logs), so the SLVT share fell from 12.40% to
9.94% with no recovery step of its own.

.. figure:: ../doc/layout.png
   :width: 480
   :alt: routed layout of release 1.3

   The routed block of this run.

The worst setup path moved from the register port to lane 0's adder
(``add_magnitude[18]`` to ``out_result[6]``, +56.8 ps at SS), whose capture
clock arrives 25.7 ps before its launch clock; the setup repair left it
there because its own margin of 20 ps was met. The skew over every sink is
now set by the SRAM clock pins, which come first by plan.

SRAM clock arrivals
-------------------

Planned: the flow's estimate before routing put the latest register at
273.0 ps at SS and each SRAM pin at 212.6 to 218.9 ps, 62 ps or less ahead.
Built, from sign-off's parasitics (``make report_macro_clocks``), late
arrivals with the constraints' derates:

.. code-block:: text

   func SS
   bank     SRAM       request    write data     read data     lead
              ps       min max       min max       min max       ps
   0       210.8  240.4  241.6  233.3  239.7  232.5  237.9     53.3
   1       209.2  239.7  241.2  239.0  244.0  260.6  264.1     54.9
   2       211.7  241.3  242.7  236.7  244.7  242.4  245.2     52.4
   3       211.1  241.4  242.5  234.0  241.1  235.2  247.5     53.0
   4       199.6  243.7  244.1  236.8  245.4  237.4  239.8     64.5
   5       200.0  237.4  244.3  240.3  248.4  239.7  243.2     64.1
   6       199.2  236.2  237.9  233.1  239.5  235.5  243.2     64.9
   7       200.8  232.8  236.7  235.7  244.0  233.7  237.1     63.3
   latest sink of core_clk: 264.1 ps

   func FF
   0       132.7  151.8  153.1  146.2  152.5  146.3  151.7     32.2
   4       125.7  154.7  155.2  150.1  156.5  150.7  153.3     39.1
   6       125.4  150.1  151.9  148.5  152.2  150.5  154.4     39.5
   latest sink of core_clk: 164.9 ps

Every SRAM pin now comes 22 to 44 ps before the registers that launch into
it at SS, where at release 1.2 they came up to 20 ps after them (run
signoff-4). The largest lead on the latest sink is 64.9 ps with sign-off's
parasitics and 66.3 ps in the own check, 5.1 and 3.7 ps inside the bar of
70 ps.

Not checked
-----------

Power and IR drop are estimates: each SRAM is taken at its Liberty power
and the specification's 3 mW, the activity comes from a simulation without
cell delays, and sign-off's SRAM power leaves out the Liberty energy of the
address and write-data buses (0.53 mW, the same with and without the clock
gate). The SRAM paths rest on the typical-only view with a 10% derate. The
whole-die DRC stays a ``tool:`` row; the windows that the draw left out were
checked by the platform's deck.
