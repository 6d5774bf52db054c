Release 1.0
===========

Release 1.0 is commit 1e6c721. ``make signoff`` ran from a clean checkout of
that commit, with an empty build folder, on the Makefile's defaults (four
threads for synthesis, placement and sign-off, eight for the stages after
placement, eight jobs for the DRC windows). It rebuilt synthesis, the layout,
the GDS and the views, ran the whole sign-off and then the own checks. The
command took 4,876 s (81 minutes) in all: 7 minutes to the views, 43 minutes of
sign-off, and 31 minutes of own checks, most of them the DRC windows.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  slack        36 of 36 items passed, 1360 s
   PASS  drc          3 of 3 items passed, 2434 s
         note: the deck ran on 51 of the die's 252 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2539 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 68 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS albite_eu: 31 passed; not applicable: frozen, antenna, levels

``rebuilt`` held the committed abstract, the four timing models and the scan
description to the ones the run built, and ``faults`` caught all seven planted
faults of the own checks. Every figure of the run equals that of signoff-3
(``runs/signoff-3.rst``), which the README quotes, except the time the RTL
simulation took. ``signoff/pending`` holds one row of the project's own,
``drc_whole_die``, and nothing that sign-off judges.

Own checks
----------

.. code-block:: text

   CHECK clock_tree PASS      core_clk at SS 202.8 to 236.7 ps, skew 33.9 ps
   CHECK vt_share PASS        SLVT 3,442 of 38,452 cells, 8.95%
   CHECK floorplan PASS
   CHECK scan_shift PASS      16 chains, each seen after its listed length
   CHECK reset_xcheck PASS    0 unknown samples after reset
   CHECK views PASS           both modes, SS against FF
   CHECK drc_windows PASS     201 windows beyond sign-off's 51, 252 of 252 checked

Views
-----

The committed views in ``views/`` were rebuilt byte for byte. The other views
are build products of ``make views`` at this commit:

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - File
     - Size (bytes)
     - SHA-256, first 16 digits
   * - ``build/albite_eu/views/albite_eu.gds``
     - 81,910,180
     - 1acc877a25461fd1
   * - ``build/albite_eu/views/albite_eu.v``
     - 5,201,303
     - 61b4585e9e49b743
   * - ``build/albite_eu/views/albite_eu.spef``
     - 55,248,726
     - 13b69d7441845ce4

An earlier release run, from commit b92c39e, was stopped once its views were
built, because the DRC window check of that commit handed the deck a relative
report path and wrote no reports. Its layout and views already equalled the
committed ones byte for byte, although the committed views came from a build
that ran the stages after placement on four threads and the release run on
eight.

The DRC windows gave 73,779 markers in the 201 windows, all in the stock
rules but 100 latch-up markers in 47 clipped windows, which are not judged.
``make signoff`` exited 0.

Open at the release: the ``drc_whole_die`` row. Sign-off's DRC covered 51
windows in this run and 116 in the five draws of signoff-3, and the platform's
deck covers the rest. Power and IR drop remain estimates from the SRAMs'
Liberty and activity without cell delays, and paths through the SRAMs rest on
their typical-only view with a 10% derate.
