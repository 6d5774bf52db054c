First whole sign-off
====================

The first whole ``signoff run signoff/albite_eu.toml`` ran on the layout of
commit 1cde9bb (the grid with M7 straps), in both modes at SS, TT and FF. The
verdict was SIGNOFF FAIL: 25 checks passed, gatesim, power and ir failed, and
record stayed open.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
         note: 28619 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 166 of 22546 compare points rest on 20000 random cycles
   FAIL  gatesim      12 of 24 items passed
         fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
         error: 14.000 ns, core edge 14: scan_out is f690 in functional operation
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   OPEN  record       0 of 1 items passed

Every gate-level run on the final netlist failed at the same check. The
testbench held ``scan_out`` at 0 in functional operation, which the RTL does
because the chains are added in the layout, but the stitched netlist drives
each scan output from the last flip-flop of its chain. The runs on the
synthesized netlist passed. Power and IR drop both run the workload on the
final netlist, so they failed with it. The interface now states that
``scan_out`` carries no meaning in functional operation, and the testbench no
longer checks it.

The grid change removed the DRC failures of the first route (``V6.S.1-2-3``
and ``M7.W.2``): the deck found no marker beyond the rules that stock blocks
break, on the 51 of 252 windows that it samples.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - First route
     - This run
   * - Setup slack, func, SS (ps)
     - +52.5
     - +55.4
   * - Hold slack, worst mode and corner (ps)
     - +7.6
     - +7.6
   * - Clock latency, skew, port skew (ps)
     - 179, 23.6, 13.2
     - 182, 37.1, 18.2
   * - DRC rules failed
     - 2 (1,139 markers)
     - 0
   * - Placed cells
     - 40,663
     - 42,076
   * - Utilization
     - 50.8%
     - 51.2%

The sign-off corners share one set of RC rules for the slow and the fast
corner, which the kit provides. Paths through the SRAMs rest on their
typical-only timing view with a 10% derate and are estimates.
