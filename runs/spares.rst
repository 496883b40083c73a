Run spares-1: the base revision with spare cells
================================================

Run spares-1 is flow variant ``spares`` (release 1.1's base revision) at 8 threads. Synthesis, floorplan and global placement are those of route-4, whose inputs up to global placement are unchanged, so the run started from route-4's global placement, copied in as ``3_3_place_base.odb`` with its chain list. Every later step ran as the Makefile runs it, by hand and one after another, from ``flow/spares.tcl`` to the GDS (commit 47febb5, then 79b2ec5 for the extra repair pass).

Spare cells
-----------

``flow/spares.tcl`` found the revised revision's patch on the placed database with the ECO's own patch finder (127 cells, 3 registers, 60 nets read) and placed the spares around the places that the ECO would give the patch's cells.

::

    [INFO FLW-0961] Spares: the patch has 127 cells and 3 registers.
    [INFO FLW-0963] Spares: 60 buffers beside the drivers of the 60 nets that the patch reads.
    [INFO FLW-0964] Spares: 19 sprinkle clusters of 13 cells on 20 sites.
    [INFO FLW-0969] Spares: 6 flip-flops near the change and 39 in the chains elsewhere; chains of 858, 858, 858, 858, 858, 858, 858, 858.
    [INFO FLW-0970] Spares: 150 tie cells hold 1317 spare inputs.
    [INFO FLW-0973] Spares: placed on free sites, at most 46.8 um from their starts.
    [INFO FLW-0971] Spares: 812 cells, 5558 um2 (1.20% of 67482 placed cells); read buffers at most 12.8 um from their drivers.

.. list-table::
   :header-rows: 1

   * - region
     - spares
     - content
   * - control region
     - 384
     - every kind that eco-5 added, at least twice its count, beside the patch's places, and multiplexers, XOR and XNOR gates, AND/OR gates, buffers, inverters, diodes and free tie cells; tie cells of the region's bins
   * - beside read-net drivers
     - 60
     - one ``buf_4`` beside the driver of each net that the patch reads
   * - rest of the core
     - 368
     - 19 clusters of 13 (``inv_1``, ``inv_2``, ``buf_2``, ``buf_6``, ``nand2_1``, ``nor2_1``, ``nand3_1``, ``a21oi_1``, ``o21ai_0``, ``a22oi_1``, ``xor2_1``, ``mux2_1``, ``diode_2``), 39 scan flip-flops (26 with reset, 13 with set) spread along the chains, and their tie cells

Three things went wrong on the way, each found in the step's log:

- The detailed placer crashed (signal 11 in ``PlacementDRC::checkPadding``) whenever it searched sites for the spares with the tie cells' padding set, with or without the other cells locked. Without the padding it ran, and with the padding set again afterwards it crashed once more. The step now places the spares with its own row search, on free sites with a free site each side of every tie cell.
- ``check_placement`` in a session of its own reports every cell off its site (67,118 on route-4's own global placement too), so the step leaves the check to the flow's detailed placement, which found no violation.
- The flow's detailed placement moved the spares by up to 119 um (median 41 um) while it legalised the repair's buffers in the crowded control region, so the read buffers no longer stood beside their drivers. Spares are now fixed; after that run they had not moved at all.

The floorplan check on the placed database passes 72 of 72, with the spares' area counted (``utilization/spares``: 46.02% with 812 spare cells, against 45.91% without). The scan shift simulation passes on it (8 chains of 858).

The layout
----------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock tree
     - 513 leaves, 71 clock gates with 384 clones, median register arrival 2.590 ns (route-4: 511 leaves, 2.546 ns)
   * - global route
     - no overflow; setup WNS +1.210 ns before the antenna repair, +1.139 ns after it (route-4: +1.172 and +1.125)
   * - detailed route
     - 74 minutes, 0 violations
   * - repair round
     - first pass from +0.468 ns and 172 slew pins to 0; second pass +0.517 ns, 3 cells resized, 11 added; antenna rounds 20 and 4 diodes
   * - after the antenna rounds
     - setup +0.499 ns, hold +0.101 ns at ff, 41 slew pins over (two nets, see below)
   * - extra repair pass
     - 2 buffers, 2 nets rerouted; setup +0.499 ns, hold +0.101 ns, slew 0, capacitance 0

The antenna rounds left two long nets over their slew limit, each with 18 or 21 antenna diodes from global routing, driven by a ``buf_16`` and reaching an SRAM pin buffer (``act_store/g_row[1].sram/net11128`` and ``net11859``, 1.058 ns against 1.0). Route-4 had none after the same rounds. In variant ``spares`` the repair pass now runs once more on the filled database without its filler (``flow/unfill.tcl``), followed by the antenna rounds and the filler again. That pass split both nets with a ``buf_8`` each.

Sign-off
--------

``signoff run signoff/huningue.toml -D variant=spares -j 7 --record`` at commit 79b2ec5, 11:37 to 12:34 (57 minutes), beside the metal ECO::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 3 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        15 of 15 items passed, 23 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  coverage     3 of 3 items passed, 31 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  crossings    4 of 4 items passed, 167 s
    PASS  grid         7 of 7 items passed, 291 s
    PASS  rtl          6 of 6 items passed, 332 s
    PASS  antenna      1 of 1 items passed, 372 s
    PASS  parasitics   3 of 3 items passed, 408 s
    PASS  electrical   19 of 19 items passed, 408 s
    PASS  slack        45 of 45 items passed, 412 s
    PASS  corners      12 of 12 items passed, 419 s
    PASS  placement    4 of 4 items passed, 448 s
    PASS  exceptions   3 of 3 items passed, 587 s
    PASS  constrained  19 of 19 items passed, 587 s
    PASS  clocks       10 of 10 items passed, 588 s
    PASS  sdc          20 of 20 items passed, 588 s
    PASS  macros       11 of 11 items passed, 593 s
    PASS  gatesim      24 of 24 items passed, 618 s
    PASS  mutants      2 of 2 items passed, 759 s
    PASS  power        3 of 3 items passed, 779 s
    PASS  routing      6 of 6 items passed, 875 s
    PASS  ir           2 of 2 items passed, 1035 s
    PASS  lvs          11 of 11 items passed, 1756 s
    PASS  drc          3 of 3 items passed, 3228 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS huningue: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 16 recorded figures were kept apart from runs/signoff.csv until release 1.1 passed on both levels (metal-4); since then they stand in runs/signoff.csv, and release 1.0's rows in runs/signoff_1.0.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4 (release 1.0)
     - spares-1
   * - setup WNS func ss / tt / ff (ns)
     - +0.728 / +2.732 / +3.255
     - +0.499 / +2.565 / +3.166
   * - hold WNS ss / tt / ff (ns)
     - +0.466 / +0.218 / +0.096
     - +0.506 / +0.218 / +0.101
   * - shift setup ss / tt / ff (ns)
     - +4.705 / +7.162 / +8.196
     - +4.939 / +7.280 / +8.252
   * - placed cells, cell area (um2)
     - 75,240, 554,190
     - 76,194, 560,640
   * - wire length (um)
     - 3,780,278
     - 3,793,967
   * - power at tt (mW), IR drop
     - 191.0, 0.059%
     - 191.4, 0.059%
   * - clock insertion ss / tt / ff (ns), own report with the sign-off's SPEF
     - 2.627 / 1.502 / 1.030
     - 2.655 / 1.512 / 1.040

The worst setup path at ss is the same as route-4's, from ``advance_ctrl/advance_result`` to an activation SRAM's ``csb1`` in 28 stages, 70% of its delay in buffers and inverters (runs/critical_paths_spares.txt); it lost 0.23 ns, 0.19 ns of it in data delay (0.17 ns in wires) and 0.05 ns in clock skew between launch and capture. The cause of the longer wires was not traced.

The own checks on the final database (commit a18cd13, as mk/signoff.mk runs them): four-state reset XCHECK PASS; SCAN SHIFT PASS, 8 chains of 858; CLOCK REPORT PASS, 7,493 sinks, clock-path slew 0.214 ns at ss; CRITICAL PATHS PASS; floorplan check 72 of 72, with ``utilization/spares`` at 46.02%.

Hand-off views
--------------

``make -k -j 2 handoff HANDOFF_REVISION=base FLOW_VARIANT=spares HANDOFF=build/handoff-1.1`` on spares-1's final database (with ``-o`` on its final database and GDS, since the make would otherwise rebuild the variant from dates) wrote every view in 3 minutes. The LEF carries 81 ``ANTENNAGATEAREA`` and 114 ``ANTENNADIFFAREA`` figures and passes its check; apart from those lines it equals release 1.0's base LEF, and the pin order equals release 1.0's but for its comment line (the database it was read from). Each timing model's session reports 1,062 unannotated drivers, against 366 on route-4: ``report_parasitic_annotation -report_unannotated`` on the ss SPEF lists only pins without a net, the SRAMs' unused ``dout`` pins, the spare cells' open outputs and the tie cells' unused outputs, so every net that drives a load has its parasitics.
