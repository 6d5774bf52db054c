mend-1: the starvation and counter-crossing mends, tests and new layouts
=======================================================================

Two faults in the RTL that all three configurations share were mended in
commit 248d865, and a test for each was added in commit 69291a0.

Arbitration. The arbiter loaded ``starving_operand`` in a loop over the
collector entries with a nonblocking ``starving_operand <= starving_operand
| bank_request[r]``. Each assignment read the register's old value, so only
the last waiting entry in index order took effect, ORed onto the bits of the
cycle before, and the collector's ``entry_starving`` (``age[e][3]``) stayed
set after an entry's reads were granted. A bank's bit could stick while
nothing read it, which slowed fills into it to one every nine cycles, and an
entry that started waiting below a higher-numbered stale one never got its
bank in, so a fill stream at full rate held that bank for as long as it ran.
The banks of the waiting entries are now ORed in a variable and registered
once, and an entry counts as waited only while a read of it is not granted.

Counter crossing. After a register-port reset the cfg side raised a new
counter request while its synchronizer still showed a low acknowledge that
had been sampled before the core raised the acknowledge of the read that the
reset dropped. The new read then completed on that acknowledge. The cfg side
now waits two cycles after a reset before it raises a request (Albite-EU
specification, Clocks, resets and modes, where the wait is derived from the
crossing bound).

Tests before and after
----------------------

Each new test was run on the RTL of commit a243280 and on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Before the mend
     - After
   * - ``bank_starvation``, ``LANES = 8``, 1.0 and 0.909 ns, and
       ``LANES = 4``
     - BENCH FAIL: instruction 4 completed 122 cycles after acceptance,
       fill rate 0.111 below 1.000
     - BENCH PASS: the five FMAs completed 25, 27, 30, 32 and 25 cycles after
       acceptance, fill rate 1.000
   * - ``make test-counter-crossing`` (468 cases)
     - FAIL, 157 misses, first ``0x03 read 41 (0x00000029), expected 0``
     - PASS, 0 misses
   * - the same sweep without delays
     - PASS
     - not run

The counter-crossing test also fails 157 cases on the mended RTL with
``ack_settle[1]`` stuck at 1, the mutant that sign-off's zero-delay benches
leave alive (run signoff-10). ``bank_starvation`` passes with either half of
the arbitration mend alone, so it shows the fault of the two together and
not each half. Its bank 6 rate check passes on the old RTL too; only bank
5's tells them apart.

Layouts
-------

The RTL change gives every configuration a new netlist, so each was built
from synthesis to GDS. The first builds (on the working tree) showed two
things that the committed flow had to follow:

* The scan-arrival tables of the 1.1 GHz grade and the derivative name clock
  leaves by the buffers of the old tree, so on the new netlist they ordered
  the chains by unrelated arrivals (the derivative then had 1,938 hold
  cells). Each table was written again as its make target intends, from a
  build without it, and the configuration built again with it.
* The derivative's pins were placed by the pin placer, so they moved with
  the netlist (317 pin shapes of its abstract changed). They are now frozen
  at release 1.5's abstract by a table, as the block's are at release 1.2's
  (``make pin-places GRADE=albite_eu_portrait``), and its abstract equals
  release 1.5's again.

Hold cells by class on the final layouts, with the flow's own slacks:

.. code-block:: text

   build                               all   func   sram  shift   setup SS   hold FF
   1.0 GHz                           1,582  1,033    551    549     +59.6     +10.0
   1.1 GHz, without its table        1,712  1,176    521    533         -         -
   1.1 GHz, with the new table       1,639  1,130    467    508     +26.4     +10.3
   portrait, old pins, stale table   1,938  1,290    607    638     +38.4      +9.9
   portrait, frozen pins, no table   1,552  1,003    516    545     +38.6     +11.5
   portrait, frozen pins, new table  1,530    996    492    532     +22.6     +10.5

The SRAM cells are counted among the functional ones. The last row of each
configuration is its layout. Release 1.5's layouts had 1,723, 1,650 and 1,798.
The clock check on those layouts at SS:

.. code-block:: text

   configuration   earliest   latest    skew   SRAM pins       SRAM lead
   1.0 GHz            212.7    260.7    48.0   212.7 to 219.5       48.0
   1.1 GHz            200.6    257.2    56.6   200.6 to 206.9       56.6
   portrait           200.0    258.0    58.0   200.0 to 202.8       58.0

The sign-off of each layout is in runs signoff-11 (1.0 GHz), signoff-12
(1.1 GHz) and signoff-13 (portrait).
