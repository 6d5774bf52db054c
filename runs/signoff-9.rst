signoff-9: the portrait derivative, with the record
===================================================

The derivative's layout of commit 5eda55e (build 4 of run portrait-1), built
by ``make final views GRADE=albite_eu_portrait`` with its views committed in
that commit, was judged by ``signoff run signoff/albite_eu_portrait.toml
--record -j 8``. It passed in 34 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  slack        36 of 36 items passed, 348 s
   PASS  grid         7 of 7 items passed, 589 s
   PASS  bench        16 of 16 items passed, 736 s
   PASS  power        4 of 4 items passed, 1468 s
   PASS  drc          3 of 3 items passed, 1491 s
   PASS  mutants      2 of 2 items passed, 1570 s
   PASS  ir           2 of 2 items passed, 1866 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       9 of 9 items passed, 179 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS albite_eu_portrait: 30 passed; not applicable: frozen, antenna, levels, record

The configuration at commit 5eda55e holds ten faults (eight in the layout,
two in the RTL). The tenth, ``narrow_m3_wire``, is planted only at a
release, so a run without ``--release`` judges nine, as run signoff-13 notes
("1 faults are planted only at a release"); the release 1.5 run of the same
configuration caught ten of ten (``runs/release-1.5.rst``).

The lock held the derivative's limits file (the specification's limits at
1.0 GHz with the slot's outline) and the locked testbench. The goals held the
slot's die, 137.16 x 179.712 um and 24,649 um2, and the power goal of at most
48.0 mW with 43.71 mW. The testbench ran from ``design.json``, the 1.0 GHz
grade's design description, with the same cycle counts (write-back in 8
cycles, 0.658 beats a cycle on the divergent workload). The planted faults
ran on the derivative's own build, among them ``landscape_die``, which puts
the block's die on the derivative's placement and fails the floorplan
check. The mutant that survives is the known one in ``eu_fill.sv:93``. The
DRC deck drew 51 of the 252 windows, as in every run.

The own checks passed on the same layout (``make GRADE=albite_eu_portrait
... AS_BUILT=1``): clock tree (insertion 203.6 to 260.5 ps at SS, skew 56.9
ps, SRAM pins 203.6 to 209.9 ps, so their lead is 56.9 ps against the bar of
70), SLVT share (10.61%, 4,179 of 39,386 cells, against the target of
12.40%), hold buffers (1,798, at most 1,800), floorplan (the slot's rules),
scan shift through the 16 chains, four-state reset and views (with the
master's name in the abstract's ``MACRO`` and ``FOREIGN``). The DRC of the
windows that the draw left out is in the last section.

Worst setup slack by unit
-------------------------

At SS in ``func``, from sign-off's own sessions (``make unit-slack
UNIT_STAGE=signoff``), the 1.0 GHz grade (run signoff-6) against the
derivative:

.. code-block:: text

   unit             1.0 GHz (signoff-6)   portrait (signoff-9)   worst endpoint of the derivative
   lanes                     +56.8                 +68.5        g_lane[2].u_lane.add_magnitude[37]
   fill                      +71.1                 +78.7        u_fill.ready
   read-out                  +73.8                 +94.6        u_readout.blocked[1][0]
   read crossbar             +67.9                +105.5        u_read_xbar.granted[3][2]
   collector                 +75.6                +108.4        u_collector.request[2][0]
   banks                     +80.1                +101.7        g_bank[0].u_bank.request_address[2]
   issue                    +139.3                +132.7        u_issue.head[36]
   beat pack                +136.1                +150.8        u_beat_pack.current_issued[3]

The north port units keep their place behind the lanes, as in the block.
Their registers lie below the north banks, and the clocks check holds every
port register within 19.9 ps of the mean arrival at SS (at most 50 ps).

By bank, on the final layout with the flow's timer (``make bank-paths
UNIT_STAGE=final``):

.. code-block:: text

   bank   crossbar   writeback   request
   0        +548.3      +332.2     +89.8
   1        +524.9      +299.7    +100.8
   2        +491.3      +275.4    +106.8
   3        +508.8      +228.1    +103.9
   4        +446.4      +245.9     +94.8
   5        +524.3      +234.1     +88.6
   6        +525.0      +223.5     +99.3
   7        +568.7      +223.7     +97.9

   north ports: in +67.1 (fill_wave[1] to u_fill.blocked[1][0]), out +153.5
   west ports:  in +208.8, out +193.6

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.0 GHz (signoff-6)
     - Portrait (signoff-9)
   * - Die
     - 179.712 x 137.16 um
     - 137.16 x 179.712 um
   * - Setup slack, func SS / TT / FF
     - +56.8 / +190.2 / +249.6 ps
     - +68.5 / +198.2 / +257.3 ps
   * - Setup slack, shift SS
     - +492.1 ps
     - +469.3 ps
   * - Hold slack, func SS / FF, shift FF
     - +30.6 / +10.0 / +10.0 ps
     - +26.0 / +10.5 / +10.5 ps
   * - Power on the workload (TT)
     - 43.67 mW
     - 43.71 mW
   * - SRAMs, with the declared 3 mW each
     - 32.31 mW
     - 32.31 mW
   * - Leakage
     - 1.13 mW
     - 1.13 mW
   * - Static IR drop, VDD / VSS
     - 1.10% / 0.83%
     - 1.09% / 0.80%
   * - Synthesized cells
     - 33,625
     - 33,625
   * - Placed cells
     - 39,412
     - 39,386
   * - Cell area
     - 6,005.9 um2
     - 6,026.0 um2
   * - Utilization
     - 50.3%
     - 50.2%
   * - Wire length
     - 346,783 um
     - 352,170 um
   * - SLVT share
     - 9.94%
     - 10.61%
   * - Hold cells (functional, shift, other)
     - 1,723 (1,140, 581, 2)
     - 1,798 (1,192, 602, 4)
   * - ``core_clk`` insertion at SS, own check
     - 196.3 to 262.6 ps
     - 203.6 to 260.5 ps
   * - ``core_clk`` skew at SS, own check
     - 66.3 ps
     - 56.9 ps
   * - SRAM clock pins' lead on the latest sink at SS
     - 66.3 ps
     - 56.9 ps

The hold cells are 2 under the target of 1,800. The derivative needs 95
more cells in front of SRAM inputs than the 1.0 GHz grade (565 against 470),
because its SRAM pins lead the latest sink by 56.9 ps against 66.3 ps, and
the plan's next earlier tap broke the bar of 70 ps (run portrait-1).

The lead's cost falls on the setup of the SRAM inputs, whose clock comes
earlier than that of the registers that drive them. Their worst setup
slack at SS in sign-off's session is +620.6 ps
(``g_bank[4].u_bank.u_sram.u_macro/wd_in[62]``), against +601.9 ps in the
1.0 GHz grade's, so the lead takes nothing that binds.

DRC of the other windows
------------------------

The own DRC window check (``make check_drc_windows GRADE=albite_eu_portrait
AS_BUILT=1``) first stopped before it ran a window: it places each window
of sign-off's draw on the die's grid of tiles by a vote of its shapes'
centres, and window 50 held 13,531 of its 22,588 centres on one tile and
6,584 on the next, which the vote does not call clear. Commit 92a27d7
places a window by the middle of its shapes' span, with the vote as a
cross-check (it agrees on every window of the grades' runs). The check then
ran the platform's deck on the 201 windows that the draw left out, in 38
minutes:

.. code-block:: text

   die: 14 x 18 windows of 9.797 x 9.984 um
   drawn by sign-off in 1 runs: 51 windows; checked here: 201
   windows checked by sign-off or here: 252 of 252
   CHECK drc_windows PASS

No window has a marker beyond the rules that stock blocks break.
