Runs
====

One row for each run that decided something. Timing is at SS in the ``func``
mode unless a row says otherwise. Each run's record is the ``.rst`` file of its
name in this folder.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 10 10 10 10 10 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `placement-1 <placement-1.rst>`_
     - 965c354
     - detailed placement
     - +44.6
     - 0
     - not timed
     - 0
     - not run
     - 5,702
   * - `route-1 <route-1.rst>`_
     - c004a49
     - GDS, sign-off subset
     - +52.5
     - 0
     - +7.6
     - 0
     - 1,139 in 2 rules
     - not kept
   * - `signoff-1 <signoff-1.rst>`_
     - 1cde9bb
     - whole sign-off
     - +55.4
     - 0
     - +7.6
     - 0
     - 0
     - 6,224
   * - `signoff-2 <signoff-2.rst>`_
     - adbe06d
     - whole sign-off, PASS
     - +55.4
     - 0
     - +7.6
     - 0
     - 0
     - 6,224
   * - `signoff-3 <signoff-3.rst>`_
     - 08fef50
     - whole sign-off, faults item failed
     - +59.3
     - 0
     - +8.2
     - 0
     - 0
     - 5,922
   * - `release-1.0 <release-1.0.rst>`_
     - 1e6c721
     - clean checkout to whole sign-off, PASS
     - +59.3
     - 0
     - +8.2
     - 0
     - 0
     - 5,922
   * - `views-driver <views-driver.rst>`_
     - 1e6c721, 6653282
     - timing models with and without input drivers
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
   * - `signoff-4 <signoff-4.rst>`_
     - 6653282
     - whole sign-off with spare islands, PASS
     - +81.5
     - 0
     - +7.7
     - 0
     - 0
     - 6,080
   * - `release-1.1 <release-1.1.rst>`_
     - ec1cc1e
     - clean checkout to whole sign-off with --release, PASS
     - +81.5
     - 0
     - +7.7
     - 0
     - 0
     - 6,080
   * - `eco-trial-1 <eco-trial-1.rst>`_
     - 6653282, af10d8a
     - metal-only trial and whole sign-off, record failed
     - +81.5
     - 0
     - +7.7
     - 0
     - 0
     - 6,080
   * - `revision-register-1 <revision-register-1.rst>`_
     - a18cac0
     - metal-only change of function, own checks, early sign-off subset
     - +81.5
     - 0
     - +7.6
     - 0
     - not run
     - 6,080
   * - `signoff-5 <signoff-5.rst>`_
     - ccadfa7
     - whole sign-off of the change with --record, PASS
     - +81.5
     - 0
     - +7.6
     - 0
     - 0
     - 6,080
   * - `release-1.2 <release-1.2.rst>`_
     - a3cec9e
     - clean checkout to whole sign-off of the change with --release, PASS
     - +81.5
     - 0
     - +7.6
     - 0
     - 0
     - 6,080
   * - `power-recovery-1 <power-recovery-1.rst>`_
     - 07a53bc
     - layouts to GDS with SRAM clock plans and hold cells, flow's timer
     - +43.3
     - 0
     - +8.9
     - 0
     - not run
     - not kept
   * - `signoff-6 <signoff-6.rst>`_
     - b488b55
     - whole sign-off of release 1.3 with --record, PASS
     - +56.8
     - 0
     - +10.0
     - 0
     - 0
     - 6,006
   * - `eco-trial-2 <eco-trial-2.rst>`_
     - b488b55
     - metal-only trial on the release 1.3 layout, ``frozen`` only
     - not run
     - not run
     - not run
     - 0
     - not run
     - 6,006
   * - `release-1.3 <release-1.3.rst>`_
     - 99c2e24
     - clean checkout to whole sign-off with --release, PASS
     - +56.8
     - 0
     - +10.0
     - 0
     - 0
     - 6,006

   * - `grade-1100-1 <grade-1100-1.rst>`_
     - cd96760, d1c653b, 1aa7465
     - five layouts of the 1.1 GHz grade to GDS, flow's timer
     - +23.3
     - 0
     - +10.5
     - 0
     - not run
     - not kept
   * - `signoff-7 <signoff-7.rst>`_
     - d1c653b, 7b9954c
     - whole sign-off of the 1.1 GHz grade, electrical failed
     - +29.4
     - 0
     - +10.3
     - 0
     - 0
     - not kept
   * - `eco-trial-3 <eco-trial-3.rst>`_
     - 1aa7465
     - metal-only trial on the 1.1 GHz grade, ``frozen`` only
     - not run
     - not run
     - not run
     - 0
     - not run
     - 6,157
   * - `signoff-8 <signoff-8.rst>`_
     - 1aa7465, 3b3e5e8
     - whole sign-off of the 1.1 GHz grade with --record, PASS
     - +24.8
     - 0
     - +10.5
     - 0
     - 0
     - 6,157

   * - `release-1.4 <release-1.4.rst>`_
     - 6cd2389, 035ec2d
     - clean checkout of both grades to whole sign-off with --release, PASS;
       1.1 GHz DRC window check failed, passed when re-run with its fix
     - +56.8, +24.8
     - 0
     - +10.0, +10.5
     - 0
     - 0
     - 6,006, 6,157

   * - `floorplan-portrait-1 <floorplan-portrait-1.rst>`_
     - d4c7c8b
     - rows and columns of banks on the portrait slot to GDS, flow's timer;
       rows kept
     - +41.7, +19.3
     - 0
     - +10.2, +9.4
     - 0
     - not run
     - not kept
   * - `portrait-1 <portrait-1.rst>`_
     - d4c7c8b, 0742d2c
     - four layouts of the portrait derivative and an SRAM clock trial to
       GDS, flow's timer
     - +61.8
     - 0
     - +10.6
     - 0
     - not run
     - not kept
   * - `signoff-9 <signoff-9.rst>`_
     - 5eda55e
     - whole sign-off of the portrait derivative with --record, PASS
     - +68.5
     - 0
     - +10.5
     - 0
     - 0
     - 6,026
   * - `eco-trial-4 <eco-trial-4.rst>`_
     - 5eda55e
     - metal-only trial on the portrait derivative, ``frozen`` only
     - not run
     - not run
     - not run
     - 0
     - not run
     - 6,026

   * - `release-1.5 <release-1.5.rst>`_
     - 236d7f4
     - clean checkout of the two grades and the derivative to whole sign-off
       with --release, PASS; own checks PASS
     - +56.8, +24.8, +68.5
     - 0
     - +10.0, +10.5, +10.5
     - 0
     - 0
     - 6,006, 6,157, 6,026
   * - `signoff-10 <signoff-10.rst>`_
     - a243280 and a working tree
     - whole sign-off of the 1.0 GHz grade on a first form of the mend,
       crossings and sdc failed
     - +48.9
     - 0
     - +7.3
     - 0
     - 0
     - 5,996
   * - `mend-1 <mend-1.rst>`_
     - 248d865, 69291a0, 749d71f
     - tests before and after the RTL mend; the three configurations to GDS
       (flow's own figures)
     - +59.6, +26.4, +22.6
     - 0
     - +10.0, +10.3, +10.5
     - 0
     - not run
     - not kept
   * - `signoff-11 <signoff-11.rst>`_
     - 90089a2, 5421cf8
     - whole sign-off of the 1.0 GHz grade with --record, PASS
     - +69.2
     - 0
     - +9.5
     - 0
     - 0
     - 5,981
   * - `signoff-12 <signoff-12.rst>`_
     - 749d71f, 5421cf8
     - whole sign-off of the 1.1 GHz grade with --record, PASS
     - +34.1
     - 0
     - +9.7
     - 0
     - 0
     - 6,119
   * - `signoff-13 <signoff-13.rst>`_
     - 749d71f, 5421cf8
     - whole sign-off of the portrait derivative with --record, PASS
     - +30.4
     - 0
     - +10.4
     - 0
     - 0
     - 6,019
   * - `release-1.6 <release-1.6.rst>`_
     - bddc4ce, 0e0e7d0
     - clean checkout of the three configurations to whole sign-off with
       --release: on bddc4ce every sign-off PASS and the 1.1 GHz grade's
       DRC window check FAIL; on 0e0e7d0 PASS, own checks PASS
     - +69.2, +34.1, +30.4
     - 0
     - +9.5, +9.7, +10.4
     - 0
     - 0
     - 5,981, 6,119, 6,019

WNS, TNS and hold of the routed runs are sign-off's, at its worst mode and
corner, and the flow's own where a row says so. Area is the standard-cell
area without taps, filler and decap; the core is 23,299 um2 in every run of
the grades and 23,385 um2 in those of the derivative.
