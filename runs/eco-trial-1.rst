eco-trial-1: a metal-only change on the signoff-4 layout
========================================================

The trial ``eco/trial_inverter_pair.tcl`` puts two spare inverters in series
into the data input of ``u_csr.skipped_count[1]``, which had +627 ps of setup
slack at SS and +41 ps of hold slack at FF, so that the function stays as it
is and the run exercises the procedure alone. ``make metal-eco
METAL_ECO=trial_inverter_pair`` ran on the final layout of signoff-4, and
``make metal-eco-signoff`` ran the whole sign-off on the result, in its own
folder ``build/signoff/eco_trial_inverter_pair``. The trial is not released.

Change
------

The stage took the two inverters of island ``spare_x3y0``, 16.9 and 17.1 um
from the centre of the net's cells, reconnected five pins and routed four
nets again::

   metal eco: spare_x3y0_inv_1 taken, 16.9 um from the point
   metal eco: spare_x3y0_inv_2 taken, 17.1 um from the point
   metal eco: 4 nets routed again: _10902_ eco_trial_inverted eco_trial_restored spare_x3y0_tie_low
   [INFO DRT-0199]   Number of violations = 0.
   antenna violations: 0

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - signoff-4
     - Trial
   * - ``skipped_count[1]/D`` setup at SS (flow's timer)
     - +627.2 ps
     - +578.6 ps
   * - ``skipped_count[1]/D`` hold at FF (flow's timer)
     - +40.8 ps
     - +58.5 ps
   * - Setup, worst (sign-off)
     - +81.5 ps
     - +81.5 ps
   * - Hold, func and shift at FF (sign-off)
     - +9.0 and +7.7 ps
     - +9.0 and +7.7 ps
   * - Wire length, vias (sign-off)
     - 351,410 um, 453,726
     - 351,443 um, 453,738
   * - Power on the workload
     - 58.503 mW
     - 58.504 mW

The setup of the register fell by 48.6 ps: the NOR2 that drives it now
drives the wire to the island, 19.7 ps more, and the two inverters add 29.5
ps. The worst setup in the flow's own report moved from +71.8 to +71.4 ps on
a path the change does not touch (``counter_select[0]`` to ``snapshot[26]``);
sign-off's worst slacks stayed the same. The cause given here at first, that
the router also moved wires of neighbouring nets, does not hold: a comparison
of the two DEFs made for release 1.2 (run revision-register-1) found the wires
of no other net changed than the four routed again. The new wires add coupling
capacitance to the nets beside them, whose wires stay as they were.

Sign-off
--------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 252 s
   PASS  equiv        6 of 6 items passed, 355 s
   PASS  drc          3 of 3 items passed, 2317 s
   PASS  goals        11 of 11 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for albite_eu-eco: run once with --record, and commit it
   SIGNOFF FAIL albite_eu-eco (not signed off): 31 passed; failed: record; not applicable: antenna, levels

``frozen`` found no change in the base layers, the clock tree, the pins or
the outline (``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` all 0, ``nets_rerouted`` 4), and equivalence with the
synthesized netlist passed with the inverter pair in place. Every other check
passed but ``record``, because the configuration of a metal-only change has
no figures of its own in the record yet. The procedure now says that the
first sign-off of a change runs with ``RECORD=1`` and that its rows are
committed with the change. The trial was not run again with ``--record``,
because the release run of 1.1 had the machine next. The run took 42
minutes.
