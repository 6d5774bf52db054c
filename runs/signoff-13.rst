signoff-13: the portrait derivative on the mended RTL, with the record
======================================================================

The derivative's layout of commit 749d71f, with its pins at release 1.5's
places and its scan-arrival table written again from a build without it
(run mend-1), and its views copied to ``views/``, was judged by ``signoff
run signoff/albite_eu_portrait.toml --record -j 8``. It passed in 11
minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        36 of 36 items passed, 139 s
   PASS  crossings    9 of 9 items passed, 157 s
   PASS  bench        16 of 16 items passed, 325 s
   PASS  sdc          21 of 21 items passed, 447 s
   PASS  ir           2 of 2 items passed, 519 s
   PASS  drc          3 of 3 items passed, 548 s
   PASS  mutants      2 of 2 items passed, 602 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       9 of 9 items passed, 27 s
           note: 1 faults are planted only at a release
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS albite_eu_portrait: 30 passed; not applicable: frozen, antenna, levels, record

The configuration holds ten faults, and the tenth, ``narrow_m3_wire``, is
planted only at a release, as the note says. The mutants caught 30 of 30
and 18 of 20 in control logic, with the same two survivors as in run
signoff-11. The DRC deck drew 51 of the 252 windows.

The own checks passed on the same layout (``AS_BUILT=1``): clock tree
(insertion 200.0 to 258.0 ps at SS, skew 58.0 ps, SRAM pins 200.0 to 202.8
ps, so their lead is 58.0 ps against the bar of 70), SLVT share (4.42%
against the target of 12.40%), hold buffers (1,530, at most 1,800),
floorplan with the slot's rules, scan shift, four-state reset and views
(with the master's name in the abstract, which equals release 1.5's). The
DRC of the windows that the draw left out was not run on this layout before
the release run.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.5 (signoff-9)
     - Mended RTL (signoff-13)
   * - Setup slack, func SS / TT / FF
     - +68.5 / +198.2 / +257.3 ps
     - +30.4 / +163.7 / +235.8 ps
   * - Setup slack, shift SS
     - +469.3 ps
     - +463.2 ps
   * - Hold slack, func SS / FF, shift FF
     - +26.0 / +10.5 / +10.5 ps
     - +29.3 / +10.4 / +10.4 ps
   * - Power on the workload (TT)
     - 43.71 mW
     - 43.67 mW
   * - Placed cells, cell area
     - 39,386, 6,026.0 um2
     - 38,735, 6,019.0 um2
   * - Wire length
     - 352,169 um
     - 352,279 um
   * - Static IR drop, VDD
     - 1.09%
     - 1.09%
   * - Hold buffers
     - 1,798
     - 1,530

Setup at SS fell from +68.5 to +30.4 ps. The derivative's scan-arrival table
moves the chains and their wires, and the flow's own setup slack was +38.6
ps without it and +22.6 ps with it; the hold cells fell from 1,552 to 1,530.
Both stay within the limits, so the table is kept as the flow intends.
