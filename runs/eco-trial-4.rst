eco-trial-4: the trial metal-only change on the portrait derivative's layout
===========================================================================

The trial of runs eco-trial-1 to eco-trial-3, ``eco/trial_inverter_pair.tcl``,
puts two spare inverters in series into the data input of
``u_csr.skipped_count[1]``, so the function stays as it is. It ran on the
final layout of the portrait derivative from commit 5eda55e (build 4 of run
portrait-1, the layout that run signoff-9 judges), to show that the
metal-only procedure works on the derivative's layers: ``make metal-eco
GRADE=albite_eu_portrait METAL_ECO=trial_inverter_pair`` (170 s), then
sign-off's ``frozen`` check of the derivative's change configuration
against its final layout (``signoff run signoff/albite_eu_portrait_eco.toml
-D layout=build/albite_eu_portrait/metal_eco/trial_inverter_pair --only
frozen``).

.. code-block:: text

   metal eco: spare_x3y0_inv_1 taken, 18.8 um from the point
   metal eco: spare_x3y0_inv_2 taken, 19.0 um from the point
   metal eco: 4 nets routed again: _10720_ eco_trial_inverted eco_trial_restored spare_x3y0_tie_low
   [INFO DRT-0199]   Number of violations = 0.
   antenna violations: 0

   PASS  frozen       4 of 4 items passed, 204 s
   SIGNOFF PARTIAL albite_eu_portrait-eco (not signed off): 1 passed

``frozen`` found the base layers, the clock tree, the pins and the outline
of the derivative's final layout unchanged (0 changes each), with
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at
0 and 4 nets routed again. The nearest free inverters are those of island
``spare_x3y0``, 18.8 and 19.0 um from the register's input. The spares stay
free in the released layout, since the trial is not released.

Not run
-------

Only ``frozen`` was run on the trial. A change that is released takes the
whole sign-off of its own configuration, as run signoff-5 did at release 1.2.
