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
