Release 1.2
===========

Release 1.2 is commit a3cec9e. ``make signoff`` ran from a clean checkout of
that commit, with an empty build folder, on the Makefile's defaults (four
threads for synthesis, placement and sign-off, eight for the stages after
placement and the metal-only stage, eight jobs for the DRC windows). It
rebuilt the release 1.1 layout to GDS, held it to the release 1.1 digests,
applied the revision register, built the patched copy and its reference
netlist and the views of the changed layout, ran the whole sign-off of the
change's configuration ``signoff/albite_eu_revision_register.toml`` with
``--release``, and then the own checks on the changed layout. The base was
not signed off again: its netlist, SPEF and GDS are those of release 1.1,
which its own release run signed off. The command took 5,045 s (84 minutes)
in all, 40 minutes of it in sign-off and most of the rest in the own checks'
DRC windows, and exited 0.

The base
--------

.. code-block:: text

   albite_eu.v: f9ea73eac245f7d6 built, f9ea73eac245f7d6 recorded, equal
   albite_eu.spef: 02d0445f64f447d8 built, 02d0445f64f447d8 recorded, equal
   albite_eu.gds: 1efb9de2347bd8b6 built, 1efb9de2347bd8b6 recorded, equal
   CHECK base PASS

The base GDS is streamed with the date of the release 1.1 commit
(2026-12-20 11:32:27 UTC), so its bytes are those of release 1.1. The
changed layout's GDS carries the date of the release commit (2026-12-20
16:27:47 UTC). The metal-only stage gave the same database, DEF, netlist and
SPEF as run revision-register-1.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - File
     - Size (bytes)
     - SHA-256
   * - Base, ``final/albite_eu.gds``
     - 82,497,382
     - 1efb9de2347bd8b621e77ec175c40dae334c6328070305ca502fab8d200174ce
   * - Change, ``metal_eco/revision_register/albite_eu.gds``
     - 82,507,360
     - 0fd2640d02c4617df48d58cb0478feed3562c62f4f00c7daff5f543506f25301
   * - Change, ``albite_eu.v``
     - 5,355,204
     - 7752c1b548b9ce1482680178103a24770f81cb5b9e2fa273cfcfddd597d4f35e
   * - Change, ``albite_eu.spef``
     - 55,417,188
     - 54a5572cf1eade26928678d045fcd4ca0dd4eedd9e86cac32d0cab2ed521d74f

The views' GDS is the changed one. The same changed GDS came out of the
working build folder when streamed with the release commit's date.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: albite_eu_revision_register (block, asap7)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  frozen       4 of 4 items passed, 273 s
   PASS  equiv        6 of 6 items passed, 899 s
   PASS  slack        36 of 36 items passed, 900 s
   PASS  rtl          7 of 7 items passed, 1156 s
   PASS  gatesim      24 of 24 items passed, 1940 s
   PASS  drc          3 of 3 items passed, 2273 s
         note: the deck ran on 51 of the die's 252 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2368 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       8 of 8 items passed, 125 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS albite_eu_revision_register: 32 passed; not applicable: antenna, levels

The run's report gives ``release`` as true. ``frozen`` held the base layers,
the clock tree, the pins and the outline of the rebuilt release 1.1 layout
with 0 changes, and the goals held cells added, removed and moved at 0, with
17 nets routed again. ``faults`` caught all eight planted faults of the own
checks, planted in the changed layout's files, the narrow M3 wire of the DRC
window check among them. ``record`` compared the run with the rows of
signoff-5, and every figure of the run equals that of signoff-5 but the
simulator's time: setup +81.5 ps at SS, hold +8.9 ps func and +7.6 ps shift
at FF, 40,262 placed cells, 6,080.4 um2 of cells, 351,593 um of wire,
58.50 mW on the workload and 1.58% of IR drop. The release bars did not
refuse the project's own pending row ``drc_whole_die``.

Own checks
----------

.. code-block:: text

   CHECK base PASS            netlist, SPEF and GDS equal to release 1.1
   CHECK clock_tree PASS      core_clk at SS 209.5 to 246.4 ps, skew 36.9 ps
   CHECK vt_share PASS        SLVT 4,993 of 40,262 cells, 12.40%
   CHECK floorplan PASS       placed block against the plan
   CHECK floorplan PASS       spares of the changed layout, 8 of 8 taken, 556 free
   CHECK scan_shift PASS      16 chains of the changed netlist
   CHECK reset_xcheck PASS    patched RTL, 0 unknown samples after reset
   CHECK views PASS           views of the changed layout, both modes
   CHECK drc_windows PASS     201 windows beyond sign-off's 51, 252 of 252 checked

The DRC windows gave 73,960 markers in the 201 windows, all in the 15 stock
rules but 108 latch-up markers in 53 clipped windows, which are not judged,
as in run signoff-5. The release run of 1.1 gave 73,952 in the same
windows. The eight more lie in the four windows that hold the change
(columns 6 and 7 of rows 0 and 1), all in stock rules.

Releases 1.0 and 1.1 stay buildable from their commits. This run rebuilt the
release 1.1 layout byte for byte from the scripts that 1.2 keeps.
