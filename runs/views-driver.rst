Views: input drivers in the timing models
=========================================

The block's constraints put ``set_driving_cell -lib_cell BUFx2_ASAP7_75t_L
-pin Y`` on every input, the clock ports included, and ``set_load 10`` on every
output. The sign-off notes on closing (ASAP7 section) say that
write_timing_model counts the clock port's driver into every arc, by about
25 ps. This run checks whether the views of release 1.0 carry the driver and
what each arc assumes of driver and load, on the release 1.0 layout (rebuilt,
netlist and SPEF equal to the release record).

Method
------

All four models were written twice, each model in a session of its own with
one corner and one mode. The first set ran the recipe of ``make views`` of
commit 1e6c721, which deletes the ``set_driving_cell`` lines from the mode's
constraints before the session reads them. The second set kept the
constraints as they stand, and came from the new target::

   make views-driver-comparison AS_BUILT=1 BUILD=<folder with final/>

which writes the models into ``views_driver/`` of the build folder and
compares a few arcs of each with the flow's own, using
``scripts/compare_model_arcs.py``. The script reads the tables at 0 ps of
transition at the clock and data pins, which is the first index of every
table, and at 10 fF of output net capacitance, which lies between two load
indices (2.88 and 23.04 fF for the late rise of ``cmp_valid``) and is
interpolated. Asked for an arc that a model lacks (``scan_en`` in the
``func`` SS model), it stopped with ``no setup arc from core_clk to scan_en``
and exit status 1.

Release 1.0
-----------

Release 1.0 wrote its models without the drivers. The views script reads the
constraints that ``SDC_FILE`` names, and the recipe points that at the copy
without the driver lines. The constraints that each session wrote back as it
had read them hold no ``set_driving_cell``, against 218 lines, one for each
input, in the sessions that kept the drivers. The four models of the first set
and the abstract equal those committed at release 1.0 byte for byte. The
views script does not read the constraints with the driver before
write_timing_model.

Drivers
-------

The second set is identical to the first, byte for byte, in all four models.
The sessions did take the drivers. In the SS ``func`` session:

.. code-block:: text

                              without driver     with driver
   core_clk latency (ps)      141.8 to 202.0     171.7 to 236.7
   cfg_clk latency (ps)        19.6 to 24.5       29.9 to 38.2
   core_clk pin transition     0                  58.3 to 62.2 (rise)
   iss_valid pin transition    0                  9.0 to 9.7 (rise)

The router's write_timing_model gives each arc as a table over the transition
at the block's pins, so what drives a pin in the session does not reach the
model. Every difference in the 80 rows that the comparison prints is
0.00 ps. Clock to output and hold, from ``comparison.txt``:

.. list-table:: Arcs at 0 ps and 10 fF, rise / fall (ps)
   :header-rows: 1
   :widths: 12 30 22 22 14

   * - Model
     - Arc
     - With driver
     - Without
     - Difference
   * - SS
     - ``core_clk`` to ``cmp_valid``, late
     - 450.51 / 437.63
     - 450.51 / 437.63
     - 0.00 / 0.00
   * - SS
     - ``core_clk`` to ``cmp_valid``, early
     - 301.66 / 299.57
     - 301.66 / 299.57
     - 0.00 / 0.00
   * - SS
     - ``core_clk`` to ``rdo_data[0]``, late
     - 373.09 / 359.28
     - 373.09 / 359.28
     - 0.00 / 0.00
   * - SS
     - ``cfg_clk`` to ``csr_ack``, late
     - 258.57 / 256.60
     - 258.57 / 256.60
     - 0.00 / 0.00
   * - SS
     - ``iss_valid`` hold
     - 82.02 / 93.41
     - 82.02 / 93.41
     - 0.00 / 0.00
   * - FF
     - ``core_clk`` to ``cmp_valid``, early
     - 180.65 / 183.37
     - 180.65 / 183.37
     - 0.00 / 0.00
   * - FF
     - ``core_clk`` to ``rdo_data[0]``, early
     - 204.53 / 204.87
     - 204.53 / 204.87
     - 0.00 / 0.00
   * - FF
     - ``cfg_clk`` to ``csr_ack``, early
     - 79.16 / 81.62
     - 79.16 / 81.62
     - 0.00 / 0.00
   * - FF
     - ``iss_valid`` hold
     - 65.98 / 77.01
     - 65.98 / 77.01
     - 0.00 / 0.00
   * - FF
     - ``fill_data[0]`` hold
     - 68.60 / 80.50
     - 68.60 / 80.50
     - 0.00 / 0.00
   * - FF
     - ``csr_req`` hold
     - -35.99 / -24.65
     - -35.99 / -24.65
     - 0.00 / 0.00
   * - shift FF
     - ``scan_en`` hold against ``core_clk``
     - 72.16 / 78.43
     - 72.16 / 78.43
     - 0.00 / 0.00

The sign-off note holds for OpenROAD's own write_timing_model. Run by
OpenROAD 26Q2 on the final DEF, once with the drivers and once without, the
``func`` SS model moved as below. That writer gives the checks as single
values and the output delays over the load alone, so the driver of the
session is frozen into every arc. Several hundred lines of the SPEF named
nets and pins that the DEF spells otherwise, the same in both runs, so only
the differences are quoted.

.. code-block:: text

   arc                              with minus without driver, rise / fall (ps)
   core_clk to cmp_valid            +34.16 / +34.75
   core_clk to rdo_data[0]          +33.08 / +33.08
   cfg_clk to csr_ack               +13.67 / +15.20
   iss_valid setup, hold            -26.64 / -27.25, +28.79 / +29.31
   fill_data[0] setup, hold         -26.22 / -26.92, +28.36 / +28.97
   csr_req setup, hold               -5.30 /  -5.99,  +8.10 /  +8.80

Deleting the driver lines therefore costs nothing with the router and keeps
the models right with that writer.

The level above times the driver itself. With the SS model of the first set
under a one-instance top in OpenSTA, propagated clocks, 10 fF on the outputs
and the same ``BUFx2_ASAP7_75t_L`` on the top's inputs, the driver took
25.09 ps to reach ``core_clk`` with a 57.76 ps transition, and the late arc to
``cmp_valid`` read 460.06 ps at that transition, 485.16 ps in all. The
block's own session with the driver had 507.99 ps to ``cmp_valid`` with its
5% derates, and 485.16 ps derated by 5% is 509.4 ps.

Loads and transitions
---------------------

The ``func`` SS model written without ``set_load`` also equals the flow's
byte for byte, although the session took the load. The output buffer of
``cmp_valid`` (``output4020``) drove 10.19 fF in 56.26 ps with it and 0.19 fF
in 28.44 ps without. The clock-to-output tables run over the capacitance of
the output net, from the pin's own 0.16 to 0.42 fF up to 92.16 fF, so the
level above supplies the load. The transition index of every table runs from
0 ps to the pin's limit, 307 to 320 ps. At the transitions that the
constraints' driver gives at SS (60 ps at ``core_clk``, 10 ps at the data
pins), the SS model reads 459.81 / 446.94 ps to ``cmp_valid`` in place of
450.51 / 437.63, and an ``iss_valid`` hold of 88.98 / 100.63 ps in place of
82.02 / 93.41.

Release 1.1 layout
------------------

On the layout with the spare islands, ``make views-driver-comparison
AS_BUILT=1`` wrote the four models with the drivers kept, and each equals the
flow's own byte for byte. Every difference in its 80 rows is 0.00 ps, for
example the SS late ``core_clk`` to ``cmp_valid`` arc reads 454.75 / 459.15 ps
in both. The views check, which fails a model whose session read a
``set_driving_cell`` line, was run on that driver set and failed as it should::

   FAIL build/albite_eu/views_driver/albite_eu_SS_read.sdc: the model was written with 218 driving cell lines, which add their delay to every arc

Not checked
-----------

The first comparison of OpenROAD's models stopped because they have no early
arcs, so the script was given a kind of arc that reads the late table alone
(``late``). The target ran only with ``AS_BUILT=1``. Without it, it would
rebuild the layout stages first, which its dry run showed and which was not
run. ``make views`` and the views check were not run on the new sets, the
models of later layouts were not compared, and there is no TT model. The
OpenROAD cross-check covered the ``func`` SS model only. No level above
exists, so flat timing against these models was not run beyond the
one-instance top.
