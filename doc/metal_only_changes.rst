Albite-EU spare cells and metal-only changes
=============================================

Albite-EU carries spare cells in its base layers, so that a logic fix found
after the block has joined the shader core's tape-out database can be made in
the metal and via layers alone. The spares stand in islands on a grid of
about 20 um over the logic band, the gaps between the SRAM pairs and the SRAM
channels, so that a gate is never far from the logic that a fix repairs.

Spare islands
-------------

The core is cut into tiles of 19.5 x 19.0 um, nine across and seven high. A
tile whose centre lies on an SRAM or its halo gets no island, because its free
part is a channel that the tile above or below it already serves. Each of the
other 47 tiles gets an island at the free place nearest its centre, in two
rows of 2.97 um. Every point of every row lies within 14.6 um of an island
centre, which the floorplan check holds to at most 20 um.

Every island holds the same twelve spares and a tie cell:

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 46

   * - Kind
     - Cell
     - Count
     - Use in a fix
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - Polarity, and a non-inverting gate from an inverting one. Inverters
       are the cell that synthesis maps to most (6,461 in the block).
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - Delay for a hold fix, or drive for a longer net.
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - Gating a signal with a new condition; with an inverter, an AND.
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - The same for active-low conditions; with an inverter, an OR.
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_L``
     - 1
     - A 2:1 multiplexer with an inverter, or the AND-OR terms that
       synthesis maps most of the logic to (``AO32``, ``AO221``, ``AO21``).
       Two inputs joined give an AOI21.
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_L``
     - 1
     - The OR-AND terms (``OA332``, ``OA331``, ``OA22``); two inputs joined
       give an OAI21.
   * - ``xor2``, ``xnor2``
     - ``XOR2x1_ASAP7_75t_L``, ``XNOR2x1_ASAP7_75t_L``
     - 1 each
     - Comparators and parity, and a conditional inversion.
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - A new register or pipeline stage. Its only output is ``QN``.
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - Holds every spare input of its island low.

In all, 564 spares (47 flip-flops) and 47 tie cells take 74.7 um2, 0.3% of
the core. Instances are named ``spare_xCyR_KIND_N`` after their tile (column
``C`` from the west, row ``R`` from the south), and the tie cell
``spare_xCyR_tie`` drives the net ``spare_xCyR_tie_low``. The prefix
``spare_`` is set once in the flow's settings and is all that a script needs
to find them.

Every spare input is on its island's tie net, and every output is open. The
islands are placed before global placement as fixed cells, so the placer,
legalization, the tree builder's buffers, repair and filler all work around
them, and they are marked so that no repair resizes, buffers or removes them.
The tie nets are kept from repair as well, so that their 26 loads stay on one
tie cell. Sign-off's structure and equivalence checks pass with the spares as
they are and need no ``[[allow]]``.

The map of the islands, generated from the final layout by ``make
spare-map``, is in the Albite-EU spare island map.

Spare flip-flops
----------------

A spare flip-flop is a sink of the clock tree from the start. Its clock pin is
on ``core_clk`` when the islands are placed, the tree builder clusters it with
the registers near it, and it is kept from repair only once the tree is
built, because the builder stops on a sink that is. In a fix it is therefore
already clocked, at an arrival within the tree's spread, and only its ``D``
pin and its ``QN`` output need new metal. A flip-flop tied off now and joined
to a nearby leaf in a fix would leave that leaf's load and the skew to its
other sinks unbalanced, and would stand unclocked, so untimed, until then.

The 47 spare flip-flops add 47 sinks to the 7,243 of release 1.0 and clock
power for their clock pins. Their ``D``, ``SI`` and ``SE`` pins are tied low,
so they hold zero in functional and in scan mode. They stay off the scan
chains, so the chains, the scan description and the tester's patterns do not
depend on them, and a flip-flop used in a fix is not scanned. The floorplan
check, the scan-shift check and the scan description leave them out of the
chain counts.

Making a metal-only change
--------------------------

A change is a Tcl script ``eco/NAME.tcl`` that edits connections of the final
layout and nothing else. It runs inside the stage ``make metal-eco
METAL_ECO=NAME``, which gives it these commands:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Result
   * - ``take_spare KIND X Y``
     - The free spare of the kind nearest the point (database units), by
       Manhattan distance from the spare's centre. A spare is free while its
       output is open and its inputs are on its island's tie net. The spare
       and its tie net are released from the repair hold.
   * - ``pins_centre NET``
     - The centre of the cells on a net, as the point for ``take_spare``.
   * - ``new_net NAME``
     - A new net.
   * - ``connect_pin ITERM NET``
     - The pin leaves its net, if any, and joins the given one.

The change is made in these steps:

1. Write the netlist change as gates: which nets are cut, which loads move,
   and which kinds of spare the new logic takes. A spare flip-flop's output
   is inverted, and an unused input of a multi-input spare is joined to a
   used one or to the tie net.
2. Write ``eco/NAME.tcl``: take the nearest free spare of each kind with
   ``take_spare`` at the centre of the logic that it repairs, create the new
   nets, and reconnect pins with ``connect_pin``. Inputs of taken spares that
   the change does not use stay on the tie net.
3. Run ``make metal-eco METAL_ECO=NAME``. The stage loads the final layout,
   writes its timing before the change, runs the script, and stops if any
   cell was added, removed, resized or moved. It then deletes the wires of
   every net whose pins changed, tie nets included, routes those nets again
   by an incremental global route and the detailed router, and writes the
   database, DEF, netlist, SPEF, the timing after the change and a GDS to
   ``build/albite_eu/metal_eco/NAME/``.
4. Read the timing before and after (``before.rpt``, ``after.rpt``) and the
   router's report in that folder.
5. Run ``make metal-eco-signoff METAL_ECO=NAME``. This is the whole sign-off
   of the block on the changed layout (``signoff/albite_eu_eco.toml``, which
   takes the block's configuration and limits), with its own output folder
   ``build/signoff/eco_NAME``. Its ``frozen`` check holds the base layers,
   the clock tree, the pins and the outline to the final layout, and its
   goals allow no cell to be added, removed or moved. The first run of a
   change takes ``RECORD=1``, which writes its figures to the record of
   sign-off runs under ``albite_eu-eco``; they are committed with the
   change, and the runs after it are compared with them.

Changes of function
-------------------

A change of function keeps the frozen RTL, testbench and layout scripts as
they are, so that the build still makes the base from them. Its RTL change
and its testbench, model or case change are patches ``eco/NAME.*.patch``
against the committed files, and the build makes the rest:

1. ``make patched METAL_ECO=NAME`` copies the RTL, the testbench and the
   model to ``build/albite_eu/patched/NAME``, applies the patches, writes the
   cases again with the copy's model, and writes a ``design.json`` that names
   the copy (the testbench reads its cases from the copy through the
   ``CASE_DIR`` define).
2. ``make patched-synth`` synthesizes the copy with the block's script. Its
   netlist is the reference of the change: sign-off's ``equiv`` proves the
   changed layout against it and ``rtl`` against the patched RTL, and
   ``make metal-eco-equivalence`` runs the project's own proof of the changed
   netlist against the patched RTL.
3. The change's gates are written down before its script, with the nets that
   they cut and load and the island that serves them. The script checks each
   base net that it uses against its driver, so that it stops on any other
   base than the one it was written for.
4. ``eco/NAME.spares`` lists the spares that the change takes, by name. The
   stage writes the spares that it took, with kind, island and distance, to
   ``taken_spares.txt``, and ``make check_floorplan_change`` holds the
   changed layout to the list: every listed spare is in use and every other
   one still tied.
5. The change has its own sign-off configuration,
   ``signoff/albite_eu_NAME.toml``, with the block's limits, ``[frozen]`` on
   the final layout, its goals and the patched copy's ``design.json`` and
   reference netlist. ``make metal-eco-signoff`` runs it, with ``RECORD=1``
   the first time, and ``make metal-eco-compare`` lists the nets whose pins or
   wires changed and the GDS layers whose shapes did.

Inputs of the new logic are best taken from local nets with few pins, because
every net whose pins change is routed again in full. A high-fanout net, such
as a reset, would have all its wires redrawn for one new load.

Trial
-----

The trial ``eco/trial_inverter_pair.tcl`` put the two inverters of island
``spare_x3y0`` in series into the data input of ``u_csr.skipped_count[1]``,
which keeps the function as it is. The stage routed four nets again with no
router violation, and the register's setup slack at SS fell from +627.2 to
+578.6 ps. The whole sign-off of the result passed every check but
``record``, which had no figures of a metal-only change to compare with yet,
and ``frozen`` found no change in the base layers, the clock tree, the pins
or the outline. The comparison made for release 1.2 found the wires of
the four rerouted nets changed and no others (run eco-trial-1).

Release 1.2
-----------

The revision register is the first change of function made this way. It
takes the two NOR2, the two NAND2, the AOI22, the OAI22 and both inverters
of island ``spare_x3y0``, next to the read-data registers of the register
port, and routes 17 nets again (run revision-register-1). The picture below,
generated by ``make change-picture``, shows in red the 109 shapes of M2 to M6
that it draws anew, over the routing of the window (56, 0.5) to (74, 14) um.
The read-data registers lie at the lower left and the island at the upper
right.

.. figure:: revision_register.png
   :width: 640
   :alt: metal redrawn by the revision register

   Metal of the revision register (red) over M2 to M6 of the release 1.2
   layout, near the south edge.

Revision changes
----------------

From release 1.3 on, each of the sixteen low bits of REVISION is driven by a
tie cell of its own (``u_csr.g_revision[i].u_tie``) beside the register
port's read-data registers, with a tie cell of the other value next to it
(``revision_tie_i``, fixed and kept from repair). A revision change moves
the load of each bit that changes from its tie cell to the neighbour of the
other value with ``connect_pin``. It changes metal and
vias only and takes no spare. Otherwise it is a change of function like any
other, with its RTL and testbench patches and its own sign-off.
