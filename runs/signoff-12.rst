signoff-12: the 1.1 GHz grade on the mended RTL, with the record
================================================================

The grade's layout, built by ``make built-albite_eu_1100`` from the RTL of
commit 248d865 with its scan-arrival table written again from a build
without it (run mend-1), with its views copied to ``views/``, was judged by
``signoff run signoff/albite_eu_1100.toml --record -j 8``. It passed in 11
minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        36 of 36 items passed, 136 s
   PASS  crossings    9 of 9 items passed, 160 s
   PASS  bench        16 of 16 items passed, 419 s
   PASS  sdc          21 of 21 items passed, 438 s
   PASS  ir           2 of 2 items passed, 526 s
   PASS  drc          3 of 3 items passed, 557 s
   PASS  mutants      2 of 2 items passed, 607 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       8 of 8 items passed, 28 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS albite_eu_1100: 30 passed; not applicable: frozen, antenna, levels, record

The testbench ran at 909 ps. The mutants caught 30 of 30 and 18 of 20 in
control logic, with the same two survivors as in run signoff-11. The DRC
deck drew 51 of the 252 windows.

The own checks passed on the same layout (``AS_BUILT=1``): clock tree
(insertion 200.6 to 257.2 ps at SS, skew 56.6 ps, SRAM lead 56.6 ps), SLVT
share (8.83% against 35%), hold buffers (1,639), floorplan, scan shift,
four-state reset and views. The DRC of the windows that the draw left out
was not run on this layout before the release run.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.5 (signoff-8)
     - Mended RTL (signoff-12)
   * - Setup slack, func SS / TT / FF
     - +24.8 / +126.7 / +177.2 ps
     - +34.1 / +130.8 / +178.7 ps
   * - Setup slack, shift SS
     - +362.8 ps
     - +387.8 ps
   * - Hold slack, func SS / FF, shift FF
     - +30.7 / +10.5 / +10.5 ps
     - +30.1 / +9.7 / +9.7 ps
   * - Power on the workload (TT)
     - 45.70 mW
     - 45.81 mW
   * - Placed cells, cell area
     - 40,334, 6,156.8 um2
     - 39,992, 6,118.8 um2
   * - Static IR drop, VDD
     - 1.12%
     - 1.12%
   * - Hold buffers
     - 1,650
     - 1,639
