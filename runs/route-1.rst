First clock tree and route
==========================

The placed database of commit 965c354 was taken through the clock tree,
global and detailed routing, an ECO stage and filler to GDS (layout flow of
commit c004a49, in a separate build folder), and sign-off ran its routing,
slack, clocks, electrical, DRC and LVS checks on it.

Clock tree
----------

The first tree left the SRAM clock pins off and hung them on the register tree
afterwards, as the plan says. The four eastern SRAMs found only leaves behind
clock gates near them, took a free leaf far away, and arrived about 30 ps late.
Each SRAM clock pin now gets a buffer of its own in its channel before the
tree, which the tree builder balances like a clock gate. The SRAMs then arrive
15 to 18 ps before the registers' mean, inside their spread.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Leaf setting
     - Skew at SS, derated (ps)
     - Clock-pin slew at TT (ps)
   * - 64 sinks, no span limit
     - 58.0
     - 55.5
   * - 48 sinks within 30 um (kept)
     - 59.0
     - 40.8
   * - 32 sinks within 25 um
     - 64.4
     - 38.6

With 64 sinks one leaf drove a bank's 64 read-data flops along the full
height of the SRAM and left 4.5 ps of slew margin against 60 ps. Without a
skew bound the tree builder spent skew on timing: core_clk skew was 62 ps
(79 ps derated, against 80). With the bound, 41 ps (59 ps derated).

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage, WNS / hold (ps)
     - SS
     - TT
     - FF
   * - After the tree (estimated)
     - +36.1 / +27.0
     - +179.0 / +16.0
     - +233.1 / +9.9
   * - Global route (estimated)
     - +36.4 / +25.6
     - +166.5 / +14.7
     - +234.6 / +8.3
   * - Detailed route (extracted)
     - +43.2 / +25.9
     - +171.8 / +14.4
     - +238.9 / +6.7
   * - Final, shift mode hold
     - +23.8
     - +13.5
     - +8.0

The first sign-off of this layout failed hold in the ``shift`` mode by 15 ps,
from ``cfg_rst_n`` to the first stage of its synchronizer. The layout stages
never timed those paths, because the layout constraints cut hold on the reset
pins. The ECO stage now times ``shift`` as well as ``func``, and sign-off then
read setup +52.5 ps (func, SS) and hold +7.6 ps (shift, FF).

In the place-and-route tool, extract_parasitics alone reached the timer as
zero wire load, so the first figures called extracted were not. The flow now
writes a SPEF and reads it back for each corner.

Sign-off and what failed
------------------------

Sign-off passed routing (6 of 6), slack (36 of 36), clocks (latency 179 ps,
skew 23.6 ps, port skew 13.2 ps, clock slew 39.6 ps), electrical and LVS with
the SRAMs as black boxes. Global route had no overflow, and the router found 0
DRC and 0 antenna violations. About 4,000 of the 40,663 cells are hold
buffers, mostly on scan-shift paths.

DRC failed on two rules, both in the power grid's stacks from M6 to M9 under
the M9 straps:

.. code-block:: text

   rule/V6.S.1-2-3   1,042 markers   V6 cuts 34 nm apart, against 45 nm
   rule/M7.W.2          97 markers   M7 pads 1.6 um wide, against 0.64 um

The stack went from M6 straight to M9, so pdngen drew M7 pads as wide as the
M9 strap and V6 arrays at its own pitch. The grid now has M7 straps of
0.544 um under the M9 pairs, with M6 to M7 and M7 to M8 joined at a cut pitch
of 0.078 um and M8 to M9 at 0.114 um. IR drop, power and equivalence of the
routed netlist were not run on this layout.
