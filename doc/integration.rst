Integration notes
=================

Albite-EU is delivered as one hardened block for the shader core, which places
four of them. This note gives what the level above needs beyond the interface
document.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - Layout of the block with the SRAM macros as instances of the kit's
       abstracts.
   * - LEF
     - Abstract with the outline, pins by edge, and obstructions on M1 to M7.
       M8 and M9 carry the supply pins.
   * - Liberty
     - Timing models at SS (0.63 V, 100 C) and FF, each written in a session
       with one corner loaded.
   * - Netlist and SPEF
     - Final netlist with scan chains, and extracted parasitics.
   * - SDC
     - The block's constraints for the ``func`` and ``shift`` modes.

The Makefile builds every view from the committed sources (``make views``).

The timing models already hold the block's 5% derates, and 10% on the SRAMs,
so the level above should not derate their arcs again. The resets and the
register-port crossing appear in them as ordinary checks against their
clocks, which is stricter than the block's own bounds on them. There is no
model of the ``shift`` mode. One SPEF serves both corners, because the kit has
one set of extraction rules.

Clocks and resets
-----------------

``core_clk`` enters at the southwest corner, where the shader core's spine
taps it. The block's insertion delay is held to at most 350 ps and its skew to
80 ps, so that it balances with the sibling slices. ``cfg_clk`` enters on the
south edge and is asynchronous to ``core_clk``. Both resets are asynchronous
inputs and are synchronized inside the block, so the level above may drive them
from any clock.

Ports
-----

Input and output budgets are measured from the mean clock arrival at the
block's registers: 400 ps on the west edge, 500 ps on the north edge, and
1.6 ns on ``cfg_clk`` on the south edge. Every input is timed with a
``BUFx2_ASAP7_75t_L`` driver and every output with a 10 fF load.

The wave scheduler must not send a fill or read-out for a register that an
accepted, uncompleted instruction reads or writes. The block orders everything
else itself, as the interface document states.

Power
-----

The supply pins are the M8 and M9 straps. The static IR drop inside the block
is budgeted at 3% of the supply on each rail, with each SRAM taken at 3 mW, and
adds to the drop of the shader core's own grid.

Test
----

``scan_en`` and ``test_mode`` must be tied low in functional operation. The
sixteen chains are listed with the netlist: chains 0 to 14 on ``core_clk`` and
chain 15 on ``cfg_clk``. The scan flip-flops of the kit have only an inverted
output, so a chain inverts along its length; the chain lists give the
polarity of each stage.
