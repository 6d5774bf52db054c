signoff-5: the revision register in metal, with the record
==========================================================

The changed layout of run revision-register-1 (commit a18cac0, the same
database at every later commit), with the patched testbench of commit
ccadfa7 and the views of the changed layout, was judged by its own
configuration, ``signoff/albite_eu_revision_register.toml``, with
``--record`` (``make metal-eco-signoff RECORD=1 THREADS=8``). It passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 337 s
   PASS  frozen       4 of 4 items passed, 358 s
   PASS  slack        36 of 36 items passed, 363 s
   PASS  rtl          7 of 7 items passed, 795 s
   PASS  gatesim      24 of 24 items passed, 1158 s
   PASS  drc          3 of 3 items passed, 1410 s
         note: the deck ran on 51 of the die's 252 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1464 s
         note: survivor 96 (control): .../patched/revision_register/rtl/eu_fill.sv:93
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       7 of 7 items passed, 79 s
         note: 1 faults are planted only at a release
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS albite_eu_revision_register: 31 passed; not applicable: antenna, levels, record

``frozen`` found 0 changes in the base layers, the clock tree, the pins and
the outline of the release 1.1 final layout, with 17 nets routed again, and
the goals held ``cells_added``, ``cells_removed`` and ``cells_moved`` at 0.
``equiv`` proved the changed netlist equal to the netlist synthesized from
the patched RTL, and ``rtl`` to the patched RTL itself (169 of 22,546
compare points, all in the lanes' multipliers, rest on random cycles, as at
release 1.1). The testbench of the patched copy passed on the patched RTL, on
its netlist and on the changed layout's netlist from four starts each. The
seven planted faults of the own checks were planted in the changed layout's
files. The run took 28 minutes on eight threads, and its 19 figures are the
rows of ``albite_eu_revision_register`` in the record.

The own checks passed on the same layout: the base's digests, clock tree
(``core_clk`` at SS 209.5 to 246.4 ps, skew 36.9 ps, as at release 1.1),
SLVT share (4,993 cells, 12.40%), floorplan, the spares against the change's
list (8 of 8 taken, 556 free), scan shift through the 16 chains, the
four-state reset of the patched RTL, the views, and DRC of the 201 windows
that the run's draw left out (252 of 252 checked, 73,960 markers, all in the
15 stock rules but 108 latch-up markers in 53 clipped windows, which are not
judged; release 1.1 gave 73,952).

Before and after
----------------

Release 1.1 is the signoff-4 layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Worst slack (ps)
     - Corner
     - signoff-4
     - signoff-5
   * - Setup, func
     - SS, TT, FF
     - +81.5, +195.3, +254.8
     - +81.5, +197.1, +254.9
   * - Hold, func
     - SS, TT, FF
     - +29.1, +15.7, +9.0
     - +29.1, +15.7, +8.9
   * - Setup, shift
     - SS, TT, FF
     - +446.3, +611.0, +700.7
     - +445.9, +610.7, +700.5
   * - Hold, shift
     - SS, TT, FF
     - +23.5, +13.1, +7.7
     - +23.4, +13.0, +7.6

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - signoff-4
     - signoff-5
   * - Placed cells, cell area, utilization
     - 40,262, 6,080.4 um2, 50.6%
     - the same
   * - Wire length
     - 351,410 um
     - 351,593 um
   * - Power on the workload, leakage
     - 58.503 mW, 1.1333 mW
     - 58.504 mW, 1.1333 mW
   * - Static IR drop, worst rail
     - 11.0 mV (1.58%)
     - 11.0 mV (1.58%)
   * - Synthesized cells of the reference
     - 33,520
     - 33,665 (patched RTL)

The worst paths of the block are not on the register port, so its worst
slacks moved only through the coupling of the new wires to their neighbours;
the largest move is +1.8 ps of func setup at TT. The hold margins at FF fell
by 0.1 ps.
