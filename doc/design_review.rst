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

Release 1.4 review
------------------

Release 1.4 adds the 1.1 GHz grade ``albite_eu_1100`` beside the 1.0 GHz
grade ``albite_eu``, which is the release 1.3 layout rebuilt byte for byte.
The release's plan was reviewed against the requirements and the release 1.3
implementation, and that review found the first six cases below. The rows
after them are the grade's own cases. Figures are those of runs
grade-1100-1 and signoff-8, and of the own checks and reports on the layout
that run signoff-8 signed off. The grade's first whole sign-off, run
signoff-7, failed one item outside these cases, because the repair after the
clock tree at 909 ps had removed the buffer behind ``core_rst_n``. The
grade's layout now keeps the buffers behind both reset pins from that repair.

.. list-table::
   :header-rows: 1
   :widths: 30 10 32 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A share of about 350 ps inside the block for a north input at 909 ps
       passes the fill and read-out paths, which take 334 and 329 ps inside
       the block at release 1.3. They fail by 20 and 17 ps all the same,
       because their capturing registers are clocked 40 to 42 ps ahead of
       the mean clock arrival that the 500 ps budget counts from.
     - Serious
     - Every port path is judged by its slack, and the plan counts the port
       registers' clock lead. The port budgets stay those of the
       specification, in ns.
     - Sign-off's ``slack`` and ``clocks`` checks of the 1.1 GHz grade (run
       signoff-8), with the fill and read-out slacks in the north port row
       below
   * - The own Vt check held every layout to release 1.3's 12.40% SLVT, so a
       1.1 GHz layout at 13%, well within the specification's 35%, would
       fail it.
     - Serious
     - The check takes the grade's target (``SLVT_TARGET``), 12.40% for
       ``albite_eu`` and 35.0% for ``albite_eu_1100``.
     - ``make check_vt_share`` on each grade (9.94% and 8.04%, runs
       signoff-6 and signoff-8), and the ``slvt_swap`` fault of each grade's
       configuration
   * - The testbench and the power workload ran ``core_clk`` at the 1.0 ns of
       the design description, while sign-off's ``power`` check holds the
       busiest clock within 1% of the 909 ps in the constraints.
     - Serious
     - The grade has its own design description (``design_1100.json``),
       with ``period_ns`` and ``target_ns`` of ``core_clk`` at 0.909.
     - The grade's ``bench`` and ``power`` checks (run signoff-8, where
       the bench applied 0.91 ns)
   * - The layout faults named the 1.0 GHz build, so in the 1.1 GHz grade's
       run they would test the other layout, or crash where it is absent.
     - Minor
     - Each grade's configuration plants its layout faults in its own build
       folder and runs the checks with ``GRADE`` set. The RTL faults are
       shared.
     - Sign-off's ``faults`` check of each grade (8 of 8 caught in run
       signoff-8)
   * - Ordering the chains by clock leaf was already in the flow and gave
       release 1.3's 581 shift hold cells, so it frees none.
     - Minor
     - The 1.1 GHz grade's chains are ordered by each leaf's arrival on the
       routed tree of the grade's build without the table
       (``make scan-arrivals``, committed in
       ``flow/albite_eu_1100/scan_arrivals.tcl``), and hold cells are
       counted by class from the tree on (``make hold-cells``). The order
       removed 46 hold cells, 33 of them shift ones (run grade-1100-1), and
       the grade's layout has 1,650, of which 556 are shift cells (run
       signoff-8).
     - The own hold-cell check of each grade (``make check_hold_buffers``,
       at most 1,800)
   * - ``make views-commit`` of one grade took the other grade's timing
       models for stale views and deleted them, which fails sign-off's
       ``rebuilt`` check.
     - Minor
     - A file in the views folder is stale only if its exact name is no
       grade's view.
     - Sign-off's ``rebuilt`` check on both grades after both commits (run
       signoff-8 and the release run)
   * - The layout's free mode (``scan_en`` left free so that shift paths get
       hold repair) timed ``scan_en``, an input against ``core_clk``, into
       the ``cfg_clk`` flops. At 909 ps, which does not divide the 4,000 ps
       of ``cfg_clk``, the timer paired a ``core_clk`` edge with a
       ``cfg_clk`` edge 2 ps later (-842 ps after the tree in build 1), and
       the tree's repair chased paths that no mode of sign-off has.
     - Serious (for the layout)
     - Where the ``core_clk`` period does not divide the ``cfg_clk`` period,
       the free mode gives ``scan_en`` an input delay on each clock and
       false-paths each clock's delay into the other clock's flops. The
       constraints of sign-off's modes are unchanged.
     - The tree's report of build 3 (clean, +21.7 ps setup and +10.0 ps
       hold), and sign-off's ``slack`` in ``func`` and ``shift``
   * - North port paths at 909 ps, with their capturing registers clocked
       ahead of the reference arrival that the input delay counts from.
     - Serious
     - Met by synthesis and repair at 909 ps, with the budgets unchanged.
       Worst setup at SS in ``func`` is +29.6 ps for the fill
       (``fill_quad[2]`` into ``u_fill.blocked[0][1]``) and +24.8 ps for
       the read-out (``rdo_req_reg[1]`` into ``u_readout.row_bank[1][4]``),
       whose registers lead by 41.1 and 41.5 ps with the derates. The lead is
       read from sign-off's setup report of ``func`` at SS, as the launch
       clock's arrival at which the input delay starts (241.6 ps) less the
       capturing register's clock arrival. Sign-off's ``clocks`` check finds
       every port register within 20.1 ps of the mean arrival at SS in
       ``func`` (bar 45.45 ps).
     - Sign-off's ``slack`` and ``clocks`` checks (run signoff-8)
   * - The lanes' add stage had +56.8 ps at 1.0 GHz and would fail by 34 ps
       at 909 ps as built.
     - Serious
     - Met by synthesis at 909 ps and repair, with 8.04% SLVT and no RTL
       change. The lanes' worst setup is +30.3 ps, on the add stage
       (``g_lane[1].u_lane.add_magnitude[30]``).
     - Sign-off's ``slack`` check (run signoff-8)
   * - The faster cells that meet setup at 909 ps shorten the hold paths at
       FF.
     - Not a fault
     - None needed. The flow's hold repair leaves +10.5 ps at FF in both
       ``func`` and ``shift``, with 1,650 hold cells.
     - Sign-off's ``slack`` check, ``make check_hold_buffers`` (run
       signoff-8)
   * - The SRAM clock pins lead the latest sink by up to 59.7 ps at SS (bar
       70 ps), and the lead takes from the setup of the paths into the SRAM
       pins at 909 ps.
     - Not a fault
     - None needed. The banks' worst setup is +64.6 ps
       (``g_bank[7].u_bank.request_address[5]``), and the worst at an SRAM
       input pin +532.7 ps (``wd_in[25]`` of bank 1), an estimate on the
       typical-only SRAM view. With sign-off's parasitics the SRAM clock pins
       arrive at 205.0 to 209.8 ps, at most 58.5 ps ahead of the latest sink
       (``make report_macro_clocks``).
     - ``make check_clock_tree``, sign-off's ``slack`` check (run signoff-8)

Checked and found sound: the pipeline and the locked testbench's cycle
counts are the same at 909 ps (write-back in 8 cycles, a beat rate of 0.658
on the divergent workload, run signoff-8), the abstract is shared byte for
byte by both grades, the 1.0 GHz grade rebuilds release 1.3's netlist, SPEF
and GDS (``make check_base``), the register port keeps its budget on
``cfg_clk``, and insertion delay and skew stay within the limits at 909 ps
(260.5 and 59.7 ps at SS, run signoff-8).

Release 1.5 review
------------------

Release 1.5 adds the portrait derivative ``albite_eu_portrait``, the release
1.3 RTL at 1.0 GHz on a slot of 137.16 x 179.712 um, with a layout, views
and sign-off of its own. The two speed grades stay as released. The
release's plan was reviewed against the requirements and the release 1.4
implementation, and that review found the first six cases below. The rows
after them are the derivative's own cases. Figures are those of run
floorplan-portrait-1, which took two arrangements of the banks to the final
layout and judged them by the flow's timer, and of the runs that a row
names.

.. list-table::
   :header-rows: 1
   :widths: 30 10 32 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The derivative's views would carry the block's names. Its abstract
       would declare ``MACRO albite_eu`` at 137.16 x 179.712 um beside the
       released one at 179.712 x 137.16 um, and its ``make views-commit``
       would overwrite the grades' abstract, which fails both grades'
       ``rebuilt`` check.
     - Serious
     - The derivative's views carry the master name ``albite_eu_portrait``
       in the abstract, the timing models, the netlist module and the GDS
       top structure, under file names of their own. A view is stale only
       if no configuration names it. Sign-off judges the layout under the
       block's name.
     - Sign-off's ``rebuilt`` check on all three configurations after all
       three commits (run release-1.5), and ``make check_views`` on the
       derivative's master names (run signoff-9: rebuilt 6 of 6; the views
       check also failed on a first abstract whose ``FOREIGN`` still named
       ``albite_eu``)
   * - Three configurations side by side within the machine's 15 cores
       would change the grades' thread counts, which their stamps and
       digests hash, so ``make check_base`` would fail. Adding the
       derivative at 4/6 beside both grades puts about 28 threads on 15
       cores.
     - Serious
     - The grades keep their pinned counts (up to placement and from the
       tree on), 4/8 for the 1.0 GHz grade and 4/6 for the 1.1 GHz grade.
       The derivative is pinned at 4/6, and its build starts when the
       1.0 GHz grade's build has ended. The whole sign-off runs take turns.
     - The release run (release-1.5), with its length and peak memory, and
       ``make check_base`` on both grades
   * - CI runs its steps in series, so a third configuration adds at least
       414 s to the 903 s that CI took at commit 7b9954c, beyond the aim of
       20 minutes.
     - Serious
     - ``make ci`` runs the function group and each configuration's flow,
       equivalence, early and floorplan steps side by side, with 4 threads
       for each configuration and 3 for the function group. The derivative
       has no bench run of its own, because it takes the 1.0 GHz grade's
       RTL and design description.
     - ``make ci`` from a fresh clone, with its time
   * - The own floorplan check held every layout to 1.3:1 and read only the
       block's settings, so it would fail the derivative, while the plan
       claimed to keep every limit of the specification. A core of 649 rows
       (175.23 um) would also move the north SRAMs' M4 pins off their
       tracks.
     - Serious
     - The specification states the slot's 1:1.3 as the derivative's
       outline (Portrait derivative). The check reads each configuration's
       settings and holds it to that configuration's outline and edge rules.
       The core takes 652 rows (176.04 um, an odd multiple of 1.08 um).
     - ``make check_floorplan`` with the ``landscape_die`` fault, the
       block's die on the derivative's placement, caught in sign-off's
       ``faults`` check (run signoff-9, 9 of 9 faults)
   * - In columns a column of four SRAMs takes 168 of the 176 um west core
       edge and blocks M1 to M4, which leaves about 8 um for the 82 west
       pins.
     - Minor
     - Pin access was settled for each arrangement before they were
       compared. Columns gave the west pins M6 as well as M4, and the pin
       placer put 30 of the 81 west signal pins on M6 over the west banks,
       20 on M4 in the 8 um gap and 31 on M4 in the margin beside the
       banks, whose wires must climb above M4 before they cross a bank.
       Rows keep every west pin on M4 between the macro rows.
     - Run floorplan-portrait-1
   * - The 22 um of the north edge between the north pairs hold the 156
       north pins but not the fill and read-out registers beside them,
       which spill below the north SRAM row onto the block's tightest
       paths. At 1.0 GHz the fill and read-out units had +71.1 and
       +73.8 ps in run signoff-6.
     - Minor
     - The north port paths were judged at placement in each arrangement
       and weighed in the choice. In rows the worst north input at
       placement fell from +107.9 ps on the 1.0 GHz grade's placement to
       +85.0 ps, and at the final layout the fill and read-out units kept
       +59.1 and +65.1 ps, against +19.3 and +21.7 ps in columns (run
       floorplan-portrait-1).
     - Sign-off's ``slack`` and ``clocks`` checks on the derivative (run
       signoff-9: fill +78.7 ps and read-out +94.6 ps at SS, port
       registers within 19.9 ps of the mean arrival against 50 ps)
   * - With the fill and read-out registers below the north SRAM row, a
       north input from ``fill_*`` or ``rdo_req_*`` crosses the bank row
       and its halo inside the block before it reaches the blocked flags.
       Its share inside the block is 470 ps less the capturing register's
       lead on the mean clock arrival.
     - Serious
     - Rows were kept, where these paths keep more slack than in columns.
       The port budgets stay those of the specification, in ns. In rows
       the north inputs kept +35.4 ps and the outputs +99.9 ps at global
       route, and the fill and read-out units +59.1 and +65.1 ps at the
       final layout (run floorplan-portrait-1).
     - The north port paths of ``make bank-paths`` in the placement and
       route runs (portrait-1: the worst north input +67.1 ps on the final
       layout), sign-off's ``slack`` and ``clocks`` checks (run signoff-9)
   * - The banks of a row lie 22 um apart on a core 132.84 um wide and the
       band is 88 um tall, so the one-cycle crossbar path from each bank's
       read-data register to a collector, and the write-back from the lanes
       into each bank's write-data registers, change length bank by bank
       against the block.
     - Not a fault
     - None needed. At placement the crossbar keeps +457.1 to +611.8 ps by
       bank and the write-back +223.3 to +283.6 ps, against +540.5 to
       +620.4 ps and +217.1 to +332.8 ps on the 1.0 GHz grade's placement.
       The worst setup of the whole final layout is +41.7 ps, in the lanes
       (run floorplan-portrait-1).
     - ``make bank-paths`` in the placement and route runs (portrait-1:
       crossbar +446.4 to +568.7 ps and write-back +223.5 to +332.2 ps on
       the final layout), sign-off's ``slack`` check (run signoff-9, worst
       setup +68.5 ps in the lanes)
   * - The 81 west signal pins must reach the issue and completion logic
       through the band's west edge, 88 um between the halos of the macro
       rows, without crossing a macro, and ``core_clk`` must enter at the
       southwest corner below bank 7.
     - Not a fault
     - None needed. The pin placer puts every west signal pin on M4 along
       the band's west edge, none over a macro, and ``core_clk`` lies in
       the margin below bank 7 as in the block. At placement the west
       inputs keep +257.7 ps and the outputs +126.7 ps, against +252.9 and
       +203.0 ps on the 1.0 GHz grade's placement (run
       floorplan-portrait-1).
     - ``make check_floorplan`` with the ``pin_on_far_edge`` fault and
       sign-off's ``slack`` check (run signoff-9: west inputs +208.8 ps and
       outputs +193.6 ps on the final layout)
   * - The derivative's clock tree is its own, built on a new placement, so
       its hold repair starts afresh, and each SRAM input needs 50 ps of
       hold at every corner. At the final layout rows needed 1,769 hold
       cells (1,162 functional, 546 on SRAM inputs, 602 shift), 31 under
       the target of 1,800, with hold at +10.2 ps at FF (run
       floorplan-portrait-1).
     - Serious
     - The chains are ordered by the routed tree's leaf arrivals of the
       first build, as in the 1.1 GHz grade: 1,798 hold cells (1,192
       functional, 565 of them on SRAM inputs, 602 shift) with hold at
       +10.6 ps at FF and setup at +61.8 ps. Planning the SRAM pins earlier
       (``macro_clock_lead`` of 67 and 72 ps) either changed nothing or put
       the pins 73.3 ps ahead of the latest sink, beyond the 70 ps limit,
       with 1,828 cells, so the block's 62 ps stands (run portrait-1).
     - Hold cells by class from the tree on (``make hold-cells``) in the
       layout runs (portrait-1), the own hold-cell check
       (``make check_hold_buffers``, at most 1,800) and sign-off's
       ``slack`` check at FF (run signoff-9: 1,798 cells, hold +10.5 ps)
   * - CI runs no bench of the derivative, and the 1.1 GHz grade has a
       design description of its own. A description that differs from the
       block's in another field than ``core_clk`` (a file added to one list
       only) would build a design that the bench never ran.
     - Minor
     - The derivative names the 1.0 GHz grade's design description itself.
       A check fails when any configuration's description differs from the
       block's in a field other than the period and target of
       ``core_clk``.
     - ``make check_design_descriptions``, in CI's function group (failed
       on a copy of the 1.1 GHz grade's description with a file added to
       its list)
