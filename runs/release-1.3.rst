Release 1.3
===========

Release 1.3 is commit 99c2e24. ``make signoff`` ran from a clean checkout of
that commit, with an empty build folder, on the Makefile's defaults (four
threads for synthesis, placement and sign-off, eight for the stages after
placement, eight jobs for the DRC windows). It built the layout from
synthesis to GDS and the views, ran the whole sign-off of
``signoff/albite_eu.toml`` with ``--release``, and then the own checks on
the final layout. The command took 5,361 s (89 minutes) in all, about 44
minutes of it in sign-off and most of the rest in the own checks' DRC
windows, and exited 0.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: albite_eu (block, asap7)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  slack        36 of 36 items passed, 929 s
   PASS  power        4 of 4 items passed, 1269 s
   PASS  rtl          7 of 7 items passed, 1554 s
   PASS  gatesim      24 of 24 items passed, 2076 s
   PASS  drc          3 of 3 items passed, 2468 s
         note: the deck ran on 51 of the die's 252 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2558 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       9 of 9 items passed, 106 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS albite_eu: 31 passed; not applicable: frozen, antenna, levels

The run's report gives ``release`` as true. The lock held the testbench of
release 1.2 and the specification's limits, and ``rebuilt`` found the
committed views equal to those that the run built. The goal of at most
48.0 mW held 43.67 mW. ``faults`` caught all nine planted faults, the
stale-read fault and the narrow M3 wire of the DRC window check among them.
The release bars did not refuse the project's own pending row
``drc_whole_die``. Every figure equals that of run signoff-6, which the
README quotes: setup +56.8 ps at SS, hold +10.0 ps at FF, 39,412 placed
cells, 6,005.9 um2 of cells, 43.67 mW on the workload and 1.10% of IR drop.

Own checks
----------

.. code-block:: text

   CHECK clock_tree PASS
   CHECK vt_share PASS
   CHECK hold_buffers PASS 1723 hold buffers, at most 1800
   CHECK floorplan PASS
   CHECK scan_shift PASS
   CHECK reset_xcheck PASS
   CHECK views PASS
   CHECK drc_windows PASS

``core_clk`` over every sink at SS runs from 196.3 to 262.6 ps (skew 66.3
ps), with the SRAM clock pins at 196.3 to 209.2 ps, so the earliest SRAM pin
leads the latest sink by 66.3 ps, inside the bar of 70 ps. SLVT is 9.94% of
the cells (3,916). The hold cells are 1,140 functional, 581 shift, one on
both and one on a scan enable. The platform's deck ran on the 201 windows
that sign-off's draw left out, so all 252 were checked: 73,928 markers, all
in the 15 stock rules but 113 latch-up markers in clipped windows, which are
not judged (release 1.2 gave 73,960).

Layout
------

The final netlist, SPEF and GDS equal those of the working build that run
signoff-6 judged. The GDS carries the fixed date of the commit that began
release 1.3 (2026-12-20 19:56:18 UTC). The whole digests, as ``sha256sum``
gives them for the files of the build folder of the release run (``make
check_base`` of a later metal-only change holds its base to them)::

   aa1324a085f5038ceab9c09c768433e277df5d875dc4339b42c34f504e21dc26  build/albite_eu/final/albite_eu.v
   36a8dfd7ab9a4e4491e30b50d283d0114e3b56936bd75f9d594b847f855b9b1e  build/albite_eu/final/albite_eu.spef
   e90b2361a8aa1cfee766ca520fd99f57d1a1d745140254b9d02b82ec218e453a  build/albite_eu/final/albite_eu.gds

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - File
     - Size (bytes)
     - SHA-256, first 16 digits
   * - ``albite_eu.v``
     - 5,303,952
     - aa1324a085f5038c
   * - ``albite_eu.spef``
     - 55,087,281
     - 36a8dfd7ab9a4e44
   * - ``albite_eu.gds``
     - 82,528,624
     - e90b2361a8aa1cfe

CI
--

A fresh clone of commit 99c2e24 passed ``make ci`` through ``.ci/run`` with
an empty ``HOME`` in 489 s (7 steps passed, 0 failed), while the release
run shared the machine.

Not run
-------

The earlier releases were not built again. Their sign-off's ``lock`` check
fails against the lock that now holds release 1.2's testbench: 8 of the 16
locked files differ at commits 1e6c721, ec1cc1e and a3cec9e alike
(``signoff lock`` in a checkout of each).
