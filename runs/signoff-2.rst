Whole sign-off: pass
====================

The testbench no longer judged ``scan_out`` in functional operation, and the
layout of commit 1cde9bb was run through two more whole sign-offs. The first,
with ``--record``, passed 28 checks and failed only ``record``, because the
pending row for it had nothing left under it. The row was removed and the
figures committed in ``runs/signoff.csv``. The second run, on commit adbe06d,
gave SIGNOFF PASS.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
         note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 27 pin shapes on M9
   PASS  drc          3 of 3 items passed
         note: the deck ran on 51 of the die's 252 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
         note: survivor 96 (control): rtl/eu_fill.sv:93: bit 2 of the value after 'wait_cycles <= '0;' inverted
   PASS  record       21 of 21 items passed
   SIGNOFF PASS albite_eu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - signoff-1
     - This run
   * - Gate-level runs passed
     - 12 of 24
     - 24 of 24
   * - Power on the workload (mW)
     - not run
     - 58.35 (46.83 in the SRAMs)
   * - Static IR drop, worst rail
     - not run
     - 1.58% (11.0 mV on VDD)
   * - Setup and hold slack (ps)
     - +55.4, +7.6
     - +55.4, +7.6

The project's own checks ran on the same layout and passed: insertion delay
of ``core_clk`` 181.5 to 220.9 ps and skew 39.4 ps at SS over 7,243 sinks
(eight of them SRAM clock pins), 26.7 ps at TT and 21.1 ps at FF; ``cfg_clk``
38.0 ps and 1.2 ps; SLVT 7.72% of 42,076 cells; all sixteen scan chains
shifted (481 or 482 flops on each ``core_clk`` chain, 38 on the ``cfg_clk``
one); no control output unknown after reset in the four-state run.

``make signoff`` then ran from a clean checkout of commit adbe06d, with an
empty build folder. The rebuilt layout gave the same final timing report to
the picosecond, sign-off gave SIGNOFF PASS again (29 checks passed, five not
applicable, record within its 2% of ``runs/signoff.csv``), and the four own
checks passed with the same figures. The whole command took 52 minutes on
four threads for sign-off and eight for the stages after placement.

Not judged by this run: the DRC deck sampled 51 of the die's 252 windows.
Power and IR drop rest on the SRAMs' Liberty power and on activity from a
simulation without cell delays. Paths through the SRAMs rest on their
typical-only timing view with a 10% derate.
