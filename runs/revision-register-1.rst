revision-register-1: the revision register in metal on the release 1.1 layout
=============================================================================

Release 1.2 adds REVISION at address 0x04, reading 0x0000_0102, as a
metal-only change on the final layout of release 1.1, whose netlist, SPEF and
GDS the build holds to that release's digests first (``make check_base``).
The RTL change is ``eco/revision_register.rtl.patch`` and the layout change
``eco/revision_register.tcl``, run by ``make metal-eco`` at commit a18cac0.
The stage gave the same database, DEF, netlist and SPEF at every later run.

The change as gates
-------------------

In the base, 0x04 is unmapped, so every bit of the read-data register
``u_csr.csr_rdata`` already loads 0 when a plain access to 0x04 starts. Only
bits 8 and 1 must load 1 instead, so the change ORs one term into the next
state of those two registers and leaves the other 30 alone. The term is a
plain access at 0x04 out of reset. It is built from nets of the base that
already hold it in parts:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Base net
     - Driver
     - Meaning
   * - ``_10507_``
     - ``_37405_`` (OR4)
     - Any of ``csr_addr[7:4]`` high.
   * - ``net3845``, ``net3844``
     - input buffers
     - ``csr_addr[3]`` and ``csr_addr[2]``.
   * - ``_10518_``
     - ``_37415_`` (NOR2)
     - ``csr_addr[1:0]`` is 0.
   * - ``_34238_``
     - ``_60373_`` (AND2)
     - Next state of ``ack_pending``: out of reset, a plain access starts or
       a counter read completes.
   * - ``_10513_``
     - ``_37410_`` (INV)
     - No counter read completes in this cycle.
   * - ``_10542_``, ``_10528_``
     - AO32 cells
     - Next state of ``csr_rdata[8]`` and ``csr_rdata[1]``, each cut from its
       register's ``D`` pin.

The access term comes from the next acknowledge and not from the access
start and the cfg reset directly, because the reset net has 18 pins over the
register port and would be routed again in full for one more load. At 0x04
no counter read can start, so the next acknowledge without a completing
counter read is exactly a plain access out of reset. The new gates:

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Spare
     - Kind
     - Function
   * - ``spare_x3y0_nor2_2``
     - NOR2
     - ``eco_revision_upper_zero`` = ``csr_addr[7:3]`` is 0, from
       ``_10507_`` and ``net3845``.
   * - ``spare_x3y0_nand2_2``
     - NAND2
     - ``eco_revision_low_miss`` = not (``csr_addr[2:0]`` is 4), from
       ``_10518_`` and ``net3844``.
   * - ``spare_x3y0_nand2_1``
     - NAND2
     - ``eco_revision_no_access`` = not (``_34238_`` and ``_10513_``).
   * - ``spare_x3y0_nor2_1``
     - NOR2
     - ``eco_revision_low_hit``, the low address bits and the access.
   * - ``spare_x3y0_aoi22_1``
     - AOI22
     - Not (``_10542_`` or the upper and low hits), with ``A1`` and ``A2``
       joined.
   * - ``spare_x3y0_inv_1``
     - INV
     - ``eco_revision_bit_8_next`` into ``csr_rdata[8]/D``.
   * - ``spare_x3y0_oai22_1``
     - OAI22
     - Not ((``_10528_`` or upper hit) and (``_10528_`` or low hit)), with
       ``A1`` and ``B1`` joined.
   * - ``spare_x3y0_inv_2``
     - INV
     - ``eco_revision_bit_1_next`` into ``csr_rdata[1]/D``.

The read-data registers stand at (60.4, 8.6) and (59.8, 4.1) um, in the
south gap between SRAM pairs 6 and 5. Island ``spare_x3y0`` at (70.7, 11.9)
um is the nearest and holds the eight cells needed (two NOR2, two NAND2,
the AOI22, the OAI22 and both inverters), so the whole change lies within
one island and 14 um of its registers. The stage took each spare 12.5 to
13.7 um from the centre of the ``csr_rdata[8]`` next-state net, as
``taken_spares.txt`` gives.

Wires and masks
---------------

``make metal-eco-compare`` compared the final and the changed DEF net by net
and the two GDS files layer by layer::

   summary: 9 nets with changed pins, 8 added, 0 removed; 17 nets with changed
   wires; 0 cells added, removed, resized or moved; 10 of 45 GDS layers differ:
   M2, V1, V2, M3, V3, M4, V4, M5, V5, M6

The wires of exactly the 17 nets that the stage routed again changed: the
eight new nets ``eco_revision_*``, the eight base nets that gained or lost a
pin (``_10507_``, ``_10513_``, ``_10518_``, ``_10528_``, ``_10542_``,
``_34238_``, ``net3844``, ``net3845``), and the tie net
``spare_x3y0_tie_low``. No other net's wires moved. Of the base nets, ``_10513_``
and ``_10518_`` kept every old element and gained a branch, and the others
were drawn again around their new pins. Every changed shape lies in the
window (58.7, 2.6) to (71.8, 12.1) um. The revision therefore orders new
masks for M2 to M6 and V1 to V5; M1, M7 to M9, V6 to V8 and every base layer
are as in release 1.1.

The trial of release 1.1 (run eco-trial-1) had put the shift of the flow's
worst setup on an untouched path down to the router moving neighbouring
wires. The same comparison of the trial found the wires of its four
rerouted nets changed and no others. The cause is coupling: the new wires
change the extracted capacitance of 291 untouched nets beside them, by up to
8% on ``clknet_0_cfg_clk``, while their wires stay as they were.

Timing of the touched paths
---------------------------

``make report_change_paths`` timed the worst setup and hold path through
every touched net in the func mode (``cfg_clk`` holds every one of them), on
the final layout with the parasitics of run signoff-4 and on the changed one
with those of run signoff-5, as sign-off sets up its sessions (ps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Net
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``_10507_``
     - 2,075.0 to 1,997.6
     - 81.8 to 84.0
     - 2,211.9 to 2,176.1
     - 39.2 to 36.8
   * - ``_10513_``
     - 3,730.3 to 3,649.0
     - 146.5 to 164.7
     - 3,841.1 to 3,797.5
     - 71.8 to 81.0
   * - ``_10518_``
     - 2,102.5 to 2,033.7
     - 95.3 to 85.5
     - 2,224.5 to 2,192.9
     - 44.8 to 40.1
   * - ``_10528_`` (bit 1)
     - 835.4 to 776.4
     - 67.9 to 115.0
     - 911.1 to 878.6
     - 32.3 to 56.9
   * - ``_10542_`` (bit 8)
     - 870.1 to 814.7
     - 83.2 to 119.9
     - 931.4 to 900.6
     - 37.3 to 57.6
   * - ``_34238_``
     - 2,151.8 to 2,030.7
     - 70.8 to 79.5
     - 2,257.8 to 2,192.7
     - 31.2 to 35.7
   * - ``net3844`` (``csr_addr[2]``)
     - 2,126.4 to 2,062.3
     - 68.0 to 65.4
     - 2,238.0 to 2,208.8
     - 32.3 to 28.3
   * - ``net3845`` (``csr_addr[3]``)
     - 2,130.9 to 2,067.8
     - 67.9 to 48.8
     - 2,240.7 to 2,211.8
     - 32.4 to 19.4
   * - new nets, bit 1
     - 776.4
     - 52.7
     - 878.6
     - 21.3
   * - new nets, bit 8
     - 814.7
     - 48.8
     - 900.6
     - 19.4
   * - new decode nets
     - 2,030.7 to 2,195.1
     - 48.8 to 137.4
     - 2,192.7 to 2,275.5
     - 19.4 to 67.1

The setup paths into bits 1 and 8 start at the counter snapshot and lose 55
to 59 ps at SS to the AOI22 or OAI22, the inverter and about 27 um of wire to
the island and back, and keep more than 770 ps of slack. Every path from a
register-port input keeps at least 1,998 ps at SS within its port budget.

The port input's hold is the one that the change shortens. In the base,
``csr_addr`` reaches the read-data registers through the OR5, the inverter
and the AO32 of the decode; the new gates take ``csr_addr[3]`` to them
through the input buffer, one NOR2, the AOI22 or OAI22 and an inverter. At
FF with the input delay at 0 the hold is +19.4 ps into ``csr_rdata[8]`` and
+21.3 ps into ``csr_rdata[1]`` (+53.6 and +32.3 ps before); at SS +48.8 and
+52.7 ps (+110.9 and +67.9 before)::

   csr_addr[3] (in)                                   21.1 ^
   input3845/Y (BUFx2_ASAP7_75t_L)           13.0     34.1 ^
   spare_x3y0_nor2_2/Y (NOR2x1_ASAP7_75t_L)   9.1     44.2 v
   spare_x3y0_aoi22_1/Y (AOI22x1_ASAP7_75t_L) 7.9     52.3 ^
   ...                                                 slack +19.4 (MET)

The timing models carry the larger hold requirement of ``csr_addr`` to the
level above (Albite-EU integration notes, Release 1.2).

Worst slacks by mode and corner are those of run signoff-5, which moved by
1.8 ps at most from release 1.1.

Checks
------

- ``make metal-eco-equivalence``: the changed netlist is equivalent to the
  patched RTL (``Verdict: EQUIVALENT``). Against the release 1.1 RTL the
  same netlist is not.
- ``make check_floorplan_change``: ``PASS spare_taken: 8 of 8 spares in
  eco/revision_register.spares taken, 556 still free``, and ``CHECK
  floorplan PASS``. With a list that leaves out ``spare_x3y0_inv_2`` it
  gave ``MISS spare_inputs: ... spare_x3y0_inv_2 (A on
  eco_revision_bit_1_inverted)``, ``MISS spare_outputs: ...
  spare_x3y0_inv_2 (Y drives eco_revision_bit_1_next)`` and ``CHECK
  floorplan FAIL 2 of 54 items``.
- ``make check_base``: the rebuilt final layout's netlist, SPEF and GDS equal
  the release 1.1 digests. A GDS streamed with another date failed it
  (``albite_eu.gds: df2f893e2e0c9f44 built, 1efb9de2347bd8b6 recorded,
  DIFFERENT``).
- The spare map (Albite-EU spare island map) marks island ``spare_x3y0`` and
  counts the 556 free spares by island and kind.
