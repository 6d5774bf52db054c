Release 1.6
===========

Release 1.6 mends the operand-read starvation and the counter read after a
register-port reset in the RTL that all three configurations share, and
builds each configuration anew (runs mend-1, signoff-11 to signoff-13).

First release run, commit bddc4ce
---------------------------------

``make signoff`` ran from a clean checkout of commit bddc4ce with an empty
build folder. It began at 00:21:58 UTC on 2026-12-22, took 3,368 s (56
minutes) and exited 2::

   albite_eu: sign-off exit status 0, own checks exit status 0
   albite_eu_1100: sign-off exit status 0, own checks exit status 2
   albite_eu_portrait: sign-off exit status 0, own checks exit status 0

Each configuration's whole sign-off with ``--release`` passed, 31 checks
each (frozen, antenna and levels not applicable), with lock 3 of 3, rebuilt
6 of 6, record 21 of 21, and faults 9 of 9, 9 of 9 and 10 of 10. The final
netlist, SPEF and GDS of each configuration equal those of the builds that
runs signoff-11 to signoff-13 judged, byte for byte. Every own check
passed but one: the 1.1 GHz grade's DRC window check found one marker of
GATE.ACTIVE.S.4 in window c05r07, which its sign-off draw had left out::

   c05r07: 678 markers, 1 beyond stock (GATE.ACTIVE.S.4 1)
   windows checked by sign-off or here: 252 of 252
   CHECK drc_windows FAIL markers beyond stock rules: GATE.ACTIVE.S.4 1

The marker is a 5 nm gate-to-active spacing where a ``FILLERxp5`` abuts an
``AO211x2`` at (58.09, 77.69) um, a marker of cell abutment. A sign-off run
of the same layout, ``signoff run signoff/albite_eu_1100.toml --only drc
--seed 2 -j 4``, drew c05r07 among its 51 windows, found the same marker and
counted it among the rules that stock blocks break (drc PASS, 28,382
markers in 15 stock rules). The check's committed list of stock rules had
been written from one earlier run's markers, which held none of that rule.
``make drc-stock-rules`` now adds a passed run's rules to the list, and the
list gained GATE.ACTIVE.S.4 (commit a213d09). The check on c05r07 alone
with the new list passes.

Used memory peaked at 25.4 GB (00:52 UTC); the load averaged 13.1 over
the run, peaked at 30.2 (00:55 UTC) and stood above the machine's 15 cores
for about 20 of its 56 minutes, while own DRC window checks ran beside the
next sign-off, as in release 1.5's run.

A second run, on commit d3b1e0e, was stopped 20 s after its start, before
any build had ended, when the integration notes were found to give the
figures of release 1.5's layouts; it has no result. Commit 4a58a68 brings
them to the layouts of release 1.6.

Release run, commit 0e0e7d0
---------------------------

Release 1.6 is commit 0e0e7d0 (local tag ``release-1.6``). ``make signoff``
ran from a clean checkout of it with an empty build folder, on the
Makefile's defaults: the two speed grades side by side (four threads up to
placement, then eight for the 1.0 GHz grade and six for the 1.1 GHz grade),
the derivative with four and six once the 1.0 GHz grade's build had ended,
the three whole sign-off runs with ``--release`` in turn with eight jobs
each, and each configuration's own checks after its sign-off. It began at
01:26:16 UTC on 2026-12-22, took 3,566 s (59 minutes) and exited 0::

   albite_eu: sign-off exit status 0, own checks exit status 0
   albite_eu_1100: sign-off exit status 0, own checks exit status 0
   albite_eu_portrait: sign-off exit status 0, own checks exit status 0

.. code-block:: text

   signoff 1.6d: albite_eu (block, asap7)
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 146 s
   PASS  bench        16 of 16 items passed, 328 s
   PASS  drc          3 of 3 items passed, 569 s
   PASS  mutants      2 of 2 items passed, 636 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       9 of 9 items passed, 29 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS albite_eu: 31 passed; not applicable: frozen, antenna, levels

   signoff 1.6d: albite_eu_1100 (block, asap7)
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        36 of 36 items passed, 153 s
   PASS  bench        16 of 16 items passed, 380 s
   PASS  drc          3 of 3 items passed, 680 s
   PASS  mutants      2 of 2 items passed, 740 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       9 of 9 items passed, 37 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS albite_eu_1100: 31 passed; not applicable: frozen, antenna, levels

   signoff 1.6d: albite_eu_portrait (block, asap7)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        36 of 36 items passed, 251 s
   PASS  bench        16 of 16 items passed, 615 s
   PASS  drc          3 of 3 items passed, 766 s
   PASS  mutants      2 of 2 items passed, 824 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       10 of 10 items passed, 33 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS albite_eu_portrait: 31 passed; not applicable: frozen, antenna, levels

The lock held 19 files, the three configurations' limits files and the
limits file of the 128-word SRAM configuration among them. ``record``
matched every figure of runs signoff-11, signoff-12 and signoff-13. The
release bars ran the planted fault that only a release plants
(``narrow_m3_wire``) in each configuration. Sign-off's DRC drew 51 windows
in each run.

Every own check passed on each configuration: clock tree, Vt share, hold
buffers (1,582, 1,639 and 1,530 of at most 1,800), floorplan, scan shift,
four-state reset, views, and the DRC of the 201 windows that each sign-off
draw left out, 252 of 252 windows in all for each, with every marker in a
stock rule (73,783, 74,633 and 75,289 markers in the windows checked there).
No configuration has a base release, so ``check_base`` did not run.

The final netlist, SPEF and GDS of each configuration equal those that runs
signoff-11 to signoff-13 judged, byte for byte, as ``sha256sum`` gives them
for the release run's build folder:

.. code-block:: text

   albite_eu.v      c47426caf47ff5515cc1843293d54cf21a8ed7babac9da1a98c7cd7c6915d316  5,237,000   1.0 GHz
   albite_eu.spef   838ccd90fc1523153e2d0fe098613466b4e7bd464687fecb6ced29d92f83e347  54,978,503
   albite_eu.gds    941ba112dc4891be65d729526b0bad4006b3ee463387933aeb9132f5b504e68d  81,399,568
   albite_eu.v      186fa169bd8d781547b106654dcb09e4d0ca4e526fdc6084b1e58071a79f6338  5,343,638   1.1 GHz
   albite_eu.spef   1a5e1c93608e4081cc9a37c196bd8f9e41f03542bfe1fa336b5afbae2c0ffc37  54,953,990
   albite_eu.gds    69b42a400986c887e3bb0b38588eb62bc7fd1d3687275b45c69597b2d24a900a  81,969,386
   albite_eu.v      2d0102295bc218566649900b12ef3c158fc64dcf28e9c0056f796e9b79b31176  5,248,230   portrait
   albite_eu.spef   0be631d9b03ac20cc890c574d4f97e878be3a144104cb82c741c15a07eba92f8  55,101,438
   albite_eu.gds    8275ef052448a798c46a7ab2c8effccf8b592755396cc9223cc7179f382b8a8d  81,195,836

A sampler read used memory and the one-minute load every 30 s (123
samples). Used memory peaked at 24.0 GB (01:57 UTC) of the machine's 47 GB;
the load averaged 13.3, peaked at 29.8 (01:59 UTC) and stood above the 15
cores in 50 samples, about 25 minutes, while own DRC window checks (eight
jobs) ran beside the next sign-off (eight jobs). Job counts change no
result, only the run's length.

CI
--

A fresh clone of commit 0e0e7d0 ran ``make ci`` through ``.ci/run`` with an
empty ``HOME`` after the release run ended, with the machine otherwise idle:
``ci: 18 passed, 0 failed`` and ``make ci took 223 s``. Its lock check found
no lock beside the clone and judged nothing, as in every CI run; the release
run's sign-off compared the lock.

Not run
-------

The earlier releases were not built again. Their commits fail sign-off's
``lock`` against today's lock (release 1.5's lacks only the 128-word SRAM
limits file). ``bank_starvation`` is sign-off's extra bench, which the
release bars leave out; it ran in each configuration's recorded run and in
CI.
