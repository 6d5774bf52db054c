signoff-4: spare islands in the base layers
===========================================

The layout of commit 6653282 places 47 spare islands before global placement
(564 spares and 47 tie cells), with the spare flip-flops as sinks of the clock
tree. No stage script has changed since that commit. ``make final views``
built it from an empty build folder, and the whole sign-off ran with
``--record`` at commit af10d8a with the views of this layout. It passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 408 s
   PASS  slack        36 of 36 items passed, 1018 s
   PASS  drc          3 of 3 items passed, 2590 s
         note: the deck ran on 51 of the die's 252 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2674 s
   PASS  faults       7 of 7 items passed, 65 s
         note: 1 faults are planted only at a release
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS albite_eu: 30 passed; not applicable: frozen, antenna, levels, record

The structure and equivalence checks took the open outputs, the tied inputs
and the spare flip-flops without an ``[[allow]]``. The own checks passed on
this layout (clock tree, SLVT share, floorplan with the spare items, scan
shift, reset, views). The run took 46 minutes.

Before and after
----------------

Release 1.0 is the signoff-3 layout.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - signoff-4
   * - Spares and tie cells
     - none
     - 564 and 47, 74.7 um2
   * - Placed cells (sign-off)
     - 38,452
     - 40,262
   * - Cell area (sign-off)
     - 5,921.8 um2
     - 6,080.4 um2
   * - Utilization after placement (sign-off)
     - 49.9%
     - 50.6%
   * - Hold buffers, func and shift class
     - 1,357 and 489
     - 2,565 and 445
   * - SLVT share (own check)
     - 3,442 cells, 8.95%
     - 4,993 cells, 12.40%
   * - Setup, func at SS and FF
     - +59.3 and +251.1 ps
     - +81.5 and +254.8 ps
   * - Hold, func at SS and FF
     - +28.4 and +9.7 ps
     - +29.1 and +9.0 ps
   * - Setup, shift at SS
     - +447.3 ps
     - +446.3 ps
   * - Hold, shift at SS and FF
     - +24.2 and +8.2 ps
     - +23.5 and +7.7 ps
   * - ``core_clk`` insertion and skew at SS, every sink (own check)
     - 202.8 to 236.7 ps, 33.9 ps
     - 209.5 to 246.4 ps, 36.9 ps
   * - The same at TT
     - 153.2 to 179.3 ps, 26.1 ps
     - 158.8 to 185.9 ps, 27.1 ps
   * - The same at FF
     - 126.8 to 148.7 ps, 21.8 ps
     - 130.7 to 154.7 ps, 24.0 ps
   * - SRAM clock pins at SS
     - 202.8 to 206.8 ps
     - 214.4 to 229.5 ps
   * - Power on the workload, and leakage (TT)
     - 58.28 mW, 1.121 mW
     - 58.50 mW, 1.133 mW
   * - Static IR drop, VDD and VSS
     - 1.57% and 1.20%
     - 1.58% and 1.20%

The TT slacks of signoff-4 are +195.3 ps setup and +15.7 ps hold in ``func``,
and +611.0 and +13.1 ps in ``shift``, and FF setup in ``shift`` is
+700.7 ps. The worst hold endpoints are those of release 1.0 in ``shift``
(``u_cfg_reset/first_stage``, from ``cfg_rst_n``) and a register-port
register in ``func`` (``u_csr.counter_select[0]``, +9.0 ps), so the spares
took 0.7 ps of the func hold margin and 0.5 ps of the shift one.

The spares themselves, from sign-off's power of each instance at TT:

.. code-block:: text

   kind    count  area um2  leakage uW  total uW
   inv        94      5.48       0.098     0.098
   buf        47      3.43       0.062     0.062
   nand2      94      8.22       0.036     0.036
   nor2       94      8.22       0.098     0.098
   aoi22      47      6.85       0.036     0.036
   oai22      47      6.85       0.036     0.036
   xor2       47      8.22       0.095     0.095
   xnor2      47      8.22       0.103     0.103
   flop       47     17.13       0.112    59.159
   tie        47      2.06       0.000     0.000
   all       611     74.69       0.674    59.722

The spare flip-flops' clock pins take 59.0 uW of internal power, 1.26 uW
each, which is what keeping them on the tree costs besides the leaves' wire.

Where the other cells come from
-------------------------------

The spares account for 611 of the 1,810 added cells. The rest are hold
buffers (1,160 more) and repair: the functional hold class grew by 1,208,
and sign-off's hold buffer report (``make report_hold_buffers``) and a trace
of the final netlist put most of them on the SRAM inputs, 1,797 buffers in
chains ending at ``wd_in``, ``addr_in``, ``we_in`` and ``ce_in`` against 841
in release 1.0, and 322 on lane pipeline registers against 107.

The SRAM clock pins moved. The 47 new sinks changed the tree builder's leaf
clusters, and the buffer of each SRAM clock pin, which the builder balances
like a clock gate, landed in other branches than the registers that feed the
SRAM. In release 1.0 the pins arrived with the earliest registers; now they
arrive up to 20 ps after them. The hold path of bank 3's ``wd_in[5]`` at FF:

.. code-block:: text

                                       release 1.0      signoff-4
   launch, write_data[5]/CLK           124.0 ps         117.9 ps   (clock gate of the bank)
   capture, SRAM clk                   132.2 ps         138.8 ps
   shared clock path (CRPR)             12.9 ps           7.6 ps   (to clkbuf_leaf_12 / to the centre buffer)
   hold buffers on the path             1                3

The same move put the tree's estimated setup at -66.7 ps before repair, where
release 1.0 had -30.8 ps, and the repair after the tree swapped 5,484 cells'
threshold (4,537 in release 1.0), which is where the SLVT share rose.

Two changes were tried on scratch copies of this build, from the tree stage
on, and neither was kept:

1. Spare flip-flops out of the tree while it is built, each joined afterwards
   to the nearest leaf of the ungated tree. The nearest leaves lay 6 to 34 um
   away, the tree came out with a wider spread (119 ps nominal at SS, against
   56 ps), and the tree stage inserted 2,131 hold buffers, against 1,968.
   It also leaves the spare flip-flops off the builder's balance.
2. The buffer that the builder adds below each SRAM's own clock buffer
   (14.5 ps at FF) taken out after the tree, so that the SRAM pins arrive
   earlier. Hold buffers fell to 2,412, placed cells to 39,638 and SLVT to
   4,512 (11.4%), but the final setup at SS in the flow's own report fell
   to +36.6 ps, on a lane path (lane 5 ``multiply_product[0]`` to
   ``add_magnitude[37]``) that the repair left there, against +71.8 ps here
   and +47.5 ps for release 1.0, which sign-off read as +59.3 ps. That would
   give away about 11 ps of the setup margin of release 1.0, so the layout
   stayed as it is.

Not checked
-----------

The two alternatives were judged by the flow's own reports, not by
sign-off. Their layouts were not kept. Power and IR drop are estimates, as in
every run, and the SRAM paths rest on their typical-only view with a 10%
derate.
