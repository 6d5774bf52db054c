Release 1.5
===========

Release 1.5 is commit 236d7f4 (local tag ``release-1.5``). It adds the
portrait derivative ``albite_eu_portrait`` and keeps the two speed grades
as released.

``make signoff`` ran from a clean checkout of commit 236d7f4, with an empty
build folder, on the Makefile's defaults. It built the two speed grades side
by side, the 1.0 GHz grade ``albite_eu`` with four threads up to placement
and eight after it, the 1.1 GHz grade ``albite_eu_1100`` with four and six,
and the derivative with four and six once the 1.0 GHz grade's build had
ended, each from synthesis to GDS and its views. The three whole sign-off
runs with ``--release`` took turns, each with eight jobs, and each
configuration's own checks followed its sign-off, with eight jobs for the
DRC windows. The command began at 12:21:07 UTC on 2026-12-21, took 7,889 s
(131 minutes) and exited 0::

   albite_eu: sign-off exit status 0, own checks exit status 0
   albite_eu_1100: sign-off exit status 0, own checks exit status 0
   albite_eu_portrait: sign-off exit status 0, own checks exit status 0

A sampler read the machine's used memory and one-minute load every 10 s
through the run (782 samples). Used memory peaked at 24.1 GB (13:31 UTC)
of the machine's 47 GB; the load averaged 13.8 and peaked at 28.5 (13:34
UTC), and stood above the machine's 15 cores for 58 of the 131 minutes,
while the own DRC window checks of finished configurations (eight jobs
each, up to two at once) ran beside the next configuration's sign-off
(eight jobs). In those phases the run oversubscribed
the machine's 15 cores, which the Makefile's schedule does not prevent: it
keeps the whole sign-off runs apart, but not a DRC window check from the
next sign-off. Job counts change no result, only the run's length; this is
listed as open in the README.

The commit before this release's, 165b02e, had a release run started on it
in the previous session; that session was cut off by a restart of the
machine while the run was in its second sign-off, so the run has no result
and is not counted. The commits between 165b02e and 236d7f4 change run
records only.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: albite_eu (block, asap7)
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  slack        36 of 36 items passed, 339 s
   PASS  bench        16 of 16 items passed, 813 s
   PASS  power        4 of 4 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 1377 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       9 of 9 items passed, 68 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS albite_eu: 31 passed; not applicable: frozen, antenna, levels

   signoff 1.6d: albite_eu_1100 (block, asap7)
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  slack        36 of 36 items passed, 448 s
   PASS  bench        16 of 16 items passed, 626 s
   PASS  power        4 of 4 items passed, 1320 s
   PASS  drc          3 of 3 items passed, 1588 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       9 of 9 items passed, 90 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS albite_eu_1100: 31 passed; not applicable: frozen, antenna, levels

   signoff 1.6d: albite_eu_portrait (block, asap7)
   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  slack        36 of 36 items passed, 446 s
   PASS  bench        16 of 16 items passed, 794 s
   PASS  macros       7 of 7 items passed, 1111 s
   PASS  power        4 of 4 items passed, 1404 s
   PASS  drc          3 of 3 items passed, 1802 s
         note: the deck ran on 51 of the die's 252 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1951 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       10 of 10 items passed, 71 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS albite_eu_portrait: 31 passed; not applicable: frozen, antenna, levels

The excerpts keep the lines that the release depends on; each run passed
all of its 31 checks. Each run's report gives ``release`` as true and lists
nothing as not run. Each lock held the locked testbench and the three limits
files, and each ``rebuilt`` found the committed views of its configuration
equal to those that the run built, with the other configurations' views in
place. Each DRC draw took 51 of the 252 windows. The release bars did not
refuse the project's own pending row ``drc_whole_die``.

Every figure equals that of the configuration's recorded run (``record``
21 of 21 each): for the 1.0 GHz grade run signoff-6 (setup +56.8 ps, hold
+10.0 ps, 43.67 mW, 39,412 placed cells), for the 1.1 GHz grade run
signoff-8 (setup +24.8 ps, hold +10.5 ps, 45.70 mW, 40,334 placed cells),
and for the derivative run signoff-9 (setup +68.5 ps, hold +10.5 ps,
43.71 mW against the goal of 48.0 mW, 1.09% IR drop, 39,386 placed cells,
6,026.0 um2 of cells, 352,169 um of wire, die 137.16 x 179.712 um).

The derivative's ``faults`` caught ten faults: the two planted in the RTL
and its eight layout faults, ``landscape_die`` among them. The committed
record of run signoff-9 gives ``faults 9 of 9`` for the same configuration,
which at signoff-9's commit already held these ten; that run's report is no
longer on this machine, so which count is its own could not be read again.
This run's count, ten, is the one read here.

Own checks
----------

.. code-block:: text

   albite_eu                   albite_eu_1100              albite_eu_portrait
   CHECK base PASS             CHECK base PASS
   CHECK clock_tree PASS       CHECK clock_tree PASS       CHECK clock_tree PASS
   CHECK vt_share PASS         CHECK vt_share PASS         CHECK vt_share PASS
   CHECK hold_buffers PASS     CHECK hold_buffers PASS     CHECK hold_buffers PASS
     1723, at most 1800          1650, at most 1800          1798, at most 1800
   CHECK floorplan PASS        CHECK floorplan PASS        CHECK floorplan PASS
   CHECK scan_shift PASS       CHECK scan_shift PASS       CHECK scan_shift PASS
   CHECK reset_xcheck PASS     CHECK reset_xcheck PASS     CHECK reset_xcheck PASS
   CHECK views PASS            CHECK views PASS            CHECK views PASS
   CHECK drc_windows PASS      CHECK drc_windows PASS      CHECK drc_windows PASS

``check_base`` found the 1.0 GHz grade's netlist, SPEF and GDS equal to
release 1.3's digests and the 1.1 GHz grade's equal to release 1.4's::

   albite_eu.v: aa1324a085f5038c built, aa1324a085f5038c recorded, equal     (1.0 GHz)
   albite_eu.spef: 36a8dfd7ab9a4e44 built, 36a8dfd7ab9a4e44 recorded, equal
   albite_eu.gds: e90b2361a8aa1cfe built, e90b2361a8aa1cfe recorded, equal
   albite_eu.v: 4db3fdc239247b02 built, 4db3fdc239247b02 recorded, equal     (1.1 GHz)
   albite_eu.spef: 8f748e1f0337e706 built, 8f748e1f0337e706 recorded, equal
   albite_eu.gds: a4c575771e99750d built, a4c575771e99750d recorded, equal

The derivative's clock at SS runs from 203.6 to 260.5 ps over its 7,290
sinks (skew 56.9 ps), with the SRAM clock pins at 203.6 to 209.9 ps, so
they lead the latest sink by 56.9 ps against the bar of 70; at TT 154.1 to
198.6 ps, at FF 127.8 to 165.4 ps. SLVT is 10.61% of its cells (4,179 of
39,386) against the target of 12.40%; the grades' figures are those of
release 1.4 (9.94% and 8.04%). The floorplan check held the derivative to
the slot's outline and edge rules and the grades to the block's.

The platform's deck ran on the 201 windows that each sign-off run's draw
left out, 252 of 252 windows in all for each configuration: 73,928 markers
in the 1.0 GHz grade, 74,244 in the 1.1 GHz grade and 76,187 in the
derivative (14 columns by 18 rows of windows), all in the 15 stock rules
that the check prints but the latch-up markers of clipped windows, which
are not judged::

   stock rules, from sign-off's markers and tests/cases/drc_stock_rules.txt: GATE.S.1
     LIG.LISD.S.7 LIG.S.4-5 M1.S.2 M4.S.3 M4.S.4 M4.S.5 M5.S.5 V0.S.1 V1.S.4
     V2.M3.AUX.2 V4.M5.AUX.2 V5.M6.AUX.2 V6.M7.AUX.2 V7.M8.AUX.2
   windows checked by sign-off or here: 252 of 252
   CHECK drc_windows PASS

Layout
------

The derivative's final netlist, SPEF and GDS, as ``sha256sum`` gives them
for the files of the release run's build folder::

   9fbbf1f18949083b386095066676a73a5a57c2000973f2a564b2ba5f8efb6076  build/albite_eu_portrait/final/albite_eu.v
   67c6c9dd29ec993cee92b59ec09cac58c7484513baa18bfa46ca08630f1924d4  build/albite_eu_portrait/final/albite_eu.spef
   fb84757b90a0ad4e2415830b8fde41c23b42de17d30e8c2f50956783bad82c59  build/albite_eu_portrait/final/albite_eu.gds

with sizes of 5,308,594, 55,377,284 and 82,185,458 bytes. The working
build that run signoff-9 judged is no longer on this machine, so these
digests could not be compared with it; the equality rests on sign-off's
``rebuilt`` (committed views equal to the built ones) and ``record`` (every
figure equal to signoff-9's). The grades' digests are those of
``runs/release-1.4.rst``.

CI
--

A fresh clone of commit 236d7f4 ran ``make ci`` through ``.ci/run`` with an
empty ``HOME`` after the release run ended, with the machine otherwise
idle: 17 steps passed, 0 failed, in 292 s (``ci: 17 passed, 0 failed``,
``make ci took 292 s``). Its lock check found no lock beside the clone
and judged nothing (N/A), as in every CI run; the release run's sign-off
compared the lock.

Not run
-------

The earlier releases were not built again. Their sign-off's ``lock`` check
fails against the lock, which now also holds the derivative's limits file
(and the 1.1 GHz grade's since release 1.4, and the testbench of release
1.2 since release 1.3).
