grade-1100-1: placement and route runs of the 1.1 GHz grade
===========================================================

The 1.1 GHz grade (``albite_eu_1100``) is the RTL of release 1.3 laid out
again with ``core_clk`` at 909 ps, on the outline, pins, macros and spare
islands of the 1.0 GHz grade. Four builds led to the grade's layout. Each
was judged at placement and after the tree by the worst path of each unit
at SS (``make unit-slack``), and by its hold cells by class
(``make hold-cells``). Slacks are the flow's own (wires estimated before
routing, extracted after) unless a line says sign-off.

Starting point
--------------

Sign-off's session of the release 1.3 layout (run signoff-6) against a
909 ps period, from ``make unit-slack UNIT_STAGE=signoff`` on that run:

.. code-block:: text

   unit               endpoints  under 91 ps  worst ps  worst endpoint
   lanes                   3584          130     +56.8  g_lane[0].u_lane.out_result[6]$_DFF_P_/D
   read crossbar            384           11     +67.9  u_read_xbar.granted[1][0]$_SDFF_PP0_/D
   fill                     362            9     +71.1  u_fill.blocked[0][0]$_SDFFE_PP0P_/D
   read-out                1036            5     +73.8  u_readout.ready$_SDFF_PP1_/D
   collector               4536            6     +75.6  u_collector.request[1][0]$_SDFF_PP0_/D
   banks                   2856            5     +80.1  g_bank[1].u_bank.request_address[5]$_DFF_P_/D

An endpoint under 91 ps at 1.0 GHz fails at 909 ps as built, so 166 would
fail, the lanes' add stage by 34 ps.

The locked testbench
--------------------

Before any layout, the locked testbench ran on the RTL at the grade's period
(``signoff run signoff/albite_eu_1100.toml --only design,bench``). All
twelve runs passed in 57 s, with the cycle counts of the 1.0 GHz grade:

.. code-block:: text

   PASS  design       14 of 14 items passed, 30 s
   PASS  bench        16 of 16 items passed, 57 s
   figures: bench_beat_rate=0.658 bench_window_start_ns=2548.9 bench_window_end_ns=5596.5 bench_writeback_cycles=8 bench_fill_rate=1 bench_readout_rate=1

The change of the ratio of ``core_clk`` to ``cfg_clk`` (909 to 4000 ps)
failed no run, so no run is listed as a miss of the testbench's own timing.

Build 1: the 1.0 GHz settings at 909 ps
---------------------------------------

Synthesis at 909 ps gave 34,088 cells (33,633 at 1.0 GHz) and the
placement met 909 ps with ideal clocks (+0.1 ps, bank 3's request address).
After the tree the flow reported -842 ps, all of it on the ``SE`` pins of
the ``cfg_clk`` flops. The layout's free mode times ``scan_en`` against
``core_clk``, and with periods of 909 and 4000 ps, which have no common
multiple in reach, the timer paired a ``core_clk`` edge with a ``cfg_clk``
edge 2 ps later. Sign-off's modes never see it (``scan_en`` is held low in
``func``, and ``shift`` runs both clocks at 5 ns), but the tree's repair
chased it. The last repair on extracted wires, which times the modes as
sign-off does, ended at +24.6 ps setup (SS) and +8.9 ps hold (FF), with
16.82% SLVT and 1,804 hold cells (1,202 functional, 549 of them at SRAM
inputs, 600 shift, 2 other), 4 over the target. A partial sign-off of this
build (stopped after ``bench``) gave these worst paths by unit:

.. code-block:: text

   fill                     362           30     +26.8  u_fill.ready$_SDFF_PP1_/D
   read-out                1036           20     +28.0  u_readout.row_bank[1][2]$_DFFE_PP_/D
   lanes                   3584           61     +35.7  g_lane[6].u_lane.out_result[0]$_DFF_P_/D
   banks                   2856           35     +65.5  g_bank[2].u_bank.request_address[6]$_DFF_P_/D
   collector               4536           15     +82.0  u_collector.request[2][3]$_SDFF_PP0_/D
   read crossbar            384            1     +90.1  u_read_xbar.granted[3][2]$_SDFF_PP0_/D

and a Liberty power of 21.75 mW on the workload (1.160 mW leakage, 9.03 mW
in the SRAMs), 45.75 mW with the declared 24 mW of the macros.

Builds 2 and 3: the enable into the cfg_clk flops
-------------------------------------------------

Where the ``core_clk`` period does not divide the ``cfg_clk`` period, the
free mode now gives ``scan_en`` an input delay on each clock and
false-paths each clock's delay into the other clock's flops, so each flop
takes the enable against its own clock, as in ``shift``. Build 2 had only
the first of the two false paths, so ``cfg_clk``'s delay reached the
``core_clk`` clock gates (-564 ps after the tree) and its repair was
discarded. Build 3 had both: the tree's report was clean (+21.7 ps setup,
+10.0 ps hold), and the last repair ended at +31.5 ps and +10.3 ps with
1,729 hold cells (1,126 functional, 480 at SRAM inputs, 599 shift, 4
other).

Build 4: the scan order from the routed tree
--------------------------------------------

The chains were already ordered leaf by leaf from the latest fast-corner
arrival to the earliest, but on the tree's estimate, so links still ran
into leaves that the routed tree clocks later. ``make scan-arrivals`` wrote
each leaf's arrival at the fast corner from build 3's final layout, and
build 4 ordered the chains by them from the same placement (the tree is
built before the order, so the 456 leaves are the same). Hold cells by
stage, build 3 against build 4:

.. code-block:: text

   stage           build 3: all  func  sram shift   build 4: all  func  sram shift
   clock_tree               1042   624   338   418           1014   622   334   392
   global_route             1567   998   466   565           1548  1019   466   528
   eco, final               1729  1126   480   599           1683  1116   471   566

The shift cells fell by 33 and the functional ones by 10. The order now
agrees with the routed tree, so what remains on the scan links is the hold
time of the scan input and the 8 ps of uncertainty against a short link,
not a misordered leaf. The last repair ended at +23.5 ps setup and +10.4 ps
hold. The grade's build from synthesis with the committed table
(commit d1c653b) gives build 4's final DEF byte for byte.

Build 5: the reset pins keep their buffers
------------------------------------------

Sign-off of build 4 (run signoff-7) failed on one item: the repair after
the tree had removed the buffer behind ``core_rst_n``. Build 5 marks the
buffers behind the two reset pins dont_touch before that repair. From
build 4's placement, hold cells by stage:

.. code-block:: text

   stage           all  func  sram shift
   clock_tree     1012   620   333   392
   global_route   1515   999   441   516
   eco, final     1650  1094   458   556

The last repair ended at +23.3 ps setup and +10.5 ps hold, with 8.04%
SLVT (3,244 of 40,334 cells). This is the grade's layout (commit 1aa7465),
judged by run signoff-8.

The grade's layout by unit
--------------------------

Worst setup slack by unit at SS of build 5, at placement, after the tree
and on the final layout (the flow's reports):

.. code-block:: text

   unit            placement  after tree    final
   lanes               +21.4       +32.8    +23.7
   read-out            +52.7       +37.3    +26.3
   fill                +34.8       +29.2    +29.2
   banks               +22.5       +34.0    +52.0
   collector           +34.8       +37.6    +54.0
   read crossbar       +45.8       +58.0    +55.5
   issue               +67.7       +26.2    +57.9

No class needed a fix of its own at 909 ps. Synthesis at the grade's
period and the flow's setup repair, which stops at a margin of 20 ps after
the tree and 5 ps on extracted wires, took each to the margins above. The
lanes' add stage, which the 1.0 GHz grade had left at +56.8 ps because
repair stopped at its margin there, was mapped to faster cells by synthesis
at 909 ps (34,088 cells against 33,633) and finished by repair. The grade
has 8.04% SLVT against 9.94% at 1.0 GHz (build 4 had 7.09%); build 1's
16.82% came from the tree's repair chasing the false ``scan_en`` paths. The
crossbar grant and the collector control kept their logic depth and were met by cell choice
in repair, at the places that timing-driven global placement gave them. The
north port paths (``fill_*`` into ``u_fill``, ``rdo_req_*`` into
``u_readout``) have the least margin at sign-off (run signoff-8), because their registers are clocked ahead of the mean arrival
that the 500 ps budget counts from. No RTL was changed.

The SRAM clock plan of release 1.3 ran again on this placement and tree:
the latest register at 273.5 ps in the flow's estimate at SS, SRAM pins
planned from 211.5 ps, each behind its own tap (BUFx6f) on the centre net at
212.2 to 224.9 ps.

Not tried
---------

Only the flow's own settings were used for the grade (``flow/albite_eu_1100``
holds the scan arrival table and the reset pins' kept buffers). Placement of the north input logic by a
region, and a retiming of the lanes' add stage (an RTL change), were not
needed at these margins and were not run.
