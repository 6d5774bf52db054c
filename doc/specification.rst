Albite-EU specification
=======================

Albite-EU is the FP16 wave-execution slice of the shader core. A wave of 32
threads runs over an 8-lane SIMD in up to four beats of two quads each, with
beats whose quads are all inactive skipped and live quads packed together, so
that a divergent wave takes fewer cycles than a full one. The operands live in
eight register banks of 256 x 64 bits, one quad of one register per row. Each
shader core carries four slices, sixteen in a GPU.

The block is hardened flat on ASAP7 for the slow corner (SS, 0.63 V, 100 C)
in two speed grades, 1.0 GHz (``albite_eu``) and 1.1 GHz
(``albite_eu_1100``), and as a derivative at 1.0 GHz for a portrait slot
(``albite_eu_portrait``). The ports, registers and ordering rules are in the
Albite-EU interface document, which is the reference for verification. This
document gives the structure, the pipeline, the clocking, the floorplan and the
budgets that the implementation is held to.

Size parameter
--------------

``LANES`` on ``albite_eu`` is 8 by default. At 4 a beat is one quad, an
instruction takes up to eight beats, and the peak rate halves. Every unit is
written for both values.

Clocks, resets and modes
------------------------

The block comes in two speed grades, whose clocks differ only in the
``core_clk`` period (Speed grades).

.. list-table::
   :header-rows: 1
   :widths: 14 15 15 56

   * - Clock
     - Period, ``albite_eu``
     - Period, ``albite_eu_1100``
     - Use
   * - ``core_clk``
     - 1.0 ns
     - 0.909 ns
     - Everything but the register port. Root at the southwest corner.
   * - ``cfg_clk``
     - 4.0 ns
     - 4.0 ns
     - Register port, CTRL and the cfg side of the counter crossing.

The clocks are asynchronous to each other. In both grades setup uncertainty is
30 ps and hold uncertainty 8 ps, and timing is signed off with 5% on-chip
variation early and late, and 10% on the SRAMs, whose only timing view is
typical.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mode
     - Conditions
   * - ``func``
     - ``scan_en`` and ``test_mode`` low, clocks at the grade's periods.
   * - ``shift``
     - ``scan_en`` and ``test_mode`` high, both clock ports at 5.0 ns in both
       grades.

Every functional flip-flop resets synchronously, because the kit's scan
flip-flops have no asynchronous reset. Each reset pin passes a two-flop
synchronizer of its own clock (``eu_reset_sync``) that synchronizes assertion
as well as release. All flip-flops of a domain therefore enter reset at the
same edge, and no bank request register can be caught with half its bits reset
(a write to a row that nothing was writing). The ready, valid and acknowledge
outputs are gated with the synchronized reset, so the ports close at the edge
at which the logic enters reset. In test mode the synchronizers are bypassed.

The skip and pack enables live in the ``cfg_clk`` domain and reach the core
through two-flop synchronizers (``eu_sync``). They are read once for each
instruction, so a change between the two bits only affects which instruction
first uses the new setting. The counters live in the core. A counter read
raises a request level that the core synchronizes. The core copies the counter
into a snapshot register and raises an acknowledge level, and the cfg side
takes the snapshot once the acknowledge has passed its own synchronizer. The
core drops the acknowledge when it sees the request low, and the cfg side
raises the next request only while the synchronized acknowledge is low, so
both levels fall between two reads. The snapshot register and the counter
select have no reset, so a reset of one side never changes a register that
the other side is loading from. After a core reset the core side waits
sixteen cycles before it answers, so a snapshot is never replaced while the
cfg side may still be sampling it.

After a register-port reset the cfg side raises no counter request at the
first two edges at which a transfer can be accepted. The request falls at the
first edge at which the logic is in reset and is low at the core's
synchronizer within one ``core_clk`` period (the constraint bound). The core
drops the acknowledge at most three ``core_clk`` edges later, and the low level
reaches the cfg synchronizer within one more period, about 5 ns after that
edge in all. The ``cfg_clk`` edge 8 ns after it samples the acknowledge low, so
the synchronizer can show the acknowledge of the dropped read only up to the
third edge at which a transfer can be accepted. A request is raised at that
edge only if the synchronizer shows low, so it completes on its own
acknowledge. The handshake therefore recovers from a reset of either side.

Pipeline
--------

Cycles count from the edge at which a bank samples the first operand address
of a beat.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - -3
     - Instruction accepted into the issue queue.
   * - -2
     - Head decoded and checked for hazards. First beat chosen by beat pack
       and held in its staging register.
   * - -1
     - First bank grant captured in the bank request register beside the
       macro. Collector entry taken.
   * - 0
     - SRAM samples the read address (first bank read).
   * - 1
     - Read-data register beside the macro captures the row. The macro's
       clock-to-output is 218 ps, 240 ps with the 10% derate.
   * - 2
     - Crossbar: read-data register to the collector slot, across the block.
   * - 3
     - Dispatch of the oldest complete entry to the lane operand registers.
       Write and merge slots reserved.
   * - 4 to 6
     - Lane stages: multiply and align, add, normalize and round.
   * - 6
     - Merge read of the old destination row, for a partly live quad.
   * - 7
     - Result bus to the bank write-data register, merged with the old row.
   * - 8
     - SRAM samples the write. The beat is written back.

A beat without conflicts is written back 8 cycles after its first bank read,
within the limit of 11. MIN, MAX and IADD take the FMA's latency, so writes
leave the lanes in dispatch order.

Throughput
~~~~~~~~~~

A collector entry is taken at edge -1 and reused from its dispatch edge, so a
beat without conflicts holds it four cycles and four entries sustain one beat a
cycle. Each cycle that a beat waits on a bank adds a cycle to its entry. A beat
needs up to six operand reads (fewer where sources repeat), two writes and up
to two merge reads, against eight bank slots a cycle, so a stream of partly
live quads is bounded near 0.8 beats a cycle by the banks.

Register banks and arbitration
------------------------------

Quad ``q`` of register ``r`` lives in bank ``(q + r) mod 8``, so the eight
quads of a register lie in eight banks. A bank takes one access a cycle, a read
or a whole-row write. Because the macro has no write mask, a partly live quad
reads its old destination row at edge 6 and merges it at the bank, and the old
data never crosses the crossbar.

Each macro is clocked only in the cycles in which it reads or writes. Its
clock passes a clock gate of its own (``u_macro_gate`` in ``eu_bank``), whose
enable is the valid bit of the bank request register (``request_valid``), the
bit that also drives the macro's chip enable (``ce_in``). The request register
is loaded at the edge before the access, so the enable settles a whole cycle
ahead of the edge that it gates. The test enable is ``scan_en``, as on every
other clock gate, and the macro is clocked in every shift cycle. A core reset
clears ``request_valid``, so the gate closes while the core is in reset, and
an access that the reset cuts is dropped.

A macro that sees no edge holds its output, so after a cycle without a read
its read data are stale rather than unknown, and a use of them would pass
every simulation that only compares results. Two simulation assertions in
``eu_bank`` guard the two uses of the output. The read-data register loads
only in the cycle after a read, and a merge takes old lanes only in the cycle
after a read.

Bank slots are granted in this order:

#. write-back writes and merge reads, reserved at dispatch at fixed offsets,
#. a fill or read-out that has waited eight cycles (a read-out only with a free
   output-buffer credit),
#. an operand read that has waited eight cycles,
#. fill writes,
#. operand reads, oldest collector entry first,
#. read-out reads.

A collector entry counts the cycles in which any of its operand reads is not
granted. From its eighth such cycle the banks of its reads that are still not
granted take the priority over fills, one cycle later, because they are
registered to keep them off the grant path. Every waiting entry's banks count.

A beat dispatches only when its write slots and any merge slots are free in the
reservation table. While a fill or read-out has waited eight cycles, no beat
whose reservations fall in its bank is dispatched. Every requester therefore
has a bounded wait.

The read-out path has a six-entry output buffer and, behind it, the output
register that drives ``rdo_valid`` and ``rdo_data``. A read-out takes a credit
when it is granted, and the credit returns one cycle after its entry leaves
the buffer for the output register. The loop from grant to returned credit
is six cycles, which the six credits cover, so read-out runs at one quad a
cycle, and ``rdo_ready`` drives no more than the buffer's read pointer. The
read-outs granted while ``rdo_ready`` is low are given in the interface
document (Timing at the ports).

Ordering across ports follows the acceptance order, as the interface document
states. The fill unit compares each accepted fill against accepted read-outs
that have not read their bank, the read-out unit compares each accepted
read-out against earlier fills that are not yet written, and the issue queue
head compares its registers against both. One pending-write bit for each wave
and register (256 in all) is set when an instruction leaves the queue head and
cleared when its last beat is written.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Count
     - Function
   * - ``eu_issue``
     - 1
     - Four-entry issue queue, decode, hazard check at the head.
   * - ``eu_scoreboard``
     - 1
     - Pending-write bit for each wave and register.
   * - ``eu_beat_pack``
     - 1
     - Skip and pack selection, one beat a cycle, staging register.
   * - ``eu_collector``
     - 1
     - Four entries of three operands for ``LANES/4`` quads, in-order
       dispatch.
   * - ``eu_bank_arbiter``
     - 1
     - One grant per bank and per crossbar slot a cycle, reservation table.
   * - ``eu_bank``
     - 8
     - SRAM wrapper and its clock gate, request, read-data and write-data
       registers, merge.
   * - ``eu_sram``
     - 8
     - Wrapper of the 256 x 64 macro.
   * - ``eu_read_xbar``
     - 1
     - Any bank's read-data register to any operand slot, and the read-out
       path.
   * - ``eu_lane``
     - ``LANES``
     - FMA, MIN, MAX and IADD in three stages.
   * - ``eu_writeback``
     - 1
     - Result bus to the banks, completion, pending-write clear.
   * - ``eu_fill``, ``eu_readout``
     - 1 each
     - Fill queue, read-out queue and output buffer.
   * - ``eu_csr``
     - 1
     - Register port, CTRL, REVISION and its tie cells, counters and their
       crossing.
   * - ``eu_clock_gate``, ``eu_sync``, ``eu_reset_sync``, ``eu_tie``
     - many
     - Wrappers of the ICG cell, the two-flop synchronizer, the reset
       synchronizer and the tie cells.

Test
----

The block has full scan and clock gating. Clock gates are the kit's ICG cells
inside ``eu_clock_gate``, with the test enable on ``scan_en``. The lanes of an
empty quad slot, idle collector entries, idle bank registers and the SRAM
macros between accesses are gated.
Every functional flip-flop is replaced by its scan twin after the floorplan,
and the chains are stitched by location after the first global placement:
sixteen chains, fifteen on ``core_clk`` and one on ``cfg_clk``, never mixed.
Synchronizer flip-flops are left out of the chains, so no chain ends on a
synchronizer's first stage. The scan ports stand in the RTL with their outputs
tied low, so the abstract and the RTL agree.

Once the clock tree is built, each chain keeps its flip-flops and ports and is
ordered again, one clock leaf at a time, from the latest fast-corner arrival
to the earliest, with the nearest flip-flop next. A link then never enters a
leaf clocked more than 2 ps later than the one it leaves, so shift hold needs
few buffers. Each grade has its own tree, so the order as built is listed in
the grade's scan description (``views/albite_eu.scan`` and
``views/albite_eu_1100.scan``).

In the ``shift`` mode ``scan_en`` is an input like the scan inputs, with a
budget of 500 ps against the mean ``core_clk`` arrival, so its setup and hold
at every SE pin and clock-gate test enable are signed off at 200 MHz. The
``func`` mode holds it low.

Floorplan
---------

The core is a rectangle at 1.3:1 (width to height), sized for 48% utilization
(standard cells, taps and macros over the core area) from the first synthesized
netlist with scan flip-flops. With the plan's 45,000 cells at about 0.13 um2
(5,900 um2) and eight SRAMs of 16.72 x 42.0 um (5,618 um2), the core is near
24,000 um2, or 177 x 136 um.

The RTL is frozen at the RTL of commit 4223b3e, and the outline with it. The
frozen netlist has 33,520 cells with every functional flip-flop counted at the
area of its scan twin (5,461 um2), 3,204 taps (93 um2) and the eight SRAMs
(5,618 um2), 11,172 um2 in all. At 48% that asks for 23,275 um2. The core
height is an odd multiple of 1.08 um, so that the pins of the SRAMs mirrored
at the north edge stay on their M4 tracks, and the width a multiple of
0.432 um. The nearest such outline at 1.3:1 is:

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 175.392
     - 132.840
     - 23,299
   * - Die (2.16 um margin)
     - 179.712
     - 137.160
     - 24,649

After freeze an RTL change needs a reason from a report, a review or a
failing test. From release 1.1 on, the base layers are in the shader core's
tape-out database, so a change of function is made in metal on the spare cells
below. The frozen RTL and testbench stay as they are, and the change's RTL and
testbench edits are patches that the build applies to a copy, whose netlist is
the reference of the changed layout. Release 1.2 adds REVISION (Albite-EU
interface document, Registers) in this way.

Release 1.3 has base layers of its own and the function of release 1.2. Its
RTL holds the revision register and the SRAM clock gates, its testbench and
cases are those of release 1.2, and the outline and pins are unchanged.

The SRAMs stand upright in two rows of four, along the north and south core
edges and flush with them, so that no short row is left beside a macro. Each
row holds two mirrored pairs whose pin edges face a shared channel at least
20 um wide. The channel holds the banks' request, read-data and write-data
registers and room for about five hold buffers on each SRAM input, since the
SRAM needs 50 ps of hold at every corner. Rows shorter than 14 um beside a
macro get no taps, which is why the channels are not narrower. A row of four
is then 107 um of the 177 um core width.

The band between the rows holds the crossbar, the collectors and the lanes,
so that the macros surround the lanes. Each bank's request, read-data and
write-data registers are held in its SRAM channel by a placement region. The
rest of the logic is placed freely, and the placer puts the lanes in a ring
around the crossbar, with issue, beat pack and the arbiter toward the issue
pins, fill and read-out under the north pins and the register port near the
south pins. Guiding lanes 0 to 3 to the west and lanes 4 to 7 to the east, as
first planned, split the crossbar's fan-out across the band, cost 207 ps of
slack and put 7% of the die over routing capacity, so it was dropped.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Pins
   * - West
     - ``iss_*``, ``cmp_*``, ``core_rst_n``, and ``core_clk`` at the
       southwest corner (82 pins).
   * - North
     - ``fill_*``, ``rdo_*`` (156 pins).
   * - South
     - ``csr_*``, ``cfg_clk``, ``cfg_rst_n``, ``scan_*``, ``test_mode``
       (111 pins).

Signals route on M1 to M7. M8 and M9 carry only power. The grid has M1 and M2
rails, M5 and M6 straps over cells and SRAMs (M5 crosses the SRAMs' M4 supply
pins), and M8 and M9 straps that are the block's supply pins, joined to the
lower grid by via stacks through M7.

Clock tree
~~~~~~~~~~

The ``core_clk`` root is the southwest corner, where the shader core's spine
taps it. The pin lies on the west edge in the 2.16 um margin below bank 7,
which fills the corner and blocks M1 to M4 only. The trunk climbs from the pin
over bank 7 on M5 to M7 to a buffer at the band's southwest corner, and runs
from there to a buffer at the centre of the block, which drives the tree
below it, which the tree builder makes from leaves of at most 48 sinks within
30 um. The tree's clock wires are estimated on M5, and the router puts the
trunk's long east-west leg on M6 and its north-south leg on M7. Insertion
delay is at most 350 ps and skew at most 80 ps at every corner, over every
sink, registers, spare flip-flops and SRAM clock pins alike. The spare
flip-flops are sinks of the tree from its first build.

Each SRAM clock pin is driven from its bank's macro clock gate through a
buffer of its own (BUFx6f), and gate and buffer stand in the channel beside
the pin. The buffer stays after the gate because an ICGx2 alone would drive
the pin's 25 fF with about 160 ps of transition at SS, beyond the flow's
clock slew limit of 50 ps. Gate and buffer take about 58 ps at SS. The tree
builder would balance the gate's input with the registers and so put the
pin those 58 ps behind them, so the gates stay off the tree while it is
built. Each gate then joins the centre buffer's net through a buffer of its
own, sized from BUFx4 to BUFx12f so that its pin arrives as early as the
plan allows.

The SRAM clock arrival is planned against the registers that launch into
the macro (address, write and chip enable in the request register, and
write data) and those that capture its output (the read-data register, and
the write-data register on a merge). The macro's Liberty asks 50 ps of hold
on every input at every corner, so its pins should come well before the
launching registers, while its read data leave a cycle less the clock-to-
output of the typical-only view to the capturing registers. The skew limit
bounds the lead. An SRAM clock pin must not arrive earlier than the latest
sink less 70 ps at any corner, 10 ps inside the limit of 80 ps. The flow
plans a lead of 62 ps on the latest register at SS in its estimate before
routing, which leaves 8 ps for the routed wires, and SS binds because the
tree's spread is widest there. The lead that is reached is given in the run
records.

Spare cells
~~~~~~~~~~~

Spare cells in 47 islands on a grid of about 20 um let a logic fix after
tape-out change only metal and vias. Each island holds two inverters, a
buffer, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, an XNOR2 and a scan
flip-flop, with every input tied low through the island's own tie cell and
every output open. The islands are fixed before global placement and kept
from repair. The spare flip-flops are sinks of the clock tree and stay off the
scan chains. The plan, the map and the procedure of a metal-only change are
in the Albite-EU spare cells and metal-only changes document.

Revision tie cells
~~~~~~~~~~~~~~~~~~

Each of the sixteen low bits of REVISION is driven by a tie cell of its own
(``eu_tie``, instances ``u_csr.g_revision[i].u_tie``). The tie cells are
placed beside the register port's read-data registers (``csr_rdata``), each
with a tie cell of the other value next to it, so that a later revision
changes metal and vias only and takes no spare gate. Such a change is a
change of function of its own, with its testbench patch and its own
sign-off.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - Limit
   * - Placed cells, ``LANES = 8``
     - about 45,000
     - estimate 50,000, ceiling 100,000
   * - Utilization at the floorplan
     - 48%
     - 48% starting
   * - Write-back latency without conflicts
     - 8 cycles
     - 11
   * - Beat rate, conflict-free convergent stream
     - 1.0
     - 1.0 at best
   * - Beat rate, divergent workload
     - 0.65 or more
     - 0.6
   * - Fill and read-out
     - one quad a cycle each
     - one quad a cycle each
   * - Insertion delay, skew
     - 300 ps, 60 ps
     - 350 ps, 80 ps
   * - Worst internal path
     - crossbar and arbiter, under 0.8 ns
     - 1.0 ns (``albite_eu``) or 0.909 ns (``albite_eu_1100``) less 30 ps
       and 5% OCV
   * - SLVT share of cells
     - under 25%
     - 35%
   * - Static IR drop on each rail
     - under 2%
     - 3%, each SRAM at 3 mW

Port budgets count from the mean clock arrival at the registers: 400 ps in and
out on the west edge, 500 ps on the north edge, and 1.6 ns on ``cfg_clk`` on
the south edge. The block is one level of the shader core, so its IR-drop
budget adds to that of the level above.

Speed grades
------------

Release 1.4 builds the block in two speed grades. ``albite_eu`` runs
``core_clk`` at 1.0 GHz and is the layout of release 1.3, unchanged.
``albite_eu_1100`` runs it at 1.1 GHz (909 ps) on a layout of its own. The
level above picks a grade by the ``core_clk`` frequency at which it runs the
slice.

Both grades have the function of release 1.3 and its RTL, so the pipeline and
its cycle counts are the same in both. An isolated instruction of ``k`` beats
accepted at edge ``A`` has its completion sampled at edge ``A+11+k`` in either
grade, and only the length of the cycle differs. The grades also share the
outline, the pins and the abstract, the macros with their places and
orientation, the 47 spare islands, the sixteen scan chains, and the ports,
clocks and modes. The clock enters at the southwest corner in both.

Each grade is built separately into its layout, GDS, netlist and SPEF, and
has its constraints (one SDC for each mode, with the ``core_clk`` period that
the grade sets), timing models, scan description, sign-off configuration and
limits file.

The limits of the two grades differ only in the ``core_clk`` period of the
``func`` mode, which is 0.909 ns in ``albite_eu_1100``. These limits are the
same in both:

- insertion delay at most 350 ps and skew at most 80 ps over every sink at
  every corner,
- no SRAM clock pin earlier than the latest sink less 70 ps,
- static IR drop at most 3% on each rail, with each macro taken at 3 mW,
- SLVT at most 35% of the cells,
- signals on M1 to M7,
- ``cfg_clk`` at 250 MHz and scan shift at 200 MHz,
- the outline given in Floorplan.

Beyond the limits, each grade is held to these targets:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - ``albite_eu``
     - ``albite_eu_1100``
   * - SLVT share of cells
     - 12.40%, release 1.3's target
     - 35%, the limit
   * - Hold cells, both modes
     - at most 1,800
     - at most 1,800
   * - Power on the divergent workload at TT
     - at most 48.0 mW
     - at most 48.0 mW

The 1.1 GHz grade has no earlier layout to hold its SLVT share to, so its
target is the limit.

Stage budgets
~~~~~~~~~~~~~

The budgets below follow from the ``core_clk`` period of each grade, with the
uncertainty and derates of Clocks, resets and modes.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 52

   * - Stage
     - 1.0 GHz
     - 1.1 GHz
     - Reason
   * - Register to register
     - 970 ps
     - 879 ps
     - The period less the 30 ps of setup uncertainty holds the path and the
       capturing flop's setup, with 5% OCV late on the launch side and early
       on the capture clock.
   * - North port, inside the block
     - 470 ps
     - 379 ps
     - The period less 500 ps outside and 30 ps, because the level above's
       part of a north path is mostly the wire across the shader core, which a
       faster clock does not shorten.
   * - West port, inside the block
     - 570 ps
     - 479 ps
     - The period less 400 ps outside and 30 ps, because the port budgets
       are given in ns and hold in both grades.
   * - Register port, inside the block
     - 2,370 ps
     - 2,370 ps
     - ``cfg_clk`` keeps 4.0 ns and its 1.6 ns outside in both grades.
   * - Port registers from the mean clock arrival
     - 50 ps
     - 45.45 ps
     - Sign-off holds every register on a port path within 5% of the period
       of the mean arrival that the port budgets count from.
   * - Clock crossings, and reset pins in ``func``
     - 1,000 ps
     - 909 ps
     - One ``core_clk`` period (``set_max_delay`` in the constraints), because
       each crossing passes a two-flop synchronizer of the receiving clock
       and the reset pins reach only the first stage of their synchronizers.
   * - SRAM read, after the macro's 240 ps
     - 730 ps
     - 639 ps
     - The read-data register beside the macro keeps the rest of the period
       after the derated clock-to-output (Pipeline) and 30 ps of uncertainty.
   * - Insertion delay, skew
     - 350 ps, 80 ps
     - 350 ps, 80 ps
     - The same in both grades, because the insertion delay is balanced with
       the sibling slices at the spine whatever the period.

A port's share inside the block is reduced further by the setup time of the
capturing register and by that register's lead on the mean clock arrival. On
the release 1.3 tree the fill and read-out registers are clocked 40 to 42 ps
ahead of the mean, which at 909 ps leaves a north input about 337 ps before
the setup time. A west input keeps 479 ps less the same terms. An output gains
its launching register's lead in the same way. Port paths are judged by their
slack in sign-off, not by a fixed share.

Portrait derivative
-------------------

A second shader core places its slices in slots 137.16 um wide and
179.712 um tall, the block's die with its sides exchanged. A hard block
cannot be turned by 90 degrees on ASAP7, because the rows, the gate
direction and the direction of each routing layer are fixed for the whole
chip. Release 1.5 therefore adds a derivative for that slot,
``albite_eu_portrait``, with its own floorplan, pins, abstract, GDS, timing
models, scan description and sign-off.

The derivative is the RTL of release 1.3 at 1.0 GHz, with the 1.0 GHz
grade's design description and testbench, and it runs at 1.0 GHz only. Its
pipeline, banks, ports, clocks, modes and scan ports are those of
``albite_eu``. The master name ``albite_eu_portrait`` stands in the
abstract, the timing models, the netlist module and the GDS top structure,
so that a level above can hold both masters. Sign-off judges the layout
under the block's name, ``albite_eu``. The scan chains are stitched and
ordered on the derivative's own placement and tree, and the order as built
is in its scan description (``views/albite_eu_portrait.scan``).

The 1.3:1 outline of Floorplan remains that of the block and of both speed
grades. The derivative's outline is the slot's, 1:1.3 width to height. Each
interface keeps its edge of the block: issue, completion and ``core_rst_n``
on the west edge with ``core_clk`` at the southwest corner, fill and
read-out on the north edge, and the register port, ``cfg_clk``,
``cfg_rst_n``, the scan ports and ``test_mode`` on the south edge.

Outline
~~~~~~~

The core is sized from the frozen netlist's 11,172 um2 (Floorplan). It
keeps the block's core height of 132.84 um as its width, 2,460 sites of
0.054 um. As in the block, the north row of SRAMs is flush with the core
top and keeps its M4 pins on tracks only when the core height is an odd
multiple of 1.08 um. The height for exactly 48%, 649 rows (175.23 um), is
not such a multiple. The nearest odd multiples are 644 rows (173.88 um,
161 x 1.08 um), which give 48.4%, and 652 rows (176.04 um, 163 x 1.08 um),
which give 47.8%. The core takes 652 rows, the nearer to the block's 48%.
It is also the tallest such height that fits the slot with the block's
2.16 um south margin.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 132.840
     - 176.040
     - 23,385
   * - Die
     - 137.160
     - 179.712
     - 24,649

The core lies at (2.16, 2.16) um in the die. The west, east and south
margins are 2.16 um, as in the block, and the north margin is 1.512 um. On
the placement of run floorplan-portrait-1 (rows) the own floorplan check
measured 11,188.5 um2 over 23,385.2 um2 of core, 47.84%.

Macros and pins
~~~~~~~~~~~~~~~

The banks keep the block's arrangement (Floorplan): two rows of four along
the north and south core edges, each row two mirrored pairs flush with the
west and east core edges, with a 20 um channel between the macros of a
pair. On the 132.84 um core a row of four with its channels takes 106.9 um,
which leaves 22 um between the halos of the two pairs. The band between
the halos of the two rows is 88 um tall.

Run floorplan-portrait-1 compared these rows with columns of four along the
west and east core edges. Both were taken from the same netlist and core to
the final layout and judged by the flow's timer at SS:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Rows
     - Columns
   * - Fill and read-out units, worst setup at the final layout
     - +59.1 and +65.1 ps
     - +19.3 and +21.7 ps
   * - Crossbar and write-back, worst bank at placement
     - +457.1 and +223.3 ps
     - +595.2 and +330.9 ps
   * - Wire length at global route
     - 439,190 um
     - 403,029 um
   * - Hold cells at the final layout
     - 1,769
     - 1,698
   * - West signal pins over a macro
     - none
     - 30 of 81, on M6

Rows were kept. Columns shorten the wires by 8% and give the crossbar and
write-back paths more room, but those paths keep over 200 ps in both
arrangements, while the north port paths, the block's tightest, lose about
40 ps in columns. There the fill and read-out logic lies between the
columns, halfway between the north pins and the banks that it writes, and
the paths from ``fill_*`` and ``rdo_req_*`` to the blocked flags take the
whole distance. A column of four also covers 168 of the 176 um west core
edge and blocks M1 to M4. In columns 30 of the west signal pins therefore
lie on M6 over the west banks, and 31 in the margin beside the banks, whose
wires must climb above M4 before they cross a bank. Rows keep the west pins
on M4 between the macro rows, and the block's channel rule and SRAM clock
plan carry over. Rows need 71 more hold cells.

The pins stand where the pin placer put them in the derivative's first
layout, release 1.5, and later layouts take those places from a table
written from that abstract, as the block's pins keep release 1.2's. Every
pin lies on its edge. The west pins lie on M4 along
the west edge of the band. The north pins lie between the north pairs and
the south pins between the south pairs, on M5, with the two pins of each
scan chain side by side. No pin lies over a macro. ``core_clk`` lies on the
west edge in the margin below bank 7, as in the block (Clock tree).

The 22 um between the north pairs hold the 156 north pins but not the fill
and read-out registers behind them, which are placed below the north banks.
The north port paths therefore cross the bank row inside the block. At
placement the worst north input fell from +107.9 ps on the 1.0 GHz grade's
placement to +85.0 ps (run floorplan-portrait-1).

Limits and budgets
~~~~~~~~~~~~~~~~~~

Exchanging the sides keeps the Manhattan distances. The southwest clock
root is about 158 um from the centre of the block in both outlines, and a
bank channel about 106 um, so insertion delay, skew and the one-cycle
crossbar path with its wire start from the block's budgets.

The derivative is held to the limits of the 1.0 GHz grade and to the
targets of ``albite_eu`` given in Speed grades (SLVT share, hold cells and
power on the divergent workload), with the slot's outline above in place
of the block's. Its stage budgets are the 1.0 GHz column of Stage budgets.
Its uncertainties and derates are those of Clocks, resets and modes, and
its port budgets those of Budgets, in ns.

Clock tree, power grid and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree has the structure of Clock tree, built on the derivative's
placement. The SRAM clock plan carries over with the block's settings: a
clock gate and a buffer at each SRAM clock pin, kept off the tree while it
is built, with each gate joined to the centre buffer's net through a buffer
of its own and the pins planned 62 ps ahead of the latest register at SS
(``macro_clock_lead``). On the derivative's tree the plan finds no tap
between a gate behind its own buffer and a gate on the centre net itself,
which led the latest sink by more than 70 ps in run portrait-1, so the
block's value stands. The scan chains are ordered leaf by leaf from the
routed tree's arrivals of the derivative's first build, as in the 1.1 GHz
grade.

The power grid is the block's, with the same layers, widths and pitches,
laid over the portrait core, so that the M8 and M9 supply straps keep the
block's 21.6 um pitch for the level above. The vertical straps span the
132.84 um core width as the block's horizontal ones span its height, and the
horizontal straps the 176.04 um height as the block's vertical ones span its
width, so each rail is fed as often as in the block. Its static IR drop is
judged by the derivative's own sign-off against the limit of Budgets.

Spare islands stand on the block's grid of about 20 um over the portrait
core, each with the set of Spare cells, and no island stands on a bank or
its halo. They are listed in the derivative's own spare island map, which
``make spare-map`` writes for the configuration.

Verification
------------

A bit-exact reference model and the case generator (``model/``) write the test
cases that the top-level testbench reads. The testbench acts as the wave
scheduler, the load unit, the store path and the register-port master, checks
every read-out, completion and register read against the model, and prints two
figures on every run: ``beat_rate`` (packed beats a cycle over its sustained
window) and ``writeback_cycles`` (the largest first-read-to-write latency of a
beat issued into an idle block).

Divergent workload
~~~~~~~~~~~~~~~~~~

The workload follows the quad masks of the talk "A Variable Warp-Size
Architecture": convergent applications keep the whole warp together, while
divergent ones split it at the granularity of the datapath slice (sections
"Divergence: Source of Inefficiency" and "Sliced Datapath + Ganged
Scheduling", with 4-thread slices breaking gangs on control-flow divergence).
Here a quad is the slice. The run ``test=workload`` issues 1,000 instructions
over the eight waves in turn, back to back, with skip and pack enabled and no
fill or read-out traffic while it is measured (fills before, read-outs after).

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Kind
     - Share
     - Mask
   * - Convergent
     - 25%
     - ``0xFFFFFFFF``
   * - Slice-divergent
     - 45%
     - Every quad whole or dead, ``k`` live quads with ``k`` uniform over 1 to
       7, at random places.
   * - Partly live
     - 20%
     - As slice-divergent, with one or two live quads given a random lane mask
       that is neither empty nor full.
   * - Half split
     - 10%
     - ``0x0000FFFF``, ``0xFFFF0000``, ``0x00FF00FF`` or ``0xFF00FF00``,
       equally likely.

Opcodes are 70% FMA and 10% each MIN, MAX and IADD. Sources and destination are
uniform over the wave's 32 registers. The beat rate is the number of beats of
the instructions completed between the 100th and the 900th completion, divided
by the cycles between them. It must be at least 0.6.
