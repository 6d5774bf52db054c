Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second set of cases was raised later from the
plan and the requirements alone. Each row gives the failing case, its
severity, the fix or the reason for none, and the run that covers it. Bench
runs are named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 32 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Fully live ``r6 = r0*r2 + r4`` for waves 0 to 7. A collector entry taken
       at beat selection and freed at dispatch is held five cycles, so four
       entries give 0.8 beats a cycle.
     - Serious
     - An entry is taken at its first grant (edge -1) and reused from its
       dispatch edge, four cycles for a beat without conflicts.
     - ``convergent`` (beat rate 1.0), ``workload`` (at least 0.6)
   * - Waves 0 to 2 each run ``r4 = r1*r2 + r3`` with mask ``0x00000007``. A
       write to bank 4 and a later beat's merge read of bank 4 fall on the
       same edge.
     - Serious
     - A beat dispatches only when its write slot and any merge slot are free
       in the reservation table.
     - ``directed``
   * - Back-to-back read-outs of wave 2 r4 quads 0 to 7 with ``rdo_ready``
       low. A two-entry buffer without credits overwrote an entry, or capped
       read-out at 0.4 quads a cycle.
     - Serious
     - Six entries, with the credit taken at the grant.
     - ``fill_readout``
   * - A read-out of wave 2 r4 quad 0 waits on a full buffer, and an FMA
       writing wave 2 r4 issued next is written first. A fill overtakes it
       the same way.
     - Serious
     - An instruction whose destination, or a fill whose row, matches an
       accepted read-out that has not read its bank waits.
     - ``directed``
   * - Wave 5 with mask 0 completes at once in the cycle that another
       instruction's last beat is written, so two completions meet on one
       port, or its pending bit is never cleared.
     - Serious
     - It sets no pending bit and passes dispatch in order as an empty beat.
     - ``directed``, ``workload``
   * - Waves 0 to 7 repeat ``r0/r8 = fma(r1, r2, r3)`` with mask
       ``0x00000003``. Reserved merges and writes hold bank 0 every cycle, so
       a read-out in bank 0 is never granted. A fill stream to one bank
       starves operand reads.
     - Serious
     - A fill or read-out that has waited eight cycles holds dispatch of
       beats that reserve its bank. An operand read that has waited eight
       cycles goes ahead of fills.
     - ``directed`` (read-out wait asserted within 64 cycles)
   * - ``core_rst_n`` falls just before an edge, and registered ready outputs
       accept an instruction and a fill that the reset then drops.
     - Serious
     - Ready and acknowledge outputs are gated by the synchronized reset. The
       second review below changed how the reset is synchronized.
     - ``core_reset``, ``cfg_reset``
   * - The cfg side captures the counter snapshot while a core reset clears
       it, and reads a mix of old and zero bits.
     - Serious
     - The snapshot register has no reset, the handshake recovers from a reset
       of either side, and the core side waits sixteen cycles after a reset
       before it answers.
     - ``core_reset``
   * - Channels of 16 um less 2 um halos leave 12 um rows beside the SRAMs,
       which get no taps.
     - Serious
     - Channels of at least 20 um, macros flush with the core edge.
     - Early sign-off on the placed DEF in CI, and the floorplan check
   * - ``cells = 100000`` reads as looser than the estimate of 50,000.
     - Minor
     - None. The limit is a ceiling at twice the estimate. The README reports
       the measured count against the estimate.
     - README
   * - Insertion delay and skew are not among the limits.
     - Minor
     - None to the limits. An own script measures both over every sink,
       SRAM clock pins included, at every corner, and a miss stays pending.
     - The clock-tree check on the final layout (``runs/signoff-2.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 32 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Write-backs keep bank 0 busy. Fill A (wave 0, r0) waits, fill B
       (wave 0, r1) is accepted behind it, and an instruction reading r1 is
       granted before B is written and computes with old data.
     - Serious
     - An instruction waits at the queue head while an accepted, unwritten
       fill matches one of its sources or its destination.
     - ``directed``
   * - ``core_rst_n`` falls just before an edge while a bank request register
       loads a write. Asynchronous assertion into synchronously reset flops
       resets some address bits and not others, and a row that nothing was
       writing is written.
     - Serious
     - The reset synchronizers synchronize assertion as well as release, and
       the ready outputs are gated with that clocked reset, so the ports close
       at the edge at which the logic enters reset.
     - ``core_reset`` (reset at several phases, rows checked after)
   * - A fill and a read-out of one row are accepted at the same edge. Each
       unit waits for the other and neither is granted.
     - Serious
     - The read-out comes first and returns the old data, and only the fill
       waits.
     - ``directed``
   * - Operand reads of r0 keep bank 0 busy every cycle while beats reserve
       only bank 1, so a read-out in bank 0 waits for ever.
     - Serious
     - A read-out that has waited eight cycles, with a free credit, is granted
       ahead of fills and operand reads in its bank.
     - ``directed`` (read-out wait asserted within 64 cycles)
   * - ``MIN(0x7E00, 0x3C00)`` and ``MIN(+0, -0)`` are left open by the plan,
       so the RTL, the model and the compiler may each choose another reading.
     - Serious
     - MIN and MAX are IEEE 754-2019 minimumNumber and maximumNumber, with
       ``-0`` below ``+0`` and ``0x7E00`` for two NaNs.
     - ``directed``, ``fp_corners``, the lane's unit test

Checked and found sound: the bank mapping and storage size, the 64-bit issue
word, the 8-cycle write-back, read-after-write and write-after-write at the
queue head and write-after-read by in-order dispatch, the area and outline, the
pin counts of each edge, the SRAM pin pitch, the stage estimates, the port
budgets, and the limits' periods, uncertainties, port budgets and goals.

Closure review
--------------

After the first whole sign-off passed, the signed-off layout was taken through
a further set of cases. The RTL stayed frozen. Figures before are those of
run signoff-2, figures after those of run signoff-3.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Case
     - Check
     - Outcome
   * - The outline is frozen at RTL freeze, but nothing held a later layout to
       it.
     - Sign-off's goals on ``die_area_um2`` (24,649 to 24,650),
       ``die_width_um`` and ``die_height_um`` in the specification's limits.
     - Met: 179.712 x 137.160 um, 24,649.3 um2.
   * - ``core_clk`` entered on the west edge 46 um above the corner, at the
       bottom of the logic band, while the requirements put the entry at the
       southwest corner. Each slice would need a spine stub up its west edge
       among the issue pins.
     - Floorplan check (``core_clk`` within 5 um of the corner), the own
       clock-tree check at SS, TT and FF, sign-off's clocks check.
     - Fixed. The pin is 1.06 um above the corner, in the margin below
       bank 7. A buffer at the band's corner takes the trunk over bank 7 on
       M6 and M7. Insertion at SS 220.9 to 236.7 ps, skew 39.4 to 33.9 ps.
   * - Both sign-off modes held ``scan_en`` by case analysis, so the enable's
       tree to about 7,265 SE pins and the clock-gate test enables was timed
       only in the layout stages.
     - Sign-off's slack in ``shift``, where ``scan_en`` is now an input with
       the scan ports' 500 ps budget.
     - Fixed. Setup and hold from ``scan_en`` are signed off at 200 MHz; the
       worst paths are in ``runs/signoff-3.rst``.
   * - 2,829 of 5,255 hold buffers served scan-shift links. The chains were
       stitched by location before the tree, so 3,520 links joined flops on
       different leaves, with capture a median 20 ps after launch.
     - Hold buffers counted by the mode that needs them, and scan links by
       leaf (``make report_hold_buffers``).
     - Fixed. Chains are ordered by clock leaf after the tree. Links across
       leaves fell to 646, shift hold buffers to 489, all hold buffers to
       1,850 and cell area by 4.9%. Worst hold +8.2 ps (FF).
   * - The DRC deck ran on 51 of the die's 252 windows.
     - Sign-off's ``drc`` with further seeds, each in its own folder, and the
       union of their windows (``make report_drc_windows``).
     - Five draws covered 116 windows, with no marker beyond the stock rules.
       Draws favour the middle, so the platform's deck checked the other 136
       (``make check_drc_windows``), also with none. The gap in sign-off's
       coverage stands in the pending list.
   * - The records gave the worst placed paths, not those of the signed-off
       layout, and not the crossbar cycle that the requirements name as the
       main timing risk.
     - Five worst setup and hold paths of each mode at SS and FF, and the
       crossbar cycle at SS (``make report_worst_paths``).
     - Recorded in ``runs/signoff-3.rst``. The crossbar cycle has +498.7 ps
       at SS.

Release 1.1 review
------------------

Release 1.0 was read again as the shader core's integrator and as a layout
reviewer would read it, before the block joins a tape-out database. Figures
after are those of run signoff-4, and of the release run of 1.1, which gave
the same.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Case
     - Check
     - Outcome
   * - A logic fix after tape-out may change only metal and vias, and the
       block had no spare cells, so any fix would need new base layers for
       the whole shader core.
     - Floorplan check (islands complete, fixed, tied, outputs open, every
       row within 20 um of an island), sign-off's structure and equivalence
       checks, and a trial change judged by sign-off's ``frozen`` check.
     - Fixed. 564 spares in 47 islands on a 20 um grid, 74.7 um2 with their
       tie cells. Setup +81.5 ps, hold +9.0 ps func and +7.7 ps shift at FF
       (+59.3, +9.7 and +8.2 at release 1.0). Placed cells 38,452 to 40,262,
       most of the rest hold buffers on the SRAM inputs after the tree moved
       (``runs/signoff-4.rst``). The trial of two spare inverters passed
       ``frozen`` on the base layers and every other check but ``record``,
       which had no figures of a metal-only change yet
       (``runs/eco-trial-1.rst``).
   * - The timing models were said to carry the ``BUFx2_ASAP7_75t_L`` input
       driver in every arc, about 25 ps on the clock ports, so the level
       above would read hold from the block 23 ps better than flat timing.
     - The four models written again with the drivers kept and compared arc
       by arc (``make views-driver-comparison``), and the views check, which
       fails a model written from constraints with a driving cell.
     - Not a fault. The models of release 1.0 were written without the
       drivers, and with them they come out byte for byte the same, because
       each arc is a table over the transition at the block's pin. The
       integration notes say what each arc assumes of driver and load
       (``runs/views-driver.rst``).
   * - The release run was ``signoff run`` without ``--release``, and the
       planted fault of the DRC window check was run by hand.
     - ``make signoff`` runs ``signoff run --release``, and the narrow-wire
       fault is a ``[[fault]]`` that runs only there, on the window that
       holds the wire.
     - Fixed. The release run of 1.1 gave SIGNOFF PASS with ``--release``
       and 8 of 8 faults caught, and the release bars did not refuse the
       project's own pending row. Two earlier release runs failed on the
       window check, once because the fault's copy of the project held no
       finished sign-off run, and once on a rule that the deck names twice
       (``runs/release-1.1.rst``).
   * - The GDS of a rebuild of release 1.0 had the size of the one on record
       and another hash, because the stream wrote the time of the run into
       its headers, so the hash identified nothing.
     - Two builds of one commit, streamed apart, compared byte for byte.
     - Fixed. The headers carry the commit's date. Two builds of the release
       commit from empty build folders gave the same GDS (SHA-256
       1efb9de2347bd8b6...), which the release record gives.

Release 1.2 review
------------------

Release 1.2 adds the revision register as a metal-only change on the release
1.1 layout. The cases below were raised by the change request and by reading
the change. Figures are those of runs revision-register-1 and signoff-5.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Case
     - Check
     - Outcome
   * - The decode must use all eight address bits, so that aliases of 0x04
       (0x05, 0x14, 0x44, 0x84) still read 0, and a write to 0x04 must
       change nothing.
     - The patched testbench reads every address one bit away from 0x04 and
       writes 0x04 in ``enables``. It fails on a decode of three address
       bits, on the release 1.1 RTL, and on 42 hand mutants of the new lines.
       Sign-off's ``rtl`` and ``equiv`` prove the changed netlist against the
       patched RTL and its netlist.
     - Met. Every alias reads 0, and 0x04 reads 0x0102 after writes of
       0xFFFFFFFC and 0.
   * - The new gates take ``csr_addr`` to bits 1 and 8 of the read data by a
       shorter path than the base's decode, so the port input's hold at FF
       could fall below its margin.
     - ``make report_change_paths``, in the func mode at FF with sign-off's
       parasitics and the input delay at 0.
     - Met. Hold of ``csr_addr[3]`` into ``csr_rdata[8]`` is +19.4 ps and into
       ``csr_rdata[1]`` +21.3 ps (+53.6 and +32.3 ps before). The models
       carry the larger hold requirement to the level above.
   * - The floorplan check took every spare that is not tied as a fault, so
       it would fail on the changed layout, or pass only with the spare items
       turned off.
     - ``make check_floorplan_change``, which reads the list of the spares
       that the change takes and judges the changed layout against it.
     - Fixed. The eight listed spares are in use and the 556 others tied.
       The check failed on a list without ``spare_x3y0_inv_2``, naming it.
   * - The trial of release 1.1 said that the router moved wires of
       neighbouring nets, which would change more masks than the change
       needs.
     - ``make metal-eco-compare``, net by net on the DEFs and layer by layer
       on the GDS files, and the extracted capacitance of the nets outside
       the change.
     - Not a fault. Only the 17 nets that the stage routed again changed
       their wires. Slack moved on untouched paths because 355 nets beside
       the new wires changed their coupling capacitance, by up to 23%. The
       change needs masks for M2 to M6 and V1 to V5.
   * - A high-fanout net among the new gates' inputs would be routed again in
       full for one new load.
     - The gates' inputs, read from the base netlist before the script.
     - Avoided. The access term is taken from the next acknowledge and the
       counter idle term, not from the 18-pin cfg reset net, so only local
       nets with two or three pins were routed again.
   * - The base of the change must be the released layout, although the GDS
       headers carry the date of the commit that streams them.
     - ``make check_base`` against the whole digests in the release 1.1
       record, with the base streamed at the date of the release 1.1 commit.
     - Met. Netlist, SPEF and GDS equal those of release 1.1. The check
       failed on a GDS streamed with another date.

Release 1.3 review
------------------

Release 1.3 is a new base layout with the function of release 1.2, made to
recover power and area. Its plan was reviewed against the requirements and
the release 1.2 implementation before the work began. The first four rows
are the review's findings, after which the plan was fixed. The rows after
them are cases of the release's own changes. Figures are those of runs
power-recovery-1 and signoff-6.

.. list-table::
   :header-rows: 1
   :widths: 30 10 32 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The hold-buffer target was taken from an earlier SRAM clock alone,
       although many hold buffers are not on SRAM inputs. Reaching it would
       need the SRAM clock pins so early at SS that they take the whole 80 ps
       skew limit with no margin. The SLVT target had nothing in the plan to
       reach it.
     - Serious
     - No SRAM clock pin earlier than the latest sink less 70 ps, 10 ps
       inside the skew limit. At most 1,800 hold buffers, functional and
       shift, with the spare flip-flops sinks of the first tree. SLVT share
       not above release 1.2's 12.40%.
     - The hold-buffer report (``make report_hold_buffers``),
       ``make check_clock_tree`` and ``make check_vt_share``
   * - An ``ICGx2`` in place of the buffer on an SRAM clock pin drives the
       pin's 25 fF with about 160 ps of transition at SS, beyond the flow's
       50 ps clock slew limit.
     - Serious
     - The buffer is kept after the gate, and the gate's delay goes into the
       SRAM clock arrival plan.
     - Sign-off's ``electrical`` and ``clocks`` checks,
       ``make check_clock_tree``
   * - The scan description of release 1.2 was to stay. Chains are stitched
       by location and ordered by clock leaf, so a new placement and tree
       change the order of every chain, and that description would fail
       sign-off's ``rebuilt`` check and give the tester wrong patterns.
     - Serious
     - The chain count, scan ports, clocks and modes stay. The description
       is rebuilt, and the integration notes say that test patterns must be
       generated again.
     - ``make check_scan_shift``, sign-off's ``rebuilt`` check
   * - The revision value was left to the level above. Release 1.3 reads
       0x0102 under the locked testbench, and another value set at the
       shader core's tape-out would change a signed-off GDS outside any
       sign-off.
     - Serious
     - REVISION names the function that software sees, which release 1.3
       does not change, so it reads as in release 1.2. Each of its sixteen
       low bits comes from a tie cell of its own with a tie cell of the other
       value beside it, so a later revision change needs metal and vias only.
       That change is made on its own, with its testbench patch and its own
       sign-off.
     - The locked testbench's REVISION reads (``enables``, ``core_reset``,
       ``cfg_reset``, ``random_1`` to ``random_4``), and the trial
       metal-only change on the release 1.3 layout
   * - Each SRAM macro's clock is gated. An enable that settles late, or
       that leaves out a merge read, fill or read-out, drops that access. In
       scan shift the request register holds scan data, so with the
       functional enable alone the macro's clock would follow the scan data
       instead of running every cycle as at release 1.2.
     - Serious
     - The enable is the bank's request register (``request_valid``), which
       also drives ``ce_in`` and is launched a whole cycle ahead of the edge
       that it gates. The test enable is ``scan_en``, as on the other clock
       gates, so in shift the macro is clocked every cycle.
     - The locked testbench's tests on RTL and netlists,
       ``make check_scan_shift``, sign-off's ``clocks`` check
   * - ``core_rst_n`` falls while a bank has an access in flight behind its
       gate.
     - Not a fault
     - None needed. The reset clears ``request_valid``, which is both the
       chip enable and the gate's enable, so the gate closes and an access
       cut by the reset is dropped as at release 1.2.
     - ``core_reset`` (reset at several phases, rows checked after)
   * - Behind the gated clock the macro holds its read data after a cycle
       without a read, where the simulation model of the ungated macro made
       them unknown. A
       read-data register or a merge that uses the macro's output without a
       read in the cycle before takes stale data, and no result check shows
       it.
     - Serious
     - Two simulation assertions in each bank: the read-data register loads
       only in the cycle after a read, and a merge takes old lanes only in
       the cycle after a read.
     - ``tests/faults/stale_read_use.patch`` with ``make test-assertions``,
       and the locked testbench's tests, which run with the assertions
   * - The power held to 48.0 mW is an estimate. Each macro is taken at the
       declared 3 mW that the specification states, on top of its Liberty
       power, and the activity comes from a simulation without cell delays,
       which counts no glitches.
     - Minor
     - None. The declared power is the specification's, and the integration
       notes give power and IR drop as estimates with both assumptions.
     - Sign-off's ``power`` at TT on the locked testbench's workload

Checked and found sound: the request register as the gate's enable keeps
every read, merge read, fill and read-out, a core reset behaves as at release
1.2, and the SRAMs' measured duty puts 48.0 mW within reach.
