Release 1.1
===========

Release 1.1 is commit ec1cc1e. ``make signoff`` ran from a clean checkout of
that commit, with an empty build folder, on the Makefile's defaults (four
threads for synthesis, placement and sign-off, eight for the stages after
placement, eight jobs for the DRC windows). It rebuilt synthesis, the layout,
the GDS and the views, ran the whole sign-off with ``--release`` and then the
own checks. The command took 5,166 s (86 minutes) in all, 48 minutes of it
in sign-off and most of the rest in the own checks' DRC windows, and exited
0.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: albite_eu (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  slack        36 of 36 items passed, 987 s
   PASS  drc          3 of 3 items passed, 2395 s
         note: the deck ran on 51 of the die's 252 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2460 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       8 of 8 items passed, 100 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS albite_eu: 31 passed; not applicable: frozen, antenna, levels

The run's report gives ``release`` as true. ``faults`` caught all eight
planted faults of the own checks, the narrow M3 wire of the DRC window
check among them, which runs only at a release. The release bars did not
refuse the project's own pending row ``drc_whole_die`` and printed nothing
about it. Every figure of the run equals that of signoff-4
(``runs/signoff-4.rst``), which the README quotes: setup +81.5 ps at SS,
hold +9.0 ps func and +7.7 ps shift at FF, 40,262 placed cells, 6,080.4 um2
of cells, 58.50 mW on the workload and 1.58% of IR drop.

Own checks
----------

.. code-block:: text

   CHECK clock_tree PASS      core_clk at SS 209.5 to 246.4 ps, skew 36.9 ps
   CHECK vt_share PASS        SLVT 4,993 of 40,262 cells, 12.40%
   CHECK floorplan PASS       53 passed, the spare islands among them
   CHECK scan_shift PASS      16 chains, each seen after its listed length
   CHECK reset_xcheck PASS    0 unknown samples after reset
   CHECK views PASS           both modes, SS against FF
   CHECK drc_windows PASS     201 windows beyond sign-off's 51, 252 of 252 checked

The DRC windows gave 73,952 markers in the 201 windows, all in the stock
rules but 108 latch-up markers in 53 clipped windows, which are not judged.
Each spare island gives four markers of the stock rule LIG.LISD.S.7, where
its tie cell stands on the inverter in the row below.

Views and the GDS
-----------------

The committed views in ``views/`` were rebuilt and held to the built ones by
``rebuilt``, and ``make views`` ended in ``CHECK views PASS``. The other views
are build products of ``make views`` at this commit. A second build of the
same commit from another clean checkout and an empty build folder
(``make gds``) streamed a GDS with the same SHA-256, because the headers now
carry the commit's date (2026-12-20 11:32:27 UTC) in place of the time of the
run.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - File
     - Size (bytes)
     - SHA-256, first 16 digits
   * - ``build/albite_eu/views/albite_eu.gds``
     - 82,497,382
     - 1efb9de2347bd8b6, in both builds
   * - ``build/albite_eu/views/albite_eu.v``
     - 5,354,727
     - f9ea73eac245f7d6
   * - ``build/albite_eu/views/albite_eu.spef``
     - 55,400,085
     - 02d0445f64f447d8

The whole digests, as ``sha256sum`` gives them for the files of the build
folder of the release run (``build/albite_eu/final``, which the views copy)::

   f9ea73eac245f7d68ac3a9bb06b31c5d4dc0894678b2bc0e600a6df6f34bc5f6  build/albite_eu/final/albite_eu.v
   02d0445f64f447d898ba48078644449bd01384e89bc250327eec82b5a2eae3f8  build/albite_eu/final/albite_eu.spef
   1efb9de2347bd8b621e77ec175c40dae334c6328070305ca502fab8d200174ce  build/albite_eu/final/albite_eu.gds

The netlist and SPEF equal those of the signoff-4 layout, so the layout is
the one that signoff-4 signed off. Two builds of commit 88dbf7c, streamed the
same way, also agreed with each other (7fd58012aaff3cfd).

Earlier release runs
--------------------

Two release runs came before this one and did not give the release:

- Commit 88dbf7c gave SIGNOFF FAIL on ``faults`` (30 passed): the command
  of ``narrow_m3_wire`` failed without the fault too, ``CHECK drc_windows
  FAIL build/signoff/albite_eu: no windows``, because the copy of the project
  that a fault runs in holds no finished sign-off run. Its own checks then
  failed the DRC windows on 140 markers of ``LIG.LISD.S.7LIG.LISD.S.7 : Min.
  corner-to-corner spacing ...`` in 35 windows, one for each spare island
  that sign-off's draw had left out: the deck names that stock rule twice,
  and the check took the name for another rule. Every other sign-off check
  and own check passed. Commit ddc9b6f gave the fault a committed list of
  the stock rules.
- Commit ddc9b6f was stopped 20 minutes into its run, before its own checks
  could fail the same way, and commit ec1cc1e strips the repeated name.

Release 1.0 stays buildable from its commit: a build of the repository at
the start of this release, whose layout scripts are those of release 1.0,
gave the netlist and SPEF of the release 1.0 record byte for byte.
