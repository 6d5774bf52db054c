signoff-11: the 1.0 GHz grade on the mended RTL, with the record
================================================================

The grade's layout, built by ``make built-albite_eu`` from the RTL of
commit 248d865 and the flow of commit 90089a2 (run mend-1), with its views
copied to ``views/``, was judged by ``signoff run signoff/albite_eu.toml
--record -j 8``. It passed in 11 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  crossings    9 of 9 items passed, 91 s
   PASS  slack        36 of 36 items passed, 189 s
   PASS  bench        16 of 16 items passed, 387 s
   PASS  sdc          21 of 21 items passed, 446 s
   PASS  ir           2 of 2 items passed, 573 s
   PASS  drc          3 of 3 items passed, 582 s
   PASS  mutants      2 of 2 items passed, 637 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       8 of 8 items passed, 28 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS albite_eu: 30 passed; not applicable: frozen, antenna, levels, record

The crossings and sdc items that failed in run signoff-10 pass: the reset
synchronizers of both domains are a NOR2 and an AO21 again. The mutants
caught 30 of 30 and 18 of 20 in control logic. The two survivors are the
known ``eu_fill.sv:93`` and ``ack_settle[1]`` stuck at 1 in ``eu_csr.sv:62``,
which restores the mended fault of the counter crossing and shows only with
delays on the crossing paths (``make test-counter-crossing`` fails 157 cases
on it). ``bank_starvation`` ran as sign-off's extra bench in coverage and
mutants and passed. The DRC deck drew 51 of the 252 windows.

The own checks passed on the same layout (``AS_BUILT=1``): clock tree
(insertion 212.7 to 260.7 ps at SS, skew 48.0 ps, SRAM pins 212.7 to 219.5
ps, so their lead is 48.0 ps against the bar of 70), SLVT share (11.18%
against the target of 12.40%), hold buffers (1,582, at most 1,800),
floorplan, scan shift, four-state reset and views. The DRC of the windows
that the draw left out was not run on this layout before the release run.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.5 (signoff-6)
     - Mended RTL (signoff-11)
   * - Setup slack, func SS / TT / FF
     - +56.8 / +190.2 / +249.6 ps
     - +69.2 / +191.8 / +254.1 ps
   * - Setup slack, shift SS
     - +492.1 ps
     - +489.5 ps
   * - Hold slack, func SS / FF, shift FF
     - +30.6 / +10.0 / +10.0 ps
     - +28.4 / +9.5 / +9.5 ps
   * - Power on the workload (TT)
     - 43.67 mW
     - 43.71 mW
   * - Placed cells, cell area
     - 39,412, 6,005.9 um2
     - 38,692, 5,981.0 um2
   * - Wire length
     - 346,783 um
     - 349,205 um
   * - Static IR drop, VDD
     - 1.10%
     - 1.10%
   * - Hold buffers
     - 1,723
     - 1,582
