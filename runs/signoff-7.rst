signoff-7: first whole sign-off of the 1.1 GHz grade, electrical failed
=======================================================================

The grade's layout built from commit d1c653b (build 4 of run grade-1100-1),
with its views committed (commit 7b9954c), was judged by ``signoff run
signoff/albite_eu_1100.toml --record -j 6``, while the 1.0 GHz grade's
views were built beside it. It ran for 33 minutes and failed one item:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  bench        16 of 16 items passed, 841 s
   FAIL  electrical   12 of 13 items passed, 1103 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
   PASS  slack        36 of 36 items passed, 1106 s
   PASS  power        4 of 4 items passed, 1108 s
   PASS  drc          3 of 3 items passed, 1832 s
   PASS  clocks       16 of 16 items passed, 1968 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       8 of 8 items passed, 95 s
   SIGNOFF FAIL albite_eu_1100 (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, record

Every other check passed: the lock with the grade's limits file, the
locked testbench at 909 ps on the RTL and both netlists, setup +29.4 ps and
hold +10.3 ps, 45.59 mW on the workload at TT against the goal of 48.0 mW,
and the eight planted faults of the grade's configuration, whose layout
faults ran on the grade's own build.

Cause
-----

``core_rst_n`` drove the reset bypass gate (``u_core_reset/_06_``) and, at
the end, a hold cell, with no buffer between. The port's buffer was there
after placement (``u_core_reset/rebuffer3086``, which repair had put in
place of the port buffer) and was gone after the setup and hold repair that
follows the tree. The 1.0 GHz grade keeps its buffer (``input4036``), so
the removal comes with the tighter period. The net in each stage's DEF:

.. code-block:: text

   detail_place: ( PIN core_rst_n ) ( u_core_reset/rebuffer3086 A )
   clock_tree:   ( PIN core_rst_n ) ( u_core_reset/first_stage$_DFF_P_ D ) ( u_core_reset/_06_ A )
   eco:          ( PIN core_rst_n ) ( u_core_reset/_06_ A ) ( u_core_reset/hold8103 A )

Fix
---

The grade marks the buffers behind ``core_rst_n`` and ``cfg_rst_n``
dont_touch before the repair after the tree (``kept_port_buffers``), so that
repair can neither remove nor size them. Marking the buffer of every input
port instead was tried first and stopped after the tree: it cost 135 hold
cells (1,149 against 1,014 after the tree) and 8 ps of setup, because repair
could no longer size the port buffers. With the reset pins alone the tree's
report is as before (1,012 hold cells, +25.4 ps), and the last repair ends
at +23.3 ps setup and +10.5 ps hold, with 1,650 hold cells and 8.04% SLVT.
``core_rst_n`` then reaches its logic through a hold cell and its buffer; a
hold cell counts as a buffer for the check, as at 142 ports of the 1.0 GHz
grade. The 1.0 GHz grade sets nothing, so its flow is unchanged.

The 19 rows that the run wrote to ``runs/signoff.csv`` were not kept,
because they describe the failed layout; run signoff-8 records the fixed one.
