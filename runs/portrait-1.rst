portrait-1: placement and route runs of the portrait derivative
===============================================================

The portrait derivative (``albite_eu_portrait``) in the rows arrangement
that run floorplan-portrait-1 kept, taken to GDS four times. Each build was
judged at placement, after the tree and on the final layout by the worst
path of each unit at SS (``make unit-slack``), by bank (``make
bank-paths``), and by its hold cells by class from the tree on (``make
hold-cells``). Slacks are the flow's own (wires estimated before routing,
extracted after).

Builds
------

Build 1 (commit d4c7c8b) is the rows build of floorplan-portrait-1: setup
+41.7 ps at SS, hold +10.2 ps at FF, 1,769 hold cells, 31 under the release
target of 1,800.

Build 2 orders the scan chains by the routed tree's leaf arrivals of
build 1, the lever that cut the 1.1 GHz grade's scan-link hold cells in run
grade-1100-1 (``make scan-arrivals``, the table
``flow/albite_eu_portrait/scan_arrivals.tcl``). Here it left the shift
cells at 602 and the functional ones rose by 30 with the new routes, so the
count rose to 1,798. Setup rose to +61.8 ps.

The SRAM clock pins of build 2 led the latest sink by 56.9 ps at SS, against
66.3 ps in the 1.0 GHz grade, and the derivative had 565 hold cells in front
of SRAM inputs against 470 in the 1.0 GHz grade. Two attempts to plan the
pins earlier followed (``macro_clock_lead``, 62 ps in the block):

* Build 3, a lead of 67 ps, gave build 2's layout: no tap lies between a
  gate behind its own BUFx6f on the centre net (216 to 228 ps planned) and
  a gate on the centre net itself (202 to 218 ps planned), and the larger
  buffers come earlier than the floor.
* A trial at 72 ps (build folder ``exp_lead72``) put every gate on the
  centre net. The SRAM pins then led the latest sink by 73.3 ps at SS,
  beyond the bar of 70 ps (``check_clock_tree`` failed), and although the
  SRAM input cells fell from 565 to 455, the shift cells rose from 602 to
  649 and the total to 1,828.

Build 4 is build 2 again from the committed settings (the block's lead, the
derivative's scan-arrival table) and is the derivative's layout.

.. code-block:: text

   build                    all   func   sram  shift   setup SS   hold FF   SRAM lead SS
   1 (rows)               1,769  1,162    546    602     +41.7     +10.2        -
   2, 3, 4 (arrivals)     1,798  1,192    565    602     +61.8     +10.6      56.9
   trial, lead 72 ps      1,828  1,168    455    649     +42.7     +10.4      73.3 (over 70)

The SRAM cells are counted among the functional ones.

Hold cells of build 4 by stage:

.. code-block:: text

   stage             all   func   sram  shift   both  scan_enable
   clock_tree       1097    696    450    401      0            0
   global_route     1723   1159    555    560      4            0
   eco, final       1798   1192    565    602      4            0

By unit
-------

Worst setup slack by unit at SS of build 4 against the 1.0 GHz grade's
layout (release 1.3, rebuilt), at placement, after the tree and final:

.. code-block:: text

   unit              1.0 place  portrait   1.0 tree  portrait  1.0 final  portrait
   lanes                 +45.5     +62.0      +47.3     +25.8      +49.6     +61.8
   banks                 +28.9     +62.5      +55.0     +49.5      +66.7     +88.6
   collector             +39.5     +69.6      +57.1     +73.5      +57.2     +98.5
   read crossbar         +67.2     +97.2      +48.7     +59.3      +49.5     +92.3
   fill                 +114.0     +85.0      +73.3     +60.5      +69.2     +67.1
   read-out             +107.9    +109.8      +71.2     +56.2      +73.8     +79.5
   registers             +45.1     +71.9     +113.5     +58.8     +125.0    +122.0
   issue                +118.3    +100.6      +97.1     +76.5     +116.1    +114.6
   ports and others     +108.2    +126.7     +100.3     +69.2     +119.8    +153.5

The north port units (fill, read-out) stay the tightest after the lanes, as
in the block: their registers lie below the north banks, 42 um further from
the pins than the 22 um gap between the north pairs would allow.
