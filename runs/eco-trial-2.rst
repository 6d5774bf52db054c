eco-trial-2: the trial metal-only change on the release 1.3 layout
==================================================================

The trial of run eco-trial-1, ``eco/trial_inverter_pair.tcl``, puts two
spare inverters in series into the data input of ``u_csr.skipped_count[1]``,
so that the function stays as it is. It ran on the final layout of
commit b488b55, the layout that run signoff-6 judges, to show that the
metal-only procedure works on the new base layers: ``make metal-eco
METAL_ECO=trial_inverter_pair`` (3.5 minutes), then sign-off's ``frozen``
check of the general change configuration against the final layout
(``signoff run signoff/albite_eu_eco.toml -D
layout=build/albite_eu/metal_eco/trial_inverter_pair --only frozen``).

.. code-block:: text

   metal eco: spare_x3y1_inv_1 taken, 15.6 um from the point
   metal eco: spare_x3y1_inv_2 taken, 15.8 um from the point
   metal eco: 4 nets routed again: _10720_ eco_trial_inverted eco_trial_restored spare_x3y1_tie_low
   [INFO DRT-0199]   Number of violations = 0.
   antenna violations: 0

   PASS  frozen       4 of 4 items passed, 294 s
   SIGNOFF PARTIAL albite_eu-eco (not signed off): 1 passed

``frozen`` found the base layers, the clock tree, the pins and the outline
of the final layout unchanged, with ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` at 0 and 4 nets routed again. The
spares of island ``spare_x3y1`` stay free in the released layout, since the
trial is not released. A change of the revision's tie cells is a job of its
own.

Not run
-------

Only ``frozen`` was run on the trial. The whole sign-off of a metal-only
change, with its own record rows, is what run signoff-5 did for release
1.2, and a later change on this base takes the same path.
