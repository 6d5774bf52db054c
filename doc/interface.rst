Albite-EU interface
===================

Albite-EU is seen by the shader core through five groups of ports: the issue
and completion ports of the wave scheduler, the fill port of the load unit, the
read-out ports of the store path, the register port, and the test ports. This
document gives what is seen at those ports and registers, fully enough to
verify the block from it. The clocks, reset synchronizers, floorplan and
pipeline are described in the specification.

Ports
-----

All ports except the register port and ``cfg_rst_n`` are in the ``core_clk``
domain. Every output comes from a register. Valid, ready and acknowledge outputs
are the AND of their register and the synchronized reset of their domain.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.0 GHz in ``albite_eu`` and 1.1 GHz (909 ps) in
       ``albite_eu_1100``. Enters at the southwest corner.
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``core_clk``.
   * - ``cfg_clk``
     - in
     - 1
     - Register-port clock, 250 MHz, asynchronous to ``core_clk``.
   * - ``cfg_rst_n``
     - in
     - 1
     - Register-port reset, active low, asynchronous to ``cfg_clk``.
   * - ``iss_valid``
     - in
     - 1
     - Issue word valid.
   * - ``iss_ready``
     - out
     - 1
     - The issue queue can take a word. A word transfers at a rising edge at
       which ``iss_valid`` and ``iss_ready`` are both high. A master may lower
       ``iss_valid``, ``fill_valid`` or ``rdo_req_valid``, or change its word,
       before the transfer.
   * - ``iss_data``
     - in
     - 64
     - Issue word (see Issue word).
   * - ``cmp_valid``
     - out
     - 1
     - One instruction completed. High for one cycle per instruction. There is
       no ready: the scheduler takes every completion.
   * - ``cmp_tag``, ``cmp_wave``, ``cmp_dst``
     - out
     - 5, 3, 5
     - Tag, wave and destination register of the completed instruction, valid
       while ``cmp_valid`` is high.
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - Fill handshake. ``fill_ready`` is registered.
   * - ``fill_wave``, ``fill_reg``, ``fill_quad``
     - in
     - 3, 5, 3
     - Register row and quad written by the fill.
   * - ``fill_data``
     - in
     - 64
     - Four lanes of 16 bits, lane ``4q+i`` in bits ``16i+15:16i``.
   * - ``rdo_req_valid``, ``rdo_req_ready``
     - in, out
     - 1, 1
     - Read-out request handshake. ``rdo_req_ready`` is registered.
   * - ``rdo_req_wave``, ``rdo_req_reg``, ``rdo_req_quad``
     - in
     - 3, 5, 3
     - Register row and quad to read out.
   * - ``rdo_valid``, ``rdo_ready``
     - out, in
     - 1, 1
     - Read-out data handshake. Data return in request order. Once high,
       ``rdo_valid`` and ``rdo_data`` hold until the transfer.
   * - ``rdo_data``
     - out
     - 64
     - Four lanes of 16 bits, in the order of ``fill_data``.
   * - ``csr_req``, ``csr_ack``
     - in, out
     - 1, 1
     - Register-port request and acknowledge (``cfg_clk``).
   * - ``csr_we``, ``csr_addr``, ``csr_wdata``
     - in
     - 1, 8, 32
     - Write enable, register address, write data.
   * - ``csr_rdata``
     - out
     - 32
     - Read data, valid while ``csr_ack`` is high.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Scan shift enable and test mode. Both must be low in functional
       operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chains 0 to 14 on ``core_clk`` and chain 15 on ``cfg_clk``.
       In functional operation ``scan_out`` shows the last flip-flop of each
       chain and carries no meaning.

Issue word
----------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - mask
     - Lane mask. Bit ``j`` enables lane ``j`` of the wave.
   * - 36:32
     - tag
     - Returned unchanged on ``cmp_tag``.
   * - 39:37
     - wave
     - Wave, 0 to 7.
   * - 44:40
     - dst
     - Destination register.
   * - 49:45
     - src0
     - First source register.
   * - 54:50
     - src1
     - Second source register.
   * - 59:55
     - src2
     - Third source register (FMA only).
   * - 61:60
     - opcode
     - Operation (see below).
   * - 63:62
     - reserved
     - Ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Opcode
     - Name
     - Result in each enabled lane
   * - 0
     - FMA
     - ``src0 * src1 + src2`` in IEEE 754 binary16, rounded once to nearest
       even.
   * - 1
     - MIN
     - IEEE 754-2019 minimumNumber of ``src0`` and ``src1``.
   * - 2
     - MAX
     - IEEE 754-2019 maximumNumber of ``src0`` and ``src1``.
   * - 3
     - IADD
     - ``src0 + src1`` as 16-bit two's-complement integers, wrapping.

MIN, MAX and IADD read only ``src0`` and ``src1``. Their ``src2`` field is
neither read nor checked for hazards.

Arithmetic
~~~~~~~~~~

FMA results are bit-exact with a single rounding to nearest even. Subnormal
operands are used as they are and subnormal results are delivered, with no
flushing. A result beyond the largest finite number is an infinity of its sign.
Every NaN result is the canonical ``0x7E00``, whatever the NaN operands were:
a NaN operand, infinity times zero, and the sum of opposite infinities each give
``0x7E00``. An exact-zero sum is ``+0`` unless the product and the addend are
both ``-0``.

MIN and MAX never return a NaN when one operand is a number. If exactly one
operand is a NaN, quiet or signalling, the result is the other operand. If both
are NaNs the result is ``0x7E00``. ``-0`` orders below ``+0``, so
``MIN(+0, -0)`` is ``-0`` (``0x8000``) and ``MAX(+0, -0)`` is ``+0``. Otherwise
the numerically smaller or larger operand is returned unchanged. No operation
raises flags.

Register file and lanes
-----------------------

The register file holds 32 registers of 32 lanes for each of the eight waves,
16 bits a lane. Quad ``q`` (lanes ``4q`` to ``4q+3``) of register ``r`` of wave
``w`` is one 64-bit row ``{w, r}`` of bank ``(q + r) mod 8``. A quad is live
when any of its four mask bits is set, and partly live when it is live but not
all four are set. Enabled lanes of the destination take the result. Disabled
lanes of the destination keep their old value, and quads that are not live are
not touched.

Beats and the skip and pack enables
-----------------------------------

The eight lanes (``LANES = 8``) execute one beat a cycle at best. A beat holds
two quads, and an instruction takes up to four beats. With ``LANES = 4`` a beat
holds one quad and an instruction takes up to eight.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - SKIP_EN
     - PACK_EN
     - Beats of an instruction with ``k`` live quads
   * - 0
     - any
     - ``32/LANES`` beats of fixed quads (beat ``b`` holds quads ``2b`` and
       ``2b+1`` when ``LANES = 8``), live or not.
   * - 1
     - 0
     - The same fixed beats, without those whose quads are all dead.
   * - 1
     - 1
     - The live quads in ascending order, ``LANES/4`` to a beat:
       ``ceil(k/2)`` beats when ``LANES = 8``, ``k`` when ``LANES = 4``.

An instruction with no live quad sets no pending write and passes the pipeline
in order as one empty beat, with no reads and no writes, so that it completes
like any other. With SKIP_EN low it takes its ``32/LANES`` dead beats instead.
Results never depend on the enables. The enables are read when the first beat
of an instruction is chosen. A change reaches the core within five
``core_clk`` cycles of the rise of ``csr_ack``, and which instruction is the
first to use it is free.

Registers
---------

The register port addresses 32-bit registers by word index.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - CTRL
     - RW
     - 0x3
     - Bit 0 SKIP_EN, bit 1 PACK_EN. Other bits read 0.
   * - 0x01
     - BEATS_ISSUED
     - RO
     - 0
     - Beats issued (see below).
   * - 0x02
     - BEATS_SKIPPED
     - RO
     - 0
     - Beats skipped.
   * - 0x03
     - BEATS_STALLED
     - RO
     - 0
     - Cycles with a beat stalled.
   * - 0x04
     - REVISION
     - RO
     - 0x0102
     - Bits 15:8 major and bits 7:0 minor revision of the function, 0x0102
       in releases 1.2 and 1.3. Bits 31:16 read 0. Writes are ignored.
   * - others
     - none
     - RO
     - 0
     - Read 0. Writes are ignored.

The counters are 32 bits wide, count in ``core_clk``, wrap, and clear on a core
reset. Writes to them are ignored.

- BEATS_ISSUED counts every beat that enters the pipeline except the empty beat
  of an instruction with no live quad while SKIP_EN is set.
- BEATS_SKIPPED adds ``32/LANES`` less the beats counted as issued, once for
  each instruction. Issued plus skipped is therefore exactly ``32/LANES`` times
  the number of instructions.
- BEATS_STALLED counts the ``core_clk`` cycles in which beat selection holds a
  beat that no collector entry can take.

A counter read returns a snapshot of the counter taken during the transfer.

REVISION names the function that software sees, not the layout. Release 1.3
is a new layout with the function of release 1.2 and reads the same value.
Releases 1.0 and 1.1 read 0 at 0x04. Software can therefore tell them from 1.2
and later, but not 1.2 from 1.3, whose function is the same. A later revision
is set by a change of metal and vias alone, because each of the sixteen low
bits is driven by a tie cell of its own. The address is decoded in all eight bits, so
aliases such as 0x05, 0x14, 0x44 and 0x84 read 0.

Register-port transfers
~~~~~~~~~~~~~~~~~~~~~~~

A transfer completes at the rising edge of ``cfg_clk`` at which ``csr_req`` and
``csr_ack`` are both high. ``csr_we``, ``csr_addr`` and ``csr_wdata`` must be
held from the rise of ``csr_req`` until then. ``csr_rdata`` is valid while
``csr_ack`` is high. ``csr_ack`` is high for exactly one cycle per transfer and
never while ``csr_req`` is low, so ``csr_req`` may stay high for the next
transfer. The master holds ``csr_req`` until the acknowledge, except when it
is reset itself. A transfer that the master abandons in this way may still be
acknowledged for one cycle, up to the edge at which the register port's logic
enters reset, and the master ignores that acknowledge. CTRL, REVISION,
unmapped addresses and every write are acknowledged in the cycle after the
request is seen. A counter read crosses into ``core_clk`` and back, and takes
about four ``cfg_clk`` cycles.

Ordering and hazards
--------------------

Completions are reported in issue order, at most one a cycle. An instruction
completes when its last beat has been written, or when its empty beat has
passed the write-back stage.

The block keeps read-after-write and write-after-write order between
instructions: an instruction waits at the head of the issue queue while one of
its sources or its destination has a write pending. It keeps write-after-read
order by dispatching in order.

The scheduler must not send a fill or read-out for a register that an accepted,
uncompleted instruction reads or writes. If it does, the outcome is undefined.
Within that rule the block orders fills, read-outs and instructions by the edge
at which they were accepted. The table gives every case in which they meet on
one register or row.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Read-out accepted after a fill of the same row
     - Returns the filled data.
   * - Read-out and fill of the same row accepted at the same edge
     - The read-out comes first and returns the old data. The fill waits until
       the read-out has read its bank.
   * - Fill accepted after a read-out of the same row
     - The fill waits until the read-out has read its bank. The read-out
       returns the old data.
   * - Instruction and a fill or read-out of one of its registers accepted at
       the same edge
     - The fill or read-out comes first.
   * - Instruction whose destination is a row of an accepted read-out
     - The instruction waits at the queue head until the read-out has read its
       bank.
   * - Instruction that reads or writes a register of an accepted fill that is
       not yet written
     - The instruction waits at the queue head until the fill is written. It
       reads the filled data.
   * - Two fills of the same row
     - Written in acceptance order. The later one wins.
   * - Two read-outs of the same row
     - Both return the same data unless a fill is accepted between them.
   * - Register-port write of CTRL in mid-traffic
     - Results are unchanged. Beat counts follow the enables in force when each
       instruction's first beat was chosen.

Timing at the ports
-------------------

An instruction accepted at edge ``A`` into an idle block has its first bank
read at edge ``A+3``. Without bank conflicts, its beat ``i`` (``i`` from 0 to
``k-1``) is written at edge ``A+11+i``, and ``cmp_valid`` is high in the next
cycle, so the scheduler samples the completion at edge ``A+11+k``. The
write-back latency of a beat is the number of cycles from its first bank read
to its write: 8 cycles, within the limit of 11, for a beat that meets no bank
conflict itself when no beat ahead of it in the collectors waited on a bank.

The block sustains one beat a cycle. A stream of fully live instructions with
no bank conflicts (for example ``r6 = r0 * r2 + r4`` for waves 0 to 7 in turn)
completes one instruction every four cycles. Fills and read-outs each sustain
one quad a cycle. With ``rdo_ready`` held high, the data of every read-out
appears within 64 cycles of the acceptance of its request, whatever the other
traffic. Out of reset, and while ``rdo_ready`` is high, ``fill_ready`` is never
low for more than 64 cycles in a row. A fill that waits for an earlier
read-out of its row also waits while the store path holds ``rdo_ready`` low,
because that read-out cannot be granted without a free output-buffer entry.
While ``rdo_ready`` is low, up to seven read-outs are granted, six in the
output buffer and one on ``rdo_data``. With ``rdo_ready`` held high, an
instruction completes within 64 cycles of the latest of its acceptance, the
completion of the instruction issued before it, the data of each earlier
read-out of its destination, and 64 cycles after the acceptance of each
earlier fill of one of its registers, whatever the fill and read-out traffic
in its banks. The issue queue holds four instructions.

Resets
------

Each reset pin is synchronized, in assertion and in release, by two flip-flops
of its own clock. The logic of a domain enters reset at the second rising edge
at which its pin is sampled low, and leaves it at the second edge at which the
pin is sampled high. The valid, ready and acknowledge outputs of the domain are
low from the edge at which its logic enters reset until the edge at which it
leaves reset, so no port accepts a transfer while the logic behind it is in
reset. A transfer accepted at or before the edge at which the logic enters
reset is dropped without completion. After a reset the first transfer can be
accepted at the edge after the logic leaves reset, which is the third edge at
which the pin is sampled high.

A core reset alone:

- drops every accepted instruction, fill and read-out without completion, and
  clears the issue queue, pending writes and the counters,
- keeps the SRAM contents, except that a row with a write in flight is
  undefined,
- keeps CTRL, which is in the ``cfg_clk`` domain,
- holds a counter read until the core has left reset and then answers it
  (with the cleared counter), or returns a snapshot taken before the reset.

A register-port reset alone:

- returns CTRL to 0x3, which the core sees within five ``core_clk`` cycles
  of the first ``cfg_clk`` edge after the logic enters reset,
- drops a register-port transfer in flight, and the next transfer completes
  normally,
- delays a counter read seen at the first two edges at which a transfer can
  be accepted by up to three ``cfg_clk`` cycles, so that it never completes on
  the acknowledge of a read that the reset dropped,
- does not disturb core traffic.

``scan_en`` and ``test_mode`` must be low in functional operation. In test
mode the reset synchronizers are bypassed and the pins reset the logic
directly.
