Runs
====

Every run below is ORFS with the project's hooks, 8 threads, OR_SEED 7, at the commit named. WNS and TNS are func setup at ss_100C_1v60 with placement parasitics and an ideal clock; hold is at ff_n40C_1v95. Cell counts exclude taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - std-cell area (um2)
     - note
   * - synth-compare
     - a14c5bf
     - synthesis
     - see record
     -
     -
     -
     -
     -
     - four synthesis variants, record synth.rst
   * - place-1
     - a14c5bf
     - detailed placement
     - -7.75
     - -98.4
     - 0.13
     - not run
     - not run
     - 518,841
     - control region as a placement group; record place.rst
   * - place-2
     - a14c5bf
     - detailed placement
     - +0.265
     - 0
     - 0.12
     - 1,354 (trial global route)
     - not run
     - 472,098
     - region applied after global placement; no scan flip-flops
   * - place-3
     - a14c5bf
     - detailed placement
     - -0.30
     - -12.6
     - not read
     - not run
     - not run
     - 578,331
     - scan flip-flops; utilization 44.6% at floorplan, over the macro plan's width
   * - place-4
     - 4984fb7
     - detailed placement
     - +0.01
     - 0
     - 0.148
     - not run
     - not run
     - 576,405
     - weight band 85 um west, core 2,764 x 1,980 um, utilization 45.9% at floorplan
