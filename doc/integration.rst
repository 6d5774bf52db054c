Integration notes
=================

Albite-EU is delivered as one hardened block for the shader core, which places
four of them. It comes in two speed grades, ``albite_eu`` at 1.0 GHz and
``albite_eu_1100`` at 1.1 GHz, and as the derivative ``albite_eu_portrait``
at 1.0 GHz for slots that are taller than wide (Portrait derivative). This
note gives what the level above needs beyond the interface document.
Figures come from the layouts of release 1.6, as runs signoff-11 (1.0 GHz),
signoff-12 (1.1 GHz) and signoff-13 (the derivative) signed them off. The
outline, the pins and the supplies of both grades are those of the earlier
releases, and the derivative's those of release 1.5.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - View
     - Where
     - Contents
   * - ``albite_eu.lef``
     - ``views/``
     - Abstract with the outline, the pins by edge, and obstructions on M1 to
       M7. M8 and M9 carry only the supply pins. It serves both grades.
   * - ``albite_eu_SS.lib``, ``albite_eu_FF.lib``
     - ``views/``
     - Timing models of the 1.0 GHz grade in the ``func`` mode at SS
       (0.63 V, 100 C) and FF (0.77 V, 0 C).
   * - ``albite_eu_shift_SS.lib``, ``albite_eu_shift_FF.lib``
     - ``views/``
     - Timing models of the 1.0 GHz grade in the ``shift`` mode at SS and FF.
   * - ``albite_eu_1100_SS.lib``, ``albite_eu_1100_FF.lib``
     - ``views/``
     - Timing models of the 1.1 GHz grade in the ``func`` mode at SS and FF.
   * - ``albite_eu_1100_shift_SS.lib``, ``albite_eu_1100_shift_FF.lib``
     - ``views/``
     - Timing models of the 1.1 GHz grade in the ``shift`` mode at SS and FF.
   * - ``albite_eu.scan``
     - ``views/``
     - Scan description of the 1.0 GHz grade: modes, chains and the polarity
       of every stage.
   * - ``albite_eu_1100.scan``
     - ``views/``
     - Scan description of the 1.1 GHz grade, in the same form.
   * - GDS, netlist, SPEF, SDC
     - ``build/GRADE/views/``
     - Layout with the SRAM macros as instances of the kit's abstracts, final
       netlist with the scan chains, extracted parasitics, and the
       constraints of the ``func`` and ``shift`` modes, for each grade.

``make views`` builds every view of a grade from its released layout (the
final layout after the release's metal-only change, where there is one) and
checks the models against the netlist and each other. Each model is written
in a session with one corner and one mode loaded, from constraints without
``set_driving_cell``. ``make views-commit`` copies the abstract, the grade's
models and its scan description into ``views/``, where sign-off checks that
they equal the ones just built, and renews the pin tables below from the
committed abstract. One SPEF serves both corners, because the kit has one set
of extraction rules.

Speed grades
------------

The level above chooses a grade by the ``core_clk`` frequency at which it
runs the shader core: ``albite_eu`` for 1.0 GHz, and ``albite_eu_1100`` for
1.1 GHz (a 909 ps period). Both grades have the same RTL, function and cycle
counts, and both drop into the same place in the shader core with the same
abstract, pins, supplies and outline. Each grade has a layout of its own,
and with it its own GDS, netlist, SPEF, constraints, timing models and scan
description.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - ``albite_eu`` (1.0 GHz)
     - ``albite_eu_1100`` (1.1 GHz)
   * - Abstract
     - ``views/albite_eu.lef``
     - ``views/albite_eu.lef``
   * - Timing models
     - ``views/albite_eu_SS.lib``, ``_FF.lib``, ``_shift_SS.lib`` and
       ``_shift_FF.lib``
     - ``views/albite_eu_1100_SS.lib``, ``_FF.lib``, ``_shift_SS.lib`` and
       ``_shift_FF.lib``
   * - Scan description
     - ``views/albite_eu.scan``
     - ``views/albite_eu_1100.scan``
   * - GDS, netlist, SPEF, SDC
     - ``build/albite_eu/views/``, from ``make views``
     - ``build/albite_eu_1100/views/``, from
       ``make views GRADE=albite_eu_1100``
   * - Sign-off
     - ``signoff/albite_eu.toml``, run signoff-11
     - ``signoff/albite_eu_1100.toml``, run signoff-12

The build of the 1.1 GHz grade reproduces the abstract byte for byte, and
sign-off of either grade compares its own build with ``views/albite_eu.lef``.
The files under ``build/GRADE/views/`` have the same names in both grades
(``albite_eu.gds``, ``albite_eu.v``, ``albite_eu.spef``,
``albite_eu_func.sdc`` and ``albite_eu_shift.sdc``) and must be taken from
the folder of the chosen grade. The constraints in ``constraints/`` read the
``core_clk`` period from the environment variable ``CORE_CLK_PERIOD_PS``.
Each SDC file that ``make views`` writes sets that variable to the grade's
period first and can be read on its own. The library names of the models
carry the grade (``albite_eu_SS`` and ``albite_eu_1100_SS``, for example),
while the cell is named ``albite_eu`` in both grades and fits the same
instance.

The grades must not be mixed. The usual case is that all four slices of a
shader core use one grade's GDS and models. Where slices of both grades are
placed, each slice is timed with the models of the GDS that it uses. A model
of one grade does not describe the other grade's layout, because the clock
tree, the placement and the scan chains differ.

Outline and pins
----------------

The pins of each interface sit on the edge that faces its partner: issue and
completion on the west edge, fill and read-out on the north edge, the register
port, ``cfg_clk`` and the test pins on the south edge. The tables below are
generated from the abstract by ``make pin-table``.

.. pin tables generated by 'make pin-table' from views/albite_eu.lef, up to the end marker

The outline is 179.712 x 137.16 um, with the origin at the southwest corner.
Every signal pin is one rectangle at the edge, 0.024 um along it and 0.084 um
deep.

.. list-table::
   :header-rows: 1
   :widths: 10 36 10 32 12

   * - Edge
     - Signals
     - Layer
     - Place along the edge (um)
     - Count
   * - West
     - ``core_clk``
     - M4
     - y 1.056 to 1.08
     - 1
   * - West
     - ``core_rst_n``
     - M4
     - y 47.232 to 47.256
     - 1
   * - West
     - ``iss_data[63:0]``
     - M4
     - y 47.328 to 75.672
     - 64
   * - West
     - ``iss_ready``
     - M4
     - y 66.144 to 66.168
     - 1
   * - West
     - ``iss_valid``
     - M4
     - y 66.24 to 66.264
     - 1
   * - West
     - ``cmp_valid``
     - M4
     - y 66.336 to 66.36
     - 1
   * - West
     - ``cmp_tag[4:0]``
     - M4
     - y 68.544 to 70.2
     - 5
   * - West
     - ``cmp_wave[2:0]``
     - M4
     - y 79.008 to 79.608
     - 3
   * - West
     - ``cmp_dst[4:0]``
     - M4
     - y 79.104 to 81.048
     - 5
   * - North
     - ``rdo_req_wave[2:0]``
     - M5
     - x 57.6 to 57.912
     - 3
   * - North
     - ``fill_wave[2:0]``
     - M5
     - x 57.792 to 58.104
     - 3
   * - North
     - ``fill_reg[4:0]``
     - M5
     - x 58.176 to 59.064
     - 5
   * - North
     - ``rdo_req_reg[4:0]``
     - M5
     - x 58.272 to 58.872
     - 5
   * - North
     - ``rdo_req_quad[2:0]``
     - M5
     - x 59.136 to 59.448
     - 3
   * - North
     - ``fill_quad[2:0]``
     - M5
     - x 59.232 to 59.64
     - 3
   * - North
     - ``fill_data[63:0]``
     - M5
     - x 59.712 to 117.144
     - 64
   * - North
     - ``rdo_req_valid``
     - M5
     - x 59.904 to 59.928
     - 1
   * - North
     - ``rdo_req_ready``
     - M5
     - x 60 to 60.024
     - 1
   * - North
     - ``fill_ready``
     - M5
     - x 60.288 to 60.312
     - 1
   * - North
     - ``fill_valid``
     - M5
     - x 60.384 to 60.408
     - 1
   * - North
     - ``rdo_valid``
     - M5
     - x 89.184 to 89.208
     - 1
   * - North
     - ``rdo_ready``
     - M5
     - x 89.28 to 89.304
     - 1
   * - North
     - ``rdo_data[63:0]``
     - M5
     - x 93.024 to 114.744
     - 64
   * - South
     - ``cfg_rst_n``
     - M5
     - x 57.6 to 57.624
     - 1
   * - South
     - ``csr_wdata[31:0]``
     - M5
     - x 57.696 to 63
     - 32
   * - South
     - ``test_mode``
     - M5
     - x 57.888 to 57.912
     - 1
   * - South
     - ``csr_ack``
     - M5
     - x 57.984 to 58.008
     - 1
   * - South
     - ``csr_req``
     - M5
     - x 58.08 to 58.104
     - 1
   * - South
     - ``csr_we``
     - M5
     - x 58.176 to 58.2
     - 1
   * - South
     - ``csr_addr[7:0]``
     - M5
     - x 58.272 to 58.968
     - 8
   * - South
     - ``csr_rdata[31:0]``
     - M5
     - x 59.328 to 70.488
     - 32
   * - South
     - ``cfg_clk``
     - M5
     - x 62.304 to 62.328
     - 1
   * - South
     - ``scan_en``
     - M5
     - x 83.232 to 83.256
     - 1
   * - South
     - ``scan_in[15:0]``
     - M5
     - x 88.416 to 91.32
     - 16
   * - South
     - ``scan_out[15:0]``
     - M5
     - x 88.512 to 91.416
     - 16

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Clock
     - Edge
     - Layer
     - Rectangle (um)
   * - ``core_clk``
     - West
     - M4
     - (0, 1.056) to (0.084, 1.08)
   * - ``cfg_clk``
     - South
     - M5
     - (62.304, 0) to (62.328, 0.084)

The supply pins are straps across the whole block, each placed by its left or
lower edge.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 12 10 22 22

   * - Net
     - Layer
     - Direction
     - Width (um)
     - Straps
     - First strap at (um)
     - Pitch (um)
   * - ``VDD``
     - M8
     - horizontal
     - 1.6
     - 6
     - y 15.16
     - 21.6
   * - ``VDD``
     - M9
     - vertical
     - 1.6
     - 8
     - x 14.16
     - 21.6
   * - ``VSS``
     - M8
     - horizontal
     - 1.6
     - 7
     - y 4.36
     - 21.6
   * - ``VSS``
     - M9
     - vertical
     - 1.6
     - 9
     - x 3.36
     - 21.6

.. end of the generated pin tables

Clocks
------

``core_clk`` enters on the west edge 1.06 um above the southwest corner, where
the shader core's spine taps it, and ``cfg_clk`` on the south edge. The
clocks are asynchronous to each other. Inside the block ``core_clk`` drives
one ``BUFx16f_ASAP7_75t_SL`` at the corner of the logic band, 67 um of M6 and
M7 away over bank 7, so the spine sees one buffer input and that wire. In both
grades the block's tree is held to an insertion delay of at most 350 ps and a
skew of at most 80 ps, so that the slices of a shader core balance with each
other. The figures below are the arrivals of the rising edge at every sink,
with the constraints' derates, as ``make check_clock_tree`` measures them on
the 1.0 GHz grade's layout (run signoff-11). The 1.1 GHz grade has a tree of
its own, built on its own placement to the same limits. Measured the same
way, its ``core_clk`` arrives between 200.6 and 257.2 ps at SS, a skew of
56.6 ps, with the SRAM clock pins between 200.6 and 206.9 ps (run
signoff-12). The derivative's arrives between 200.0 and 258.0 ps, a skew of
58.0 ps, with the SRAM clock pins between 200.0 and 202.8 ps (run
signoff-13).

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 14 16 16 16

   * - Clock
     - Corner
     - Sinks
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``core_clk``
     - SS
     - 7,290
     - 212.7
     - 260.7
     - 233.0
     - 48.0
   * - ``core_clk``
     - TT
     - 7,290
     - 159.5
     - 193.4
     - 175.3
     - 34.0
   * - ``core_clk``
     - FF
     - 7,290
     - 130.3
     - 157.8
     - 144.2
     - 27.5
   * - ``cfg_clk``
     - SS
     - 44
     - 37.0
     - 38.0
     - 37.7
     - 1.0
   * - ``cfg_clk``
     - TT
     - 44
     - 27.8
     - 28.8
     - 28.5
     - 1.0
   * - ``cfg_clk``
     - FF
     - 44
     - 22.7
     - 23.8
     - 23.4
     - 1.1

The ``core_clk`` sinks include the eight SRAM clock pins, which arrive between
212.7 and 219.5 ps at SS, first by plan and at most 70 ps before the latest
sink, and the 47 spare flip-flops. Each SRAM clock pin is driven by its
bank's clock gate, which passes the clock only in the cycles in which the
macro reads or writes, and in every cycle of scan shift.

Ports
-----

Input and output budgets are measured from the mean clock arrival at the
block's registers: 400 ps on the west edge, 500 ps on the north edge, and
1.6 ns on ``cfg_clk`` on the south edge. They are the same in both grades,
which leaves 91 ps less of each ``core_clk`` port path inside the block at
1.1 GHz. Every input is timed with a ``BUFx2_ASAP7_75t_L`` driver and every
output with a 10 fF load.

The wave scheduler must not send a fill or read-out for a register that an
accepted, uncompleted instruction reads or writes. The block orders everything
else itself, as the interface document states.

Resets
------

Each reset pin passes a two-flop synchronizer of its own clock, and every
functional flip-flop resets synchronously, so the clock must run while the
pin is low. The logic stays in reset for as many rising edges as the pin was
sampled low, so a pin held low across two edges resets its domain even when
the first sample is uncertain. Edges below are the rising edges of the
domain's clock at which its reset pin is sampled.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Edge
     - Effect
   * - Second sampled low
     - The logic enters reset. Ready, valid and acknowledge outputs fall
       after this edge, and transfers accepted up to it are dropped.
   * - Second sampled high
     - The logic leaves reset, and the ready and acknowledge outputs follow
       their registers again after this edge.
   * - Third sampled high
     - First edge at which an issue word, fill, read-out request or register
       transfer can be accepted. A register-port request is first seen at
       this edge and completes at the next at the earliest.
   * - Fifth sampled high (``cfg_clk``)
     - First edge at which the register port can raise a counter read's
       request toward the core. It does so at this edge or the next, once the
       acknowledge of a read that the reset dropped has passed the
       synchronizer.
   * - Eighteenth sampled high (``core_clk``)
     - First edge at which the core can answer a counter read. The core's
       side of the counter crossing waits sixteen cycles after it leaves
       reset, so that a snapshot taken before the reset is not replaced while
       the register port may still sample it.

A counter read that arrives earlier waits until then. SRAM contents survive a
core reset, except a row with a write in flight. A reset of one domain leaves
the other one running. While ``test_mode`` is high the synchronizers are
bypassed and the pins reset the logic directly.

Power
-----

The supply pins are the M8 and M9 straps of the block's grid, given in the
pin tables above. Inside the block, M1 and M2 rails and M5 and M6 straps at a
5.4 um pitch carry the supply to the cells, and the SRAMs' M4 pins meet the M5
straps. The shader core's grid connects to the M9 straps from above.

The power of each grade on the workload of the testbench (``test=workload``)
at TT (0.7 V), with ``core_clk`` at the grade's frequency:

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 18 16 14

   * - Grade
     - ``core_clk``
     - Power
     - Of it in the SRAMs
     - Mean current on each rail
     - Run
   * - ``albite_eu``
     - 1.0 GHz
     - 43.71 mW
     - 32.31 mW
     - 62.4 mA
     - signoff-11
   * - ``albite_eu_1100``
     - 1.1 GHz
     - 45.81 mW
     - 33.02 mW
     - 65.4 mA
     - signoff-12
   * - ``albite_eu_portrait``
     - 1.0 GHz
     - 43.67 mW
     - 32.30 mW
     - 62.4 mA
     - signoff-13

Static IR drop inside the block, with the supply held ideal at every M9 strap
(runs signoff-11, signoff-12 and signoff-13):

.. list-table::
   :header-rows: 1
   :widths: 18 10 22 50

   * - Grade
     - Rail
     - Worst drop
     - Where
   * - ``albite_eu``
     - VDD
     - 7.7 mV (1.10%)
     - SRAM of bank 7, at (10.52, 23.33) um
   * - ``albite_eu``
     - VSS
     - 5.8 mV (0.83%)
     - SRAM of bank 3, at (169.19, 114.22) um
   * - ``albite_eu_1100``
     - VDD
     - 7.9 mV (1.12%)
     - SRAM of bank 7, at (10.52, 23.33) um
   * - ``albite_eu_1100``
     - VSS
     - 6.0 mV (0.85%)
     - SRAM of bank 3, at (169.19, 114.22) um
   * - ``albite_eu_portrait``
     - VDD
     - 7.6 mV (1.09%)
     - SRAM of bank 7, at (10.52, 23.33) um
   * - ``albite_eu_portrait``
     - VSS
     - 5.6 mV (0.80%)
     - SRAM of bank 3, at (126.64, 157.42) um

The specification allows 3% on each rail inside the block. The drop of the
shader core's grid adds to it.

Timing models
-------------

Each grade's models are written from that grade's final layout with its
extracted parasitics and propagated clocks, so each arc holds the grade's own
insertion delay. The block's derates are 5% on cells and wires, and 10% on the
SRAMs, whose only timing view is typical. Each clock's minimum period is that
of the block's worst internal path, with the derates and the 30 ps setup
uncertainty. The setup and hold checks of the inputs include the derates.
The clock-to-output delays include none (a model written without derates
gives the same delays), so the level above derates them as its own cells.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Grade
     - Models (library names)
     - ``core_clk`` minimum period at SS
   * - ``albite_eu``
     - ``albite_eu_SS``, ``albite_eu_FF``, ``albite_eu_shift_SS``,
       ``albite_eu_shift_FF``
     - 940.4 ps (run signoff-11)
   * - ``albite_eu_1100``
     - ``albite_eu_1100_SS``, ``albite_eu_1100_FF``,
       ``albite_eu_1100_shift_SS``, ``albite_eu_1100_shift_FF``
     - 882.6 ps (run signoff-12)
   * - ``albite_eu_portrait``
     - ``albite_eu_portrait_SS``, ``albite_eu_portrait_FF``,
       ``albite_eu_portrait_shift_SS``, ``albite_eu_portrait_shift_FF``
     - 977.4 ps (run signoff-13)

No arc contains a driver or a load of the level above. The arcs start at the
block's pins and are tables over the transition there and, for outputs, over
the capacitance of the output net. The level above times its own driver and
wire up to each input pin, and reads the arcs at the transition that they give
and at its own load. The ``BUFx2_ASAP7_75t_L`` drivers and 10 fF loads of the
block's constraints serve the block's own sign-off only. The models of
releases 1.0 and 1.1, written again with the drivers, came out identical,
and so did the release 1.0 ``func`` SS model written without the loads.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Arc
     - Table index
     - Driver and load
   * - Clock to output, late and early
     - Transition at the clock pin, and capacitance of the output net up to
       92.16 fF
     - No clock driver. The load is the level above's net and pins, added
       to the pin's own capacitance.
   * - Setup and hold of an input
     - Transitions at the clock pin and at the data pin
     - No driver on either pin.
   * - Clock tree path, minimum pulse width
     - Transition at the clock pin
     - No clock driver.
   * - Reset pin to output (``shift`` only)
     - Transition at the reset pin, and capacitance of the output net
     - As clock to output.
   * - Minimum period
     - None
     - None.

Every transition index runs from 0 ps to the pin's own limit in the model,
299 to 320 ps in the 1.0 GHz grade's models (run signoff-11), 303 to 320 ps
in the 1.1 GHz grade's (run signoff-12) and 305 to 320 ps in the
derivative's (run signoff-13). An output pin's capacitance in the model
(0.16 to 0.42 fF) is the block's own wire to the port, and it is also the
first load index, so a pin with nothing attached reads the first column. Each
clock-to-output arc has a late table and an early one. The early one is the
timing group with an ``sdf_cond``, and a timer reads it for hold and the late
one for setup. As an example in the release 1.0 SS model, a
``BUFx2_ASAP7_75t_L`` at the level above drives the 9.27 fF of ``core_clk``
with 25.1 ps of delay and a 57.8 ps transition, which makes the late
``core_clk`` to ``cmp_valid`` arc 460.1 ps with 10 fF attached, in place of
450.5 ps for an ideal edge.

The models leave out:

- the clock uncertainty of 30 ps for setup and 8 ps for hold on the port
  arcs, which the level above applies itself,
- the exceptions that name end points, so the reset pins keep ordinary setup
  and hold checks against their clocks, which is stricter than the block's
  own one-period bound without a hold check,
- the crossings between ``core_clk`` and ``cfg_clk`` inside the block,
- any arc on ``test_mode``, which each mode holds constant, and on
  ``scan_en`` in the ``func`` models, which hold it low.

In the ``shift`` models both clocks run at 5 ns and ``test_mode`` is high,
so the reset pins reach the logic directly and the ready and valid outputs
have arcs from them. ``scan_en`` is not held in ``shift``, so those models
carry its setup and hold against both clocks, and they time capture
(``scan_en`` low) at 5 ns as well as shift.

Differences between the grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arcs of the 1.1 GHz grade's models are those of its own layout, with its
own placement and clock tree, so its clock-to-output and hold arcs differ
from the 1.0 GHz grade's even on ports whose budget did not change. ``make
views-release-comparison GRADE=albite_eu_1100`` reads eighteen pins, at least
one of each interface except the test pins, from the 1.0 GHz grade's models
of release 1.6 and from the 1.1 GHz grade's, at a 20 ps transition and a
10 fF load. The table gives the change from the 1.0 GHz grade to the 1.1 GHz
grade (runs signoff-11 and signoff-12).

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Arc
     - Change at SS
     - Change at FF
   * - Late clock to output of ``core_clk``, ``func``
     - 37 ps shorter (``rdo_data``) to 158 ps longer (``cmp_valid``)
     - 19 ps shorter (``rdo_data``) to 89 ps longer (``cmp_valid``)
   * - Late clock to output of ``core_clk``, ``shift``
     - 37 ps shorter (``rdo_data``) to 15 ps longer (``fill_ready``)
     - 19 ps shorter (``rdo_data``) to 12 ps longer (``cmp_valid``)
   * - Early clock to output of ``core_clk``, both modes
     - 35 ps shorter (``rdo_data``) to 17 ps longer (``fill_ready``)
     - 17 ps shorter (``rdo_data``) to 12 ps longer (``cmp_valid``)
   * - Setup of the ``core_clk`` inputs, both modes
     - 94 ps less (``rdo_req_valid``) to 42 ps more (``iss_data``)
     - 42 ps less (``rdo_req_valid``) to 15 ps more (``iss_data``)
   * - Hold of the ``core_clk`` inputs, both modes
     - 12 ps less (``iss_valid``) to 29 ps more (``rdo_ready``)
     - 4 ps less (``rdo_req_valid``) to 14 ps more (``rdo_ready``)
   * - Setup of the register port, both modes
     - up to 1.3 ps less (``csr_wdata``)
     - 0.8 ps less (``csr_wdata``) to 0.2 ps more (``csr_req``)
   * - Hold of the register port, both modes
     - 0.3 ps less to 3 ps more (``csr_addr``)
     - 0.4 ps less to 1.7 ps more (``csr_addr``)
   * - Clock to ``csr_rdata`` and ``csr_ack``, both modes
     - 2.3 ps shorter (``csr_ack``) to 1.7 ps longer
     - 1.5 ps shorter (``csr_ack``) to 0.6 ps longer

The late ``func`` arc of ``cmp_valid`` is the path from the core reset
synchronizer through the gate that holds the valid outputs low in reset, the
block's worst output path at 1.1 GHz (+95 ps of slack at SS in run
signoff-12).

The level above times each slice with the models of its own grade alone.

Test
----

Each grade has a scan description of its own, ``views/albite_eu.scan`` for the
1.0 GHz grade and ``views/albite_eu_1100.scan`` for the 1.1 GHz grade. It
describes the scan structure in plain text for test pattern generation. It is
traced by ``make views`` from the grade's final netlist, checked against the
chain order of the grade's layout, and lists the modes, the scan
cells, the clocks and their shift period, the sixteen chains with their ports
and lengths, and every stage in shift order with its instance. For each stage
it gives whether the value at ``scan_in`` reaches the flip-flop inverted, and
whether the flip-flop's value reaches ``scan_out`` inverted. The scan
flip-flops of the kit have only an inverted output, so every stage inverts.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 1.0 ns (0.909 ns in ``albite_eu_1100``) and 4.0 ns
   * - Capture
     - 1
     - 0
     - both 5.0 ns, timed in ``shift``
   * - ``shift``
     - 1
     - 1
     - both 5.0 ns

Chains 0 to 14 run on ``core_clk`` with 481 or 482 flip-flops each, and chain
15 on ``cfg_clk`` with 38. The clock gates pass the clock while ``scan_en`` is
high. The tester holds both reset pins high while the chains shift.
``scan_en`` is timed in the ``shift`` mode like a scan input, with 500 ps
from the mean ``core_clk`` arrival, to every SE pin and clock-gate test
enable, so the tester may switch it between shift and capture on any cycle.
Capture at the tester's 5 ns is the ``shift`` mode with ``scan_en`` low, and
has no model of its own. Shift runs at 200 MHz in both grades.

The two grades' descriptions have the same chain count, ports, clocks and
lengths, and each chain has the same polarity from ``scan_in`` to
``scan_out`` in both. The chains of each grade are stitched and ordered on its
own placement and clock tree, however. The order of the stages differs, and
the same 7,265 flip-flops are shared out among the chains differently.
Test patterns are therefore generated for each grade from its own
description, and the patterns of one grade do not apply to the other.

Portrait derivative
-------------------

A shader core whose slots are taller than wide, 137.16 um by 179.712 um,
takes the portrait derivative ``albite_eu_portrait``. It is the 1.0 GHz
grade's RTL, function and cycle counts on a layout of its own with the
block's sides exchanged (Portrait derivative in the specification), and it
runs at 1.0 GHz only. A hard block cannot be turned on ASAP7, so the level
above takes the master that fits the slot:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Slot (width x height)
     - Master
     - ``core_clk``
   * - 179.712 x 137.16 um
     - ``albite_eu``
     - 1.0 GHz (``albite_eu`` views) or 1.1 GHz (``albite_eu_1100`` views)
   * - 137.16 x 179.712 um
     - ``albite_eu_portrait``
     - 1.0 GHz

The derivative's views carry the master name ``albite_eu_portrait``: the
abstract's ``MACRO`` and ``FOREIGN``, the cell of the timing models, the
netlist's top module and the GDS top structure. The synchronizer modules of
its netlist carry the name as a prefix (``albite_eu_portrait_eu_sync``, for
example), so that a level above can read the netlists of both masters.
Cells of the kit and the SRAM abstracts keep their names in both GDS.
Sign-off judges the derivative's layout under the block's name.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - ``albite_eu_portrait``
   * - Abstract
     - ``views/albite_eu_portrait.lef``
   * - Timing models
     - ``views/albite_eu_portrait_SS.lib``, ``_FF.lib``, ``_shift_SS.lib``
       and ``_shift_FF.lib`` (cell ``albite_eu_portrait``)
   * - Scan description
     - ``views/albite_eu_portrait.scan``
   * - GDS, netlist, SPEF, SDC
     - ``build/albite_eu_portrait/views/``, from
       ``make views GRADE=albite_eu_portrait``, each named
       ``albite_eu_portrait``
   * - Sign-off
     - ``signoff/albite_eu_portrait.toml``

Pins
~~~~

Each interface stands on the same edge as in the block. The tables below
are generated from the derivative's abstract by ``make pin-table``.

.. pin tables generated by 'make pin-table' from views/albite_eu_portrait.lef, up to the end marker

The outline is 137.16 x 179.712 um, with the origin at the southwest corner.
Every signal pin is one rectangle at the edge, 0.024 um along it and 0.084 um
deep.

.. list-table::
   :header-rows: 1
   :widths: 10 36 10 32 12

   * - Edge
     - Signals
     - Layer
     - Place along the edge (um)
     - Count
   * - West
     - ``core_clk``
     - M4
     - y 1.056 to 1.08
     - 1
   * - West
     - ``iss_data[63:0]``
     - M4
     - y 47.232 to 104.28
     - 64
   * - West
     - ``core_rst_n``
     - M4
     - y 49.536 to 49.56
     - 1
   * - West
     - ``cmp_tag[4:0]``
     - M4
     - y 76.8 to 77.688
     - 5
   * - West
     - ``iss_valid``
     - M4
     - y 92.16 to 92.184
     - 1
   * - West
     - ``iss_ready``
     - M4
     - y 92.256 to 92.28
     - 1
   * - West
     - ``cmp_valid``
     - M4
     - y 106.464 to 106.488
     - 1
   * - West
     - ``cmp_dst[4:0]``
     - M4
     - y 111.648 to 113.976
     - 5
   * - West
     - ``cmp_wave[2:0]``
     - M4
     - y 114.048 to 114.648
     - 3
   * - North
     - ``fill_wave[2:0]``
     - M5
     - x 57.6 to 58.488
     - 3
   * - North
     - ``rdo_req_wave[2:0]``
     - M5
     - x 57.696 to 58.392
     - 3
   * - North
     - ``fill_reg[4:0]``
     - M5
     - x 57.984 to 59.064
     - 5
   * - North
     - ``rdo_req_reg[4:0]``
     - M5
     - x 58.176 to 58.872
     - 5
   * - North
     - ``rdo_req_quad[2:0]``
     - M5
     - x 59.136 to 59.448
     - 3
   * - North
     - ``fill_quad[2:0]``
     - M5
     - x 59.328 to 59.64
     - 3
   * - North
     - ``fill_data[63:0]``
     - M5
     - x 59.712 to 69.528
     - 64
   * - North
     - ``fill_ready``
     - M5
     - x 60.384 to 60.408
     - 1
   * - North
     - ``fill_valid``
     - M5
     - x 60.48 to 60.504
     - 1
   * - North
     - ``rdo_req_ready``
     - M5
     - x 60.576 to 60.6
     - 1
   * - North
     - ``rdo_req_valid``
     - M5
     - x 60.672 to 60.696
     - 1
   * - North
     - ``rdo_valid``
     - M5
     - x 62.688 to 62.712
     - 1
   * - North
     - ``rdo_ready``
     - M5
     - x 67.776 to 67.8
     - 1
   * - North
     - ``rdo_data[63:0]``
     - M5
     - x 71.328 to 79.512
     - 64
   * - South
     - ``cfg_rst_n``
     - M5
     - x 57.6 to 57.624
     - 1
   * - South
     - ``test_mode``
     - M5
     - x 57.696 to 57.72
     - 1
   * - South
     - ``csr_wdata[31:0]``
     - M5
     - x 57.792 to 79.512
     - 32
   * - South
     - ``csr_req``
     - M5
     - x 57.984 to 58.008
     - 1
   * - South
     - ``csr_ack``
     - M5
     - x 58.08 to 58.104
     - 1
   * - South
     - ``csr_we``
     - M5
     - x 58.176 to 58.2
     - 1
   * - South
     - ``csr_addr[7:0]``
     - M5
     - x 58.272 to 58.968
     - 8
   * - South
     - ``csr_rdata[31:0]``
     - M5
     - x 59.04 to 69.144
     - 32
   * - South
     - ``cfg_clk``
     - M5
     - x 61.92 to 61.944
     - 1
   * - South
     - ``scan_en``
     - M5
     - x 65.472 to 65.496
     - 1
   * - South
     - ``scan_in[15:0]``
     - M5
     - x 69.216 to 72.12
     - 16
   * - South
     - ``scan_out[15:0]``
     - M5
     - x 69.312 to 72.216
     - 16

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Clock
     - Edge
     - Layer
     - Rectangle (um)
   * - ``core_clk``
     - West
     - M4
     - (0, 1.056) to (0.084, 1.08)
   * - ``cfg_clk``
     - South
     - M5
     - (61.92, 0) to (61.944, 0.084)

The supply pins are straps across the whole block, each placed by its left or
lower edge.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 12 10 22 22

   * - Net
     - Layer
     - Direction
     - Width (um)
     - Straps
     - First strap at (um)
     - Pitch (um)
   * - ``VDD``
     - M8
     - horizontal
     - 1.6
     - 8
     - y 15.16
     - 21.6
   * - ``VDD``
     - M9
     - vertical
     - 1.6
     - 6
     - x 14.16
     - 21.6
   * - ``VSS``
     - M8
     - horizontal
     - 1.6
     - 9
     - y 4.36
     - 21.6
   * - ``VSS``
     - M9
     - vertical
     - 1.6
     - 7
     - x 3.36
     - 21.6

.. end of the generated pin tables

Timing and power
~~~~~~~~~~~~~~~~

The derivative's models are written from its own layout in the same way as
the grades' (Timing models), with the cell ``albite_eu_portrait``. Its
power, IR drop and minimum period are in the tables of Power and Timing
models. ``make views-release-comparison GRADE=albite_eu_portrait`` reads the
eighteen pins of Differences between the grades from the 1.0 GHz grade's
models of release 1.6 and from the derivative's. At SS in ``func``, with a
20 ps transition and a 10 fF load (runs signoff-11 and signoff-13):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Arc
     - Change from the 1.0 GHz grade to the derivative at SS
   * - Late clock to output of ``core_clk``
     - 16 ps (``rdo_data``) to 146 ps longer (``cmp_valid``)
   * - Early clock to output of ``core_clk``
     - 45 ps shorter (``iss_ready``) to 49 ps longer (``fill_ready``)
   * - Setup of the ``core_clk`` inputs
     - 28 ps less (``iss_valid``) to 39 ps more (``rdo_req_valid``)
   * - Hold of the ``core_clk`` inputs
     - 13 ps less (``iss_data``) to 11 ps more (``fill_data``)
   * - Setup and hold of the register port
     - 0.9 ps less setup (``csr_wdata``) and 1.5 ps more hold (``csr_addr``)
       at most

The derivative must be timed with its own models. They describe its own
placement, clock tree and scan chains, and the grades' models do not.

Scan
~~~~

The derivative has the block's sixteen chains and scan ports, stitched and
ordered on its own placement and clock tree. The chain order and the
polarity of every stage are in ``views/albite_eu_portrait.scan``, and test
patterns must be generated from that description, not from a grade's.

Spare cells
-----------

The base layers hold 564 spare cells in 47 islands on a grid of about 20 um,
each island with inverters, a buffer, NAND2, NOR2, AOI22, OAI22, XOR2, XNOR2
and a scan flip-flop, all named ``spare_*``. Their inputs are tied low and
their outputs are open, and the flip-flops are clocked by the tree but stay
off the scan chains, so they add no pin, timing arc or scan stage. A logic
fix inside the block can then be made in metal and vias alone, as the
Albite-EU spare cells and metal-only changes document describes. A fix
changes the block's GDS, netlist and SPEF, and its timing models where it
touches a port path. The spares stand where they stood at release 1.2,
and in release 1.3 all 564 are free (Albite-EU spare island map). The
1.1 GHz grade has the same 47 islands in the same places, and its spares are
free as well. Its registers are placed differently, and the nearest free
spares for a given fix can lie in another island than on the 1.0 GHz grade.
The revision register's sixteen bits are driven by tie cells of their own
beside the read-data registers, each with a tie cell of the other value
next to it, so a revision change takes no spare.

Release 1.2
-----------

Release 1.2 is the layout of release 1.1 with the revision register
(REVISION at 0x04, reading 0x0000_0102) made in metal on spare cells. Its
base layers, clock tree, pins and outline are those of release 1.1, which
sign-off's ``frozen`` check holds, and no cell was added, removed or moved.
The change needs new masks for M2 to M6 and V1 to V5 only, and every changed
shape lies within (58.7, 2.6) to (71.8, 12.1) um. M1, M7 to M9, V6 to V8
and every base layer are as in release 1.1.

The abstract and the scan description are unchanged. The timing models
changed on the register port alone, because every path from ``csr_addr``,
``csr_req`` and ``csr_we`` into bits 1 and 8 of the read data now passes the
new gates (``make views-release-comparison``, at a 20 ps transition):

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Arc
     - Change at SS
     - Change at FF
   * - Setup of ``csr_addr[7:0]``
     - 66 to 86 ps more
     - 29 to 40 ps more
   * - Setup of ``csr_req`` and ``csr_we``
     - 52 to 61 ps more
     - 23 to 27 ps more
   * - Hold of ``csr_addr[7:0]``
     - 7 ps less to 29 ps more
     - 4 ps less to 14 ps more
   * - Clock to ``csr_rdata`` and ``csr_ack``
     - under 1 ps more
     - under 0.5 ps more
   * - ``csr_wdata`` and every ``core_clk`` arc
     - under 0.3 ps
     - under 0.3 ps

Within their port budgets, the register port's inputs keep at least
1,998 ps of setup slack at SS (2,075 ps in release 1.1), and the hold of
``csr_addr`` through the new gates is +19.4 ps at FF with the input delay at
0 (+32.3 ps into the same registers before). A shader core's driver tells release 1.2 from 1.0 and 1.1 by reading
0x04, which reads 0 on the earlier releases.

Release 1.3
-----------

Release 1.3 is a new base layout with the function of release 1.2, the same
bit for bit and cycle for cycle at the ports. Each SRAM macro is clocked only
in the cycles in which it reads or writes, and the block is placed, its clock
tree built and its scan chains stitched again. The outline, every pin at its
place in the abstract, the ports, clocks and modes, the sixteen scan chains
on their ports, and the 47 spare islands in their places are those of
release 1.2.

The level above sees these changes:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Change
   * - Timing models
     - Written again from the new layout. At SS the late clock-to-output
       arcs of ``core_clk`` are up to 85 ps longer (``cmp_valid`` and
       ``iss_ready``, whose registers the tree now clocks later) and those
       of ``cfg_clk`` up to 34 ps shorter. At FF the hold checks of the
       ``core_clk`` inputs ask up to 17 ps more (``iss_valid``) and those of
       the register port up to 11 ps less. Setup checks moved by -57 to +45
       ps at SS. The figures are those of ``make views-release-comparison``
       (a 20 ps transition and a 10 fF load, run signoff-6). The level
       above times the block with the models of release 1.3 alone.
   * - Power
     - 43.67 mW on the workload at TT, of it 32.31 mW in the SRAMs (run
       signoff-6), where release 1.2 took 58.50 mW (run signoff-5). It is an
       estimate, with the assumptions given under Known limits. Static IR
       drop is 1.10% on VDD and 0.83% on VSS.
   * - Scan description
     - Rebuilt. The chains are stitched and ordered again on the new
       placement and clock tree, so the order of every chain differs from
       release 1.2, while the chains' count, ports, clocks and lengths (481
       or 482, and 38) stay. Test patterns must be generated again from the
       description of release 1.3, and those of release 1.2 do not apply.
   * - REVISION
     - Reads as in release 1.2, so it does not tell 1.3 from 1.2, whose
       function is the same. Its sixteen low bits now come from tie cells
       of their own beside the register port's read-data registers, so that
       a later revision is a metal-only change, made and signed off as a
       change of its own with its testbench patch. The value must not be
       changed at the shader core's tape-out, because that would change a
       signed-off GDS outside any sign-off.

Sign-off's ``lock`` check now holds the testbench of release 1.2
(``tb/albite_eu_tb.sv``, ``tb/cells/*.sv`` and ``tests/cases/*.hex``), which
release 1.3 commits unchanged. Releases 1.0 (commit 1e6c721), 1.1 (commit
ec1cc1e) and 1.2 (commit a3cec9e) stay buildable from their commits, and
their builds are unaffected, but ``lock`` fails on each of them, because the
testbench committed with each differs from the locked one (8 of the 16
locked files). At release 1.2 the locked testbench is the one that
``make patched`` built from the committed testbench with the change's patch.

Release 1.4
-----------

Release 1.4 adds the 1.1 GHz grade, ``albite_eu_1100``, beside the 1.0 GHz
grade. The new grade is the RTL of release 1.3 laid out again with
``core_clk`` at 909 ps, on the outline, pins, abstract, macros and spare
islands of the 1.0 GHz grade (Speed grades in the specification). No RTL
changed, and the function and cycle counts of both grades are those of
release 1.3. REVISION reads 0x0000_0102 in both grades and does not tell
them apart.

The 1.0 GHz grade is release 1.3's layout unchanged. Its build reproduces
the final netlist, SPEF and GDS of release 1.3 byte for byte, which ``make
check_base`` holds to the digests that the release 1.3 record gives, and its
committed abstract, timing models and scan description are those of
release 1.3. A shader core that already uses release 1.3 needs no change to
keep the 1.0 GHz grade.

The metal-only procedure was tried on the 1.1 GHz grade's layout (run
eco-trial-3). The trial change put two spare inverters in series into the
data input of ``u_csr.skipped_count[1]``, was routed again in metal alone,
and passed sign-off's ``frozen`` check, which found the base layers, the
clock tree, the pins and the outline unchanged. The trial is not released.

Sign-off's ``lock`` check now also holds ``signoff/albite_eu_1100.limits.toml``,
the limits of the 1.1 GHz grade, which differ from the 1.0 GHz grade's only
in the ``core_clk`` period of the ``func`` mode. It held 17 files in run
signoff-8, where run signoff-6 held 16.

The 1.1 GHz grade passed its whole sign-off in run signoff-8 (SIGNOFF PASS,
with ``frozen``, ``antenna``, ``levels`` and ``record`` not applicable). Its
goals held, among them the power goal of 48.0 mW with 45.70 mW, and its
committed views equal the ones that its build wrote. The grade's first whole
sign-off, run signoff-7, had failed the ``port_buffers`` item of
``electrical``, because the repair that follows the clock tree at 909 ps had
removed the buffer behind ``core_rst_n``. The grade's layout now keeps the
buffers behind ``core_rst_n`` and ``cfg_rst_n`` from that repair.

Release 1.5
-----------

Release 1.5 adds the portrait derivative ``albite_eu_portrait`` (Portrait
derivative above) and keeps both speed grades as released. No RTL changed.
The 1.0 GHz grade's build reproduces release 1.3's netlist, SPEF and GDS,
and the 1.1 GHz grade's release 1.4's, byte for byte (``make check_base``
holds each to its release record), and their committed abstract, timing
models and scan descriptions are unchanged. A shader core that uses either
grade needs no change.

The metal-only procedure was tried on the derivative's layout (run
eco-trial-4) and passed sign-off's ``frozen`` check. Sign-off's ``lock``
check now also holds ``signoff/albite_eu_portrait.limits.toml``, so the
commits of releases 1.0 to 1.4 fail ``lock`` against today's lock, as
releases 1.0 to 1.2 already did. They stay buildable from their commits.

Release 1.5 is commit 236d7f4. Its release run built the three
configurations from a clean checkout and signed each off with the release
bars; the derivative's figures equal run signoff-9's
(``runs/release-1.5.rst``).

Release 1.6
-----------

Release 1.6 mends two faults of the RTL that all three configurations share.
An operand read that has waited eight cycles goes ahead of fill writes in
its banks, and a counter read after a
register-port reset completes only on the acknowledge raised for it, up to
three ``cfg_clk`` cycles later than from idle (Albite-EU interface document,
Resets, and Resets above). The workload's figures are unchanged (0.658 beats
a cycle, write-back in 8 cycles), and REVISION still reads 0x0000_0102.

Each configuration has a new layout, so its GDS, netlist, SPEF, timing
models and scan description are new. Both abstracts are unchanged, the
block's pins at release 1.2's places and the derivative's at release 1.5's,
and the spare islands stand where they stood, with every spare free. A
shader core that uses release 1.5 takes the new GDS, models and scan
description of each master that it places. ``make views-release-comparison
GRADE=GRADE BASE_RELEASE_COMMIT=236d7f4 BASE_RELEASE_LABEL=1.5
BASE_RELEASE_VIEW=GRADE`` reads the eighteen pins of Differences between the
grades from each configuration's models of release 1.5 and of release 1.6.
At SS, both modes, a 20 ps transition and a 10 fF load, the arcs moved as
follows, a negative change being a shorter delay or a smaller setup or hold:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Arc
     - ``albite_eu``
     - ``albite_eu_1100``
     - ``albite_eu_portrait``
   * - Late clock to output of ``core_clk``, ``func``
     - -129 (``cmp_valid``) to +15 ps
     - -39 to +116 ps (``cmp_valid``)
     - +23 to +79 ps (``rdo_req_ready``)
   * - Late clock to output of ``core_clk``, ``shift``
     - -16 to +20 ps
     - -32 to +8 ps
     - -9 to +41 ps (``rdo_req_ready``)
   * - Early clock to output of ``core_clk``
     - -13 to +21 ps
     - -32 to +13 ps
     - -11 to +40 ps (``rdo_req_ready``)
   * - Setup of the ``core_clk`` inputs
     - -40 to +18 ps
     - -79 (``iss_valid``) to +5 ps
     - -10 to +87 ps (``rdo_req_valid``)
   * - Hold of the ``core_clk`` inputs
     - -21 to +10 ps
     - -12 to +22 ps
     - -19 to +16 ps
   * - Setup of the register port
     - -26 (``csr_addr``) to +4 ps
     - -0.1 to +27 ps (``csr_req``)
     - -3 to +25 ps (``csr_req``)
   * - Hold of the register port
     - -2 to +14 ps (``csr_req``)
     - -1 to +10 ps
     - -3 to +7 ps
   * - Clock to ``csr_rdata`` and ``csr_ack``
     - -2 to +4 ps
     - -1 to +4 ps
     - -1 to +3 ps

The figures are those of the layouts of runs signoff-11 to signoff-13
against the committed models of release 1.5.

Release 1.6 is commit 0e0e7d0. Its release run built the three
configurations from a clean checkout and signed each off with the release
bars, and each build equals the one that its recorded run judged
(``runs/release-1.6.rst``).

Known limits
------------

Both grades and the derivative are signed off (runs signoff-11, signoff-12
and signoff-13). These limits apply to all three:

- The SRAMs have a typical timing view only. Their delays are derated by 10%,
  twice the derate of the cells, in sign-off and in the models, so paths
  through them are estimates.
- Power and IR drop are estimates. The SRAMs' power is their Liberty power
  with the specification's 3 mW a macro added, and the activity comes from a
  simulation without cell delays, which leaves out glitches.
- Sign-off's DRC checks a random draw of 51 of the die's 252 windows a
  run. The platform's deck checks every window that the draw left out
  (``make check_drc_windows``, part of ``make signoff`` for each
  configuration), so the whole die of each is checked in each release run,
  but not all of it by sign-off.
