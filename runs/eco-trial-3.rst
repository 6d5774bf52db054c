eco-trial-3: the trial metal-only change on the 1.1 GHz grade's layout
======================================================================

The trial of runs eco-trial-1 and eco-trial-2, ``eco/trial_inverter_pair.tcl``,
puts two spare inverters in series into the data input of
``u_csr.skipped_count[1]``, so the function stays as it is. It ran on the
final layout of the 1.1 GHz grade built from commit 1aa7465, the layout
that run signoff-8 judges, to show that the metal-only procedure works on
that grade's layers: ``make metal-eco GRADE=albite_eu_1100
METAL_ECO=trial_inverter_pair`` (about 4 minutes), then sign-off's ``frozen``
check of the grade's change configuration against the grade's final layout
(``signoff run signoff/albite_eu_1100_eco.toml -D
layout=build/albite_eu_1100/metal_eco/trial_inverter_pair --only frozen``).

.. code-block:: text

   metal eco: spare_x3y0_inv_1 taken, 18.7 um from the point
   metal eco: spare_x3y0_inv_2 taken, 18.9 um from the point
   metal eco: 4 nets routed again: _10697_ eco_trial_inverted eco_trial_restored spare_x3y0_tie_low
   [INFO DRT-0199]   Number of violations = 0.
   antenna violations: 0

   PASS  frozen       4 of 4 items passed, 269 s
   SIGNOFF PARTIAL albite_eu_1100-eco (not signed off): 1 passed

``frozen`` found the base layers, the clock tree, the pins and the outline
of the grade's final layout unchanged, with ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and 4 nets
routed again. The nearest free inverters of this layout are those of island
``spare_x3y0``, not ``spare_x3y1`` as on the 1.0 GHz grade, because the
register's place differs. The spares stay free in the released layout, since
the trial is not released.

The same trial on the layout before it (build 4 of run grade-1100-1,
commit d1c653b) took the same spares, routed the same 4 nets again and
passed ``frozen`` in 181 s.

Not run
-------

Only ``frozen`` was run on the trial. A change that is released takes the
whole sign-off of its own configuration, as run signoff-5 did at release 1.2.
