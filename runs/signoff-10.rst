signoff-10: first whole sign-off of the mended RTL, crossings and sdc failed
===========================================================================

The 1.0 GHz grade was built from the working tree on commit a243280 with a
first form of the mend of the bank arbiter, the collector and the register
port (``make built-albite_eu``), its views copied to ``views/``, and judged
by ``signoff run signoff/albite_eu.toml --record -j 8``. That form of
``eu_csr`` counted the two settle cycles in a shift register
(``ack_settle <= {ack_settle[0], 1'b1}``) and loaded the counter select only
while ``cfg_rst_n`` was high. The run took 11 minutes and failed two items:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 145 s
           fail reset/core_rst_n: cfg_rst_n to u_csr.ack_pending: stage 1 of 2 (u_csr.ack_pending)
           must feed one flip-flop of its own clock and nothing else, and feeds csr_ack,
           u_csr.ack_pending, u_csr.control[0] and 36 more, ...
   FAIL  sdc          20 of 21 items passed, 516 s
           fail input_delay/func: cfg_rst_n: no [[timing.port]] gives input_ns (the SDC has
           [-0.03424, -0.03424] ns against the mean clock arrival at SS)
   PASS  mutants      2 of 2 items passed, 653 s
   PASS  faults       8 of 8 items passed, 28 s
   SIGNOFF FAIL albite_eu (not signed off): 28 passed; failed: crossings, sdc; not applicable: frozen, antenna, levels, record

Every other check passed, among them setup +48.9 ps and hold +7.3 ps at
sign-off's corners and 43.71 mW on the workload. The figures that it wrote
to ``runs/signoff.csv`` were not kept.

Cause
-----

The first bit of the shift register loaded the synchronized register-port
reset as data. Synthesis then built the test-mode mux of ``u_cfg_reset``
as an OA222 with a consensus term, ``(~test_mode | pin) & (test_mode |
second_stage) & (pin | second_stage)``, where the committed RTL gives a
NOR2 and an AO21 in both synchronizers. With ``test_mode`` at 0 the pin
no longer changes the output, but its timing arc through the consensus
term stays, so the timer saw ``cfg_rst_n`` reach 38 cfg_clk flops past the
synchronizer. The crossings check took those flops for the synchronizer's
first stage, and the sdc check found the pin's input delay timed into them.

Fix
---

The settle cycles are counted in a two-bit count that stops at 2, as the
core side counts its hold-off, and the counter select loads at every start,
since a start waits for the synchronized acknowledge to fall and so finds
the core idle. Synthesis of the committed RTL gives the NOR2 and AO21 in
both synchronizers again. The layouts of all three configurations were
built anew from that commit (run signoff-11 and the runs after it).

A second finding of this run stays: sign-off's mutants left
``u_csr.ack_settle[1]`` stuck at 1 alive (18 of 20 caught in control logic,
with the known ``eu_fill.sv:93``). That mutant restores the fault that the
settle cycles mend, which shows only when the crossing paths carry delays,
and sign-off's benches run without delays. ``make test-counter-crossing``
fails 157 cases on it.
