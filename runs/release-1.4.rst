Release 1.4
===========

Release 1.4 is commit 035ec2d (local tag ``release-1.4``). Its release run
is that of commit 6cd2389, whose build inputs are the same but for the own
DRC window check, and the re-run of that check with its fix on the same
build folder.

``make signoff`` ran from a clean checkout of commit 6cd2389, with an empty
build folder, on the Makefile's defaults. It built both grades side by
side, the 1.0 GHz grade ``albite_eu`` with four threads up to placement and
eight after it, the 1.1 GHz grade ``albite_eu_1100`` with four and six, each
from synthesis to GDS and its views. The two whole sign-off runs with
``--release`` took turns, each with eight jobs, and each grade's own checks
followed its sign-off, with eight jobs for the DRC windows. The command took
6,881 s (115 minutes) and exited 2: both sign-off runs passed, and every own
check passed but the 1.1 GHz grade's DRC window check::

   albite_eu: sign-off exit status 0, own checks exit status 0
   albite_eu_1100: sign-off exit status 0, own checks exit status 2
   CHECK drc_windows FAIL markers beyond stock rules: V1.S.4 12

The 12 markers of V1.S.4 lie in 8 of the 201 windows that the grade's
sign-off draw left out. V1.S.4 is one of the rules that stock blocks break
by sign-off's own count: the 1.0 GHz grade's run of the same release lists
it among its 15 stock rules, and so does ``tests/cases/drc_stock_rules.txt``,
written from a whole sign-off run's markers. The 1.1 GHz grade's draw held no
V1.S.4 marker, and the check took the stock rules from that draw alone.
Commit 035ec2d adds the committed list to the rules of the runs given. On
window ``c05r00`` of the release build the check fails without the list
(``V1.S.4 3``) and passes with it. ``make check_drc_windows AS_BUILT=1
GRADE=albite_eu_1100`` at commit 035ec2d on the release run's build folder
then gave:

.. code-block:: text

   drawn by sign-off in 1 runs: 51 windows; checked here: 201
   stock rules, from sign-off's markers and tests/cases/drc_stock_rules.txt: GATE.S.1 LIG.LISD.S.7
     LIG.S.4-5 M1.S.2 M4.S.3 M4.S.4 M4.S.5 M5.S.5 V0.S.1 V1.S.4 V2.M3.AUX.2 V4.M5.AUX.2
     V5.M6.AUX.2 V6.M7.AUX.2 V7.M8.AUX.2
   windows checked by sign-off or here: 252 of 252
   CHECK drc_windows PASS

in 2,521 s, alone on the machine but for the own work of the session.

The commits after 035ec2d change documents and run records only.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: albite_eu (block, asap7)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 1672 s
         note: the deck ran on 51 of the die's 252 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1713 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       9 of 9 items passed, 166 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS albite_eu: 31 passed; not applicable: frozen, antenna, levels

   signoff 1.6d: albite_eu_1100 (block, asap7)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  electrical   13 of 13 items passed, 451 s
   PASS  slack        36 of 36 items passed, 458 s
   PASS  bench        16 of 16 items passed, 554 s
   PASS  drc          3 of 3 items passed, 1702 s
   PASS  power        4 of 4 items passed, 1712 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       9 of 9 items passed, 92 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS albite_eu_1100: 31 passed; not applicable: frozen, antenna, levels

Each run's report gives ``release`` as true. Each lock held the locked
testbench and both limits files, and each ``rebuilt`` found the committed
views of its grade equal to those that the run built, the shared abstract
among them, with the other grade's views in place. Each ``faults`` caught
the nine faults of its configuration: the two planted in the RTL, and the
layout faults planted in the grade's own build, the narrow M3 wire of the
DRC window check among them. The release bars did not refuse the project's
own pending row ``drc_whole_die``. Every figure equals that of the grade's
recorded run: for the 1.0 GHz grade run signoff-6 (setup +56.8 ps, hold
+10.0 ps, 43.67 mW, 39,412 placed cells), for the 1.1 GHz grade run
signoff-8 (setup +24.8 ps, hold +10.5 ps, 45.70 mW against the goal of
48.0 mW, 40,334 placed cells).

Own checks
----------

.. code-block:: text

   albite_eu                                       albite_eu_1100
   CHECK base PASS
   CHECK clock_tree PASS                           CHECK clock_tree PASS
   CHECK vt_share PASS                             CHECK vt_share PASS
   CHECK hold_buffers PASS 1723 hold buffers, ...  CHECK hold_buffers PASS 1650 hold buffers, at most 1800
   CHECK floorplan PASS                            CHECK floorplan PASS
   CHECK scan_shift PASS                           CHECK scan_shift PASS
   CHECK reset_xcheck PASS                         CHECK reset_xcheck PASS
   CHECK views PASS                                CHECK views PASS
   CHECK drc_windows PASS                          CHECK drc_windows FAIL (V1.S.4 12), PASS when re-run

``check_base`` found the 1.0 GHz grade's netlist, SPEF and GDS equal to
release 1.3's digests. At SS ``core_clk`` over every sink runs from 196.3
to 262.6 ps in the 1.0 GHz grade (skew 66.3 ps, SRAM pins 196.3 to
209.2 ps) and from 200.8 to 260.5 ps in the 1.1 GHz grade (skew 59.7 ps,
SRAM pins 200.8 to 205.3 ps), so the SRAM pins lead the latest sink by 66.3
and 59.7 ps, inside the bar of 70 ps. SLVT is 9.94% of the cells (3,916 of
39,412) against the 1.0 GHz grade's target of 12.40%, and 8.04% (3,244 of
40,334) against the 1.1 GHz grade's 35%. The platform's deck ran on the 201
windows that each sign-off run's draw left out: 73,928 markers in the
1.0 GHz grade, as at release 1.3, and 74,244 in the 1.1 GHz grade, all in
stock rules but the latch-up markers of clipped windows (113 in each grade),
which are not judged.

Layout
------

The 1.0 GHz grade's final netlist, SPEF and GDS equal release 1.3's
(``runs/release-1.3.rst``). Those of the 1.1 GHz grade equal the working
build that run signoff-8 judged. Both GDS files carry the fixed date of the
commit that began release 1.3 (2026-12-20 19:56:18 UTC). The whole digests
of the 1.1 GHz grade, as ``sha256sum`` gives them for the files of the
release run's build folder::

   4db3fdc239247b02bdcb50413ad73a2698c9c9b057be3bb110831b8ca6c1c569  build/albite_eu_1100/final/albite_eu.v
   8f748e1f0337e706e326ac3524f3886f0844b86a1e7d81000a29e2fc4108f22b  build/albite_eu_1100/final/albite_eu.spef
   a4c575771e99750d43036e18b574bc4b60f4ed30328d6560f7d79420401d695f  build/albite_eu_1100/final/albite_eu.gds

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - File
     - Grade
     - Size (bytes)
     - SHA-256, first 16 digits
   * - ``albite_eu.v``
     - 1.0 GHz
     - 5,303,952
     - aa1324a085f5038c
   * - ``albite_eu.spef``
     - 1.0 GHz
     - 55,087,281
     - 36a8dfd7ab9a4e44
   * - ``albite_eu.gds``
     - 1.0 GHz
     - 82,528,624
     - e90b2361a8aa1cfe
   * - ``albite_eu.v``
     - 1.1 GHz
     - 5,373,601
     - 4db3fdc239247b02
   * - ``albite_eu.spef``
     - 1.1 GHz
     - 55,653,071
     - 8f748e1f0337e706
   * - ``albite_eu.gds``
     - 1.1 GHz
     - 81,931,240
     - a4c575771e99750d

CI
--

A fresh clone of commit 95a6956, whose build inputs equal those of
6cd2389, passed ``make ci`` through ``.ci/run`` with an empty ``HOME`` in
1,115 s (12 steps passed, 0 failed), while the release run shared the
machine; a clone of 7b9954c had taken 903 s with the machine less loaded.

Not run
-------

``make signoff`` from a clean checkout of 035ec2d itself was not run in
this session, since one takes about two hours; its layouts, views and
sign-off configurations equal those of 6cd2389, and only the own DRC window
check differs, which was re-run as above. The 1.0 GHz grade's DRC window
check was not re-run with the fix, which adds no rule to the 15 that its
sign-off run gave.

The earlier releases were not built again. Their sign-off's ``lock`` check
fails against the lock, which now also holds the 1.1 GHz grade's limits
file, as it did at release 1.3 (the committed testbench and cases of
commits 1e6c721, ec1cc1e and a3cec9e differ from the locked ones).
