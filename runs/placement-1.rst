First placement at full size
============================

The first synthesized netlist of the complete RTL (33,528 cells, 7,277
registers) was placed on the planned floorplan at commit 965c354: core
175.39 x 132.84 um at 48.0%, SRAMs in two rows of mirrored pairs with 20 um
channels, scan flops swapped after the floorplan and sixteen chains stitched
after global placement. Timing is at SS in ``func`` with ideal clocks, 5%
derates and 30 ps of uncertainty.

Three placements decided the floorplan's guides.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Placement
     - WNS (ps)
     - TNS (ns)
     - Over capacity
   * - No region guides
     - +68
     - 0
     - 0.0%
   * - Lanes 0 to 3 guided west and 4 to 7 east, as the plan draws them
     - -163
     - not kept
     - 7.1% of the die
   * - Each bank's request, read-data and write-data registers held in its
       SRAM channel, lanes free (kept)
     - +44.6
     - 0
     - 0.0%

Guiding the lanes split the crossbar's fan-out across both halves of the band
and crowded the centre, so the lanes are left to the placer, which puts them
around the crossbar in a similar ring. Holding the bank registers in the
channels costs 23 ps, but keeps the SRAM outputs' first register next to the
macro as the pipeline assumes and gives the hold buffers on the SRAM inputs
their room.

An earlier floorplan run read -1,392 ps, because the layout constraints left
``test_mode`` free and timed the reset bypass. The layout now frees only
``scan_en``, and ``test_mode`` stays at 0.

The worst paths of the kept placement, all met:

.. code-block:: text

   g_lane[4].u_lane.multiply_addend[5] -> g_lane[4].u_lane.add_magnitude[36]   +44.6 ps
   u_beat_pack -> u_csr issued_count increment                                 +46 ps
   u_collector dispatch_pointer -> g_bank[*].u_bank.request_address            +49 ps

Cells 36,210 (5,702 um2), of which 7,265 scan flops; taps 3,204; SLVT 7.2%;
utilization 49.0% after repair. Equivalence of the placed netlist with the RTL
was proved. Timing with a built tree and hold were not looked at in this run.
