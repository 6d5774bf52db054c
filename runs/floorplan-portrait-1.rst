floorplan-portrait-1: two macro arrangements on the portrait slot
=================================================================

The portrait derivative (``albite_eu_portrait``) puts the release 1.3 RTL
at 1.0 GHz on a slot of 137.16 x 179.712 um. Two arrangements of the eight
banks were laid out from the same netlist and core (132.84 x 176.04 um) and
taken to the final layout with the flow's timer:

* Rows: the block's arrangement, two rows of four along the north and south
  core edges, each row two mirrored pairs flush with the west and east
  edges with a 20 um channel between the macros of a pair. The rows leave
  a band of 88 um between them and 22 um between the pairs of a row.
  Commit d4c7c8b.
* Columns: four banks stacked along the west core edge and four along the
  east edge, pins facing the centre, two flush with the core bottom and two
  with the core top, and each bank's registers held in a 10 um strip beside
  its pins. The patch ``floorplan-portrait-1-columns.patch`` on commit
  d4c7c8b gives it.

Pin access was settled first. In rows the 82 west pins lie on M4 on the
west edge of the band, the 156 north pins between the north pairs and the
111 south pins between the south pairs, as in the block. In columns a
column of four takes 168 of the 176 um west core edge and blocks M1 to M4,
so the west pins were given M6 as well as M4 over the whole west edge. Of
the 81 west signal pins the pin placer put 30 on M6 over the west banks and
51 on M4: 20 in the 8 um gap between the banks and 31 in the 2.16 um margin
beside them, whose wires must climb above M4 before they cross a bank.
North and south pins lie between the columns.

Figures
-------

Setup slack at SS in the ``func`` mode, from ``make unit-slack`` and
``make bank-paths`` (placement: wires estimated; global route: estimated
on the routes; final: extracted). The crossbar is the one-cycle path from a
bank's read-data register to a collector operand register, write-back the
worst path into a bank's write-data registers, request the worst into its
address and control registers. The 1.0 GHz grade's placement from the
release 1.3 flow is given for reference.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Rows
     - Columns
     - 1.0 GHz grade
   * - Worst setup at placement (ps)
     - +62.0 (lanes)
     - +52.3 (lanes)
     - +28.9 (banks)
   * - Crossbar, worst to best bank, placement (ps)
     - +457.1 to +611.8
     - +595.2 to +672.6
     - +540.5 to +620.4
   * - Write-back, worst to best bank, placement (ps)
     - +223.3 to +283.6
     - +330.9 to +424.7
     - +217.1 to +332.8
   * - Request, worst to best bank, placement (ps)
     - +62.5 to +102.9
     - +55.5 to +119.2
     - +28.9 to +70.2
   * - North ports in / out, placement (ps)
     - +85.0 / +158.0
     - +120.9 / +97.2
     - +107.9 / +108.2
   * - West ports in / out, placement (ps)
     - +257.7 / +126.7
     - +217.1 / +278.7
     - +252.9 / +203.0
   * - Wire length, placement's global route (um)
     - 413,601
     - 381,414
     -
   * - Worst setup at global route (ps)
     - +20.7 (banks)
     - +20.6 (lanes)
     -
   * - North ports in / out, global route (ps)
     - +35.4 / +99.9
     - +20.7 / +99.5
     -
   * - Wire length and overflow, global route
     - 439,190 um, 0
     - 403,029 um, 0
     -
   * - Worst setup, final (ps)
     - +41.7 (lanes)
     - +19.3 (fill, north port)
     -
   * - Fill / read-out units, final (ps)
     - +59.1 / +65.1
     - +19.3 / +21.7
     -
   * - Hold at FF, final (ps)
     - +10.2
     - +9.4
     -
   * - Hold cells, final (func, SRAM, shift)
     - 1,769 (1,162, 546, 602)
     - 1,698 (1,190, 665, 507)
     -
   * - core_clk at SS, final (ps)
     - 176.4 to 259.5
     - 165.9 to 258.8
     -

Neither arrangement overflowed: the busiest layer at global route was M3,
at 25.4% of its tracks in rows and 22.4% in columns. The placement
pictures are ``doc/portrait_rows_placed.png`` and
``doc/portrait_columns_placed.png``.

Choice
------

Rows were kept. Columns shorten the wires by 8% and give the crossbar and
write-back paths more room, but those paths have over 200 ps to spare in
both, while the north port paths, the block's tightest, fell to +19.3 ps
(fill) and +21.7 ps (read-out) in columns against +59.1 and +65.1 ps in
rows. In columns the fill and read-out logic is placed between the
columns, halfway between the north pins and the banks that it writes,
and the input paths from ``fill_*`` and ``rdo_req_*`` to the blocked flags
take the whole distance. Rows also keep the west pins on M4 between the
macro rows, with none over a macro, and the block's channel rule and SRAM
clock plan carry over. The cost of rows is in hold cells (1,769 against
1,698, 31 under the release target of 1,800), which the layout runs of
``portrait-1`` address.

In rows the fill and read-out registers do not fit in the 22 um between the
north pairs and spill below the north banks, as the plan expected: the
worst north input path at placement fell from +107.9 ps in the block to
+85.0 ps.

Not run
-------

Only the flow's timer judged both arrangements. Neither was signed off,
and the columns build was not taken past its final layout.
