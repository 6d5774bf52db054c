power-recovery-1: SRAM clocks, their arrival plan and the hold cells
====================================================================

Release 1.3 makes new base layers with the function of release 1.2. This
record gives the power of release 1.2 that the change starts from, and the
layout runs that chose the SRAM clock plan and the hold cells of the flow.

Power of release 1.2
--------------------

``make report_power`` on sign-off's power run of the release 1.2 layout
(run signoff-5, ``test=workload`` at TT) splits its 58.50 mW as follows:

.. code-block:: text

   class                          cells   internal  switching    leakage      total
   SRAM, Liberty                      8     21.576      0.222      1.031     22.829
   SRAM, declared                     8          -          -          -     24.000
   registers                       7277      4.988      0.423      0.020      5.431
   clock tree                       432      0.788      1.537      0.015      2.340
   clock gates                       78      0.063      0.026      0.000      0.089
   hold buffers, functional        2565      0.168      0.046      0.003      0.216
   hold buffers, scan links         445      0.011      0.003      0.000      0.015
   combinational                  28854      1.169      2.293      0.063      3.525
   spares                           611      0.059      0.000      0.001      0.060
   total                                    28.821      4.549      1.133     58.504

The SRAMs' Liberty part by pin, summed over the eight macros, in uW:

.. code-block:: text

   clk        we_in   ce_in   addr_in   wd_in    pins       sign-off   leakage
   21520.000  20.878  34.868  200.266   328.250  22104.263  21575.748  1031.200

Every clock pin toggles at the full 2e9 edges a second (1.345 pJ an edge),
while each bank's ``ce_in`` is high in 32.7% to 33.3% of the workload's
cycles (bank 0 to 7: 0.3277, 0.3269, 0.3294, 0.3325, 0.3305, 0.3301,
0.3289, 0.3317). The declared part is the specification's 3 mW a macro,
which sign-off adds whatever the activity, so gating can take only the
Liberty part. Sign-off's internal power of a macro is that of ``clk``,
``ce_in`` and ``we_in``: the Liberty energy of the ``addr_in`` and ``wd_in``
buses (0.53 mW over the eight macros) is not in it, in this run or later
ones. That part does not change with the clock gate.

The address and write-data registers in front of the macros were not
isolated: their data pins toggle at 1.9e9 and 3.1e9 transitions a second
over a bank's bus, which the Liberty prices at 0.066 mW a bank, so
isolation could save well under 0.5 mW in all.

SRAM clock plan
---------------

Each bank's clock gate (``u_macro_gate``, ICGx2) drives its SRAM clock pin
through the BUFx6f that the pin had before, and the two stand beside the
pin. Gate and buffer take about 58 ps at SS in the flow's estimate (25 and
33 ps). The tree builder would take the gate's clock pin for a sink and
balance it with the registers, which puts the SRAM pin those 58 ps after
them. The gates are therefore kept off the tree while it is built and
joined to it afterwards, where each pin arrives earliest without leading
the latest register by more than 62 ps at SS in the flow's estimate. The
first run joined each gate to the nearest net of the tree that fits. The
earliest nets of the built tree lie 155 to 171 ps from the root at SS,
after the centre buffer's 114 ps, which left the pins near the registers,
so each gate then got a buffer of its own on the centre buffer's net, sized
to the plan.

All runs below start from the same placement (commit 07a53bc's parent,
with the pins not yet frozen) and differ from the tree on. Hold cells are
those in the final layout, counted by name (``hold*``); setup and hold are the flow's
own figures after its last repair, at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 34 11 17 12 12 14

   * - Run
     - Hold cells
     - SRAM pins at SS (routed), lead on the latest sink
     - Setup SS
     - Hold FF
     - Kept
   * - Gates on the nearest tree net, plain hold buffers
     - 2,315
     - 210.6 to 241.8 ps, 40.8 ps
     - +48.5 ps
     - +10.6 ps
     - no
   * - Gates behind their own buffers, plain hold buffers
     - 2,111
     - 199.9 to 211.4 ps, 65.5 ps
     - +48.0 ps
     - +8.2 ps
     - no
   * - The same, hold repair may take HB1 to HB4
     - 1,845, most of them HB1
     - 200.4 to 213.8 ps, 68.1 ps
     - +44.6 ps
     - +8.5 ps
     - no
   * - The same, HB3 and HB4
     - 1,720
     - 199.6 to 213.4 ps, 70.2 ps (over the bar)
     - +31.1 ps
     - +8.7 ps
     - no
   * - The same, HB4 alone
     - 1,715
     - 199.2 to 212.0 ps, 68.4 ps
     - +43.3 ps
     - +8.9 ps
     - yes
   * - HB4, tree and route hold margins 5 and 2 ps
     - 1,704
     - 200.5 to 213.2 ps, 67.5 ps
     - +47.5 ps
     - +8.7 ps
     - no
   * - HB4, lead of 55 ps
     - 1,781
     - 200.9 to 219.4 ps, 64.3 ps
     - +24.1 ps
     - +8.3 ps
     - no

The plan gave 204 fewer hold cells and the largest delay cell 396 fewer
again. Offered all four delay cells, hold repair took the smallest for most
ends and placed 130 more cells than with HB4 alone. Lower hold margins
before routing saved 11 cells and were not kept, since the margins are
what the last repair on extracted wires starts from. A lead of 55 ps kept
the pins 4 ps further inside the skew cap for 66 more cells, and setup at
SS fell to +24.1 ps there, so the lead stayed at 62 ps.

In the layout that run signoff-6 judges, 470 of the 1,723 hold cells stand
in the buffer and inverter chains in front of SRAM inputs (390 ``wd_in``, 64
``addr_in``, 8 ``we_in``, 8 ``ce_in``), against 1,857 of 3,010 in the
release 1.2 layout, counted the same way from the final DEFs. The other
1,253 rose by 100 from release 1.2's 1,153, most of it in the scan links
(581 against 445): the lane and other leaves did not come back to release
1.0's. The SRAM inputs keep some because their Liberty hold is 50 ps and
the pins lead the registers that launch into them by 13 to 30 ps at FF
(``make report_macro_clocks``).

A further run kept the tree's clock arrivals away from the setup repair
(the router's option to leave out its last-gasp moves); it gave the same
cells and slacks as the kept run to the last digit, so the repair had not
moved the clocks, and the option was not kept.

The pins were then frozen where release 1.2 has them (commit 36d52cd). The
same scripts on that floorplan gave 1,723 hold cells, SRAM pins at 196.3 to
209.2 ps at SS against a latest sink of 262.6 ps (66.3 ps), and 9.94% SLVT;
run signoff-6 judges that layout.

Not checked
-----------

The runs in the table were judged by the flow's own timer, not by
sign-off, and their layouts were not kept. The SRAM paths rest on the
macros' typical-only timing view with a 10% derate.
