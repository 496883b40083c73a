Huningue-SSA release history
============================

Releases 1.0 and 1.1 close the block at 75 MHz (13.333 ns) at ss_100C_1v60 with 5% OCV, as the levels ``huningue`` and ``huningue_eco``. Release 2.0 closes the same function at 83.3 MHz (12.0 ns) as the levels ``huningue_83`` and ``huningue_83_eco``, and it replaced release 1.1 as the released design. The figures of release 2.0 are kept in the README.

The kit has a typical view only of both SRAM macros, which every release's flow and sign-off read at ss, tt and ff with a 10% derate. In every release below, the figures of paths that start or end at an SRAM pin are therefore estimates at ss and ff, and so is the SRAM share of the power.

Release 1.0's recorded figures are in ``runs/signoff_1.0.csv``. Until release 1.1 they were kept in ``runs/signoff.csv``. Release 1.1's recorded figures are in ``runs/signoff.csv`` beside release 2.0's.

Rebuilding an older release
---------------------------

An older release is rebuilt from a checkout of its own commit (b432407 for release 1.1, 34718d4 for release 1.0) with ``make signoff`` and then ``make release``, as the README of that commit says. The lock now also holds the grade's limits files, which those commits lack, so the sign-off's lock check fails on both levels of such a checkout. The locked limits files must therefore be copied into the checkout before the build.

We checked this on a checkout of b432407. ``signoff run signoff/huningue.toml --only lock`` and the same run for ``signoff/huningue_eco.toml`` failed on the two missing grade limits files (2 of 122 locked files), and both passed once the locked limits files were copied in (``runs/grade83.rst``).

Releases 1.0 and 1.1 side by side
---------------------------------

Each column comes from that level's sign-off.

.. list-table::
   :header-rows: 1

   * -
     - release 1.0 base
     - release 1.0 revised
     - release 1.1 base
     - release 1.1 revised
   * - run
     - route-4
     - eco-5 (placed ECO)
     - spares-1
     - metal-4 (metal-only ECO)
   * - verdict
     - SIGNOFF PASS, released
     - SIGNOFF PASS, released
     - SIGNOFF PASS, released
     - SIGNOFF PASS, released
   * - setup WNS func ss / tt / ff (ns)
     - +0.728 / +2.732 / +3.255
     - +0.730 / +2.727 / +3.251
     - +0.499 / +2.565 / +3.166
     - +0.499 / +2.560 / +3.163
   * - hold WNS ss / tt / ff (ns)
     - +0.466 / +0.218 / +0.096
     - +0.466 / +0.219 / +0.096
     - +0.506 / +0.218 / +0.101
     - +0.506 / +0.218 / +0.101
   * - shift setup ss / tt / ff (ns)
     - +4.705 / +7.162 / +8.196
     - +4.705 / +7.162 / +8.196
     - +4.939 / +7.280 / +8.252
     - +4.939 / +7.280 / +8.252
   * - cells placed, cell area
     - 75,240, 554,190 um2
     - +136 added, 60 removed
     - 76,194 (812 spares), 560,640 um2
     - 0 added, moved, removed or resized
   * - ECO
     -
     - 136 added, 0 moved, 0 resized, 60 removed, 379 nets rerouted
     -
     - 0 added, 0 moved, 0 resized, 0 removed (frozen base_layers passes); 130 spares and 2 spare diodes used, 393 nets rerouted
   * - power at tt, IR drop
     - 191.0 mW, 0.059%
     - 191.1 mW, 0.059%
     - 191.4 mW, 0.059%
     - 191.4 mW, 0.059%
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean
   * - commit
     - 34718d4
     - 34718d4
     - a18cd13 (record), b432407 (release)
     - d6ce4e9 (record), b432407 (release)

Release 1.0
-----------

Release 1.0 is released at commit 34718d4. Its base revision is run route-4, and its revised revision is run eco-5, a placed ECO that adds and removes cells.

Both revisions are signed off:

- Base revision. ``signoff run signoff/huningue.toml --record`` gives SIGNOFF PASS on run route-4, with 28 checks passing and lock, frozen, rebuilt, levels and faults not applicable, and the record is written. Route-4 is a ``make signoff`` in a clean checkout with an empty build folder (commit 598aa4e, restarted at 807190b before the repair round, see ``runs/route4.rst``). The project's own checks pass on the same database.
- Revised revision. ``signoff run signoff/huningue_eco.toml --record`` gives SIGNOFF PASS on run eco-5, with 29 checks passing and lock, rebuilt, levels and faults not applicable, and the record is written. Eco-5 is the ECO of route-4's signed-off database in the same checkout. Its commit 295a6d1 reran the ECO's timing, antenna and finish steps on the patched database of the make's own ECO (eco-4), and its sign-off ran at commit 752b532. The project's own checks pass on it (``runs/revision.rst``).

Both levels are released. ``signoff run --release`` on each gives SIGNOFF PASS at commit 34718d4, the release commit, with 29 checks passing on the base level and 30 on the revised level (``runs/release.rst``).

The whole base flow of route-4 took 2 hours 46 minutes.

.. figure:: ../runs/6_final.png
   :width: 70%
   :alt: routed layout of run route-4

   Final database of run route-4, the base revision's sign-off run (``make picture PICTURE_STAGE=6_final``). The activation SRAMs are in the west, the weight band in the north, the array in blue, the drain in green, reorder and the result port in purple, and the control region in red and orange. The buffers and tie cells beside every SRAM pin show in orange along the macro edges.

.. figure:: ../runs/6_final_eco.png
   :width: 70%
   :alt: routed layout of run eco-5

   Final database of run eco-5 (``make eco-picture``). The cells that the ECO added are the black squares. They are in the control region, except for a lock-up latch and a diode where a new register joins a chain in the array.

Base revision (route-4)
~~~~~~~~~~~~~~~~~~~~~~~

Figures come from the sign-off of run route-4 unless the last column names another run. The run is the ``make signoff`` at the commits above, and the sign-off itself ran at commit 74e5cf4 (``signoff run signoff/huningue.toml -j 8 --record``, 47 minutes, recorded in ``runs/signoff.csv``, whose release 1.0 rows are now ``runs/signoff_1.0.csv``). The records are ``runs/route4.rst`` for route-4, ``runs/route3.rst`` for route-3, ``runs/revision.rst`` for the revised revision and ``runs/release.rst`` for release 1.0.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - state
     - run
   * - throughput, workload K=32 P=4
     - 48.0 MACs/cycle
     - 48.0
     - met
     - route-4 sign-off, bench
   * - bench on RTL, synthesized and final netlists
     - all runs pass
     - 15 of 15 on RTL, gatesim 24 of 24
     - met
     - route-4 sign-off
   * - coverage
     - 90% lines and branches
     - 100% lines, 98.9% branches
     - met
     - route-4 sign-off
   * - mutants
     - 85% of 30, 70% of 20 control
     - 96.7%, 95%; the two survivors are proved equivalent (make formal)
     - met
     - route-4 sign-off, make formal
   * - equivalence and RTL match of the final netlist
     - proved
     - passes (with scan_en = 0)
     - met
     - route-4 sign-off
   * - setup, func and shift, every corner
     - no negative slack
     - worst +0.728 ns (func, ss_100C_1v60); tt +2.732, ff +3.255; shift ss +4.705, tt +7.162, ff +8.196; TNS 0
     - met
     - route-4 sign-off
   * - hold, func and shift, every corner
     - no negative slack
     - worst +0.096 ns (ff_n40C_1v95); ss +0.466, tt +0.218
     - met
     - route-4 sign-off
   * - slew, capacitance, port buffers
     - Liberty and SDC limits; a buffer at each switching port
     - none over at any corner (route-3: 305 slew and 2 capacitance pins at ss); every port buffered
     - met
     - route-4 sign-off
   * - antennas
     - none
     - none
     - met
     - route-4 sign-off
   * - clock insertion
     - at most 3.0 ns at every corner
     - 2.63 ns at ss (mean 2.39), 1.50 at tt, 1.03 at ff; skew 0.48 ns at ss (hand-off SPEF of each corner; 2.69 ns at ss on global-route estimates in the make's own run)
     - met
     - route-4, ``make clock-report``
   * - clock-pin slew, port-register skew
     - 150 ps at tt, 0.5 ns
     - 138 ps, 0.25 ns
     - met
     - route-4 sign-off
   * - clock-path slew (SDC)
     - 0.25 ns
     - 0.225 ns at ss, 0.138 at tt (SPEF)
     - met
     - route-4, ``make clock-report``
   * - static IR drop
     - at most 3% per rail, 8 mW per SRAM
     - 0.06% on VDD (1.06 mV), fed over the met5 pins
     - met
     - route-4 sign-off
   * - power, func workload at 75 MHz, tt
     - figure only
     - 191.0 mW (SRAMs 102.0 mW, clock 19.9 mW)
     -
     - route-4 sign-off
   * - routing, grid, placement, macros
     - clean
     - pass
     - met
     - route-4 sign-off
   * - DRC, LVS
     - clean
     - DRC: 0 markers (density rules not judged); LVS clean with the SRAMs as black boxes
     - met
     - route-4 sign-off
   * - die area
     - 5,510,000 to 5,630,000 um2
     - 5,571,416 um2 (2,784.26 x 2,001.04 um)
     - met
     - route-4 sign-off
   * - scan
     - 8 chains within one register, 25 MHz shift
     - 8 chains of 852 to 853, 156 lock-up latches; shift simulation passes on the final database
     - met
     - route-4, ``make scan-sim``
   * - utilization at floorplan
     - 46%
     - 45.91%, core 2,764 x 1,980 um (1.40 to 1, see the specification's floorplan)
     - met
     - route-4, ``make check-floorplan`` (71 of 71)
   * - cells (estimate 37,000)
     - estimate only
     - 63,380 synthesized, 75,240 placed
     - see note
     - route-4 sign-off

Revised revision (eco-5)
~~~~~~~~~~~~~~~~~~~~~~~~

Figures come from the revised level's sign-off of run eco-5, the ECO of route-4's signed-off database, unless the last column names another run. The sign-off is ``signoff run signoff/huningue_eco.toml -j 8 --record`` at commit 752b532 (49 minutes, recorded in ``runs/signoff.csv``, now ``runs/signoff_1.0.csv``). The record is ``runs/revision.rst``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - state
     - run
   * - bench on the revised RTL and on the ECO's final netlist, every base case and nine revised cases
     - all runs pass
     - 15 of 15 on RTL, gatesim 24 of 24
     - met
     - eco-5 sign-off
   * - throughput
     - 48.0 MACs/cycle
     - 48.0
     - met
     - eco-5 sign-off
   * - layer switch, same two-layer stream
     - figure only
     - 84 cycles (base revision 341)
     -
     - eco-5 and route-4 sign-offs
   * - coverage, mutants
     - as the base revision
     - 100% lines, 98.9% branches; 96.7% and 95%
     - met
     - eco-5 sign-off
   * - equivalence and RTL match of the ECO's final netlist
     - proved
     - pass (with scan_en = 0)
     - met
     - eco-5 sign-off
   * - ECO size
     - at most 200 cells added or moved
     - 136 added, 0 moved, 0 resized, 60 removed, 379 nets rerouted (the ECO stage counts 139 added, with its 3 antenna diodes)
     - met
     - eco-5 sign-off
   * - frozen ports, pins, pin order, outline, clock tree
     - unchanged but the listed new sinks
     - 0 changes
     - met
     - eco-5 sign-off
   * - setup, func and shift, every corner
     - no negative slack
     - worst +0.730 ns (func, ss); tt +2.727, ff +3.251; shift ss +4.705, tt +7.162, ff +8.196; TNS 0
     - met
     - eco-5 sign-off
   * - hold, every mode and corner
     - no negative slack
     - worst +0.096 ns (ff); ss +0.466, tt +0.219
     - met
     - eco-5 sign-off
   * - slew and capacitance
     - as the base revision
     - none over at any corner (eco-4: 1 slew pin at 1.02 ns)
     - met
     - eco-5 sign-off
   * - antennas, routing, grid, placement, macros
     - clean
     - pass
     - met
     - eco-5 sign-off
   * - DRC, LVS
     - clean
     - DRC 0 markers (density rules not judged); LVS clean with the SRAMs as black boxes
     - met
     - eco-5 sign-off
   * - static IR drop, power
     - 3% per rail; power figure only
     - 0.059% on VDD; 191.1 mW at tt
     - met
     - eco-5 sign-off
   * - die area
     - 5,510,000 to 5,630,000 um2
     - 5,571,416 um2 (the base revision's outline)
     - met
     - eco-5 sign-off
   * - scan, reset, clock, floorplan on the ECO layout
     - as the base revision
     - scan shift 8 chains of 852 to 853; four-state reset passes; insertion 2.627 / 1.502 / 1.030 ns at ss / tt / ff with the hand-off SPEF, clock-path slew 0.238 ns at ss; floorplan check 71 of 71
     - met
     - eco-5, own checks
   * - header take into csb0 and row ready
     - no gate level that matters
     - csb0 paths keep their cells, lose 0.26 to 0.27 ns (worst +3.042 ns); row ready within 0.01 ns
     -
     - ``make header-paths``, route-4 and eco-5
   * - hand-off views
     - same LEF and pin order as the base revision
     - LEF identical, pin order identical but its comment line
     - met
     - eco-5, ``make handoff HANDOFF_REVISION=eco``

Closed in release 1.0
~~~~~~~~~~~~~~~~~~~~~

- The specification, model, RTL and bench of both revisions.
- Coverage and mutants, with the surviving mutants killed by a case or proved equivalent.
- The base revision from a clean checkout to SIGNOFF PASS, with its violations removed at their causes: a buffer or tie cell beside every SRAM pin at placement, scan chains stitched from a port buffer, a slew repair after the antenna diodes at global routing, and a repair round on the routed database whose new nets get estimates and whose router retries a pin without an access point.
- The revised revision by a scripted ECO on that database to SIGNOFF PASS (eco-5). Its last slew pin was removed at its cause. A net that the patch reads, whose driver has no larger size, now carries the patch's loads behind a buffer beside the driver.
- The project's own checks on both layouts.
- Both revisions' hand-off views (``make handoff``, 7 minutes each, see ``runs/route4.rst`` and ``runs/revision.rst``).
- The release, with ``--release`` on both levels at commit 34718d4 (``runs/release.rst``).

Open items and weaknesses of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.0's own figures were made as recorded before. Both levels come from one clean checkout, but not from one uninterrupted ``make signoff`` (``runs/route4.rst``, ``runs/revision.rst``, ``runs/release.rst``).
- The placed ECO moves a read net's patch loads behind a buffer only where the driver cannot be sized up, and no other net needed it on eco-5.

Release 1.1
-----------

Release 1.1 was the released design until release 2.0. ``signoff run --release`` on both of its levels gives SIGNOFF PASS at commit b432407 (``runs/release.rst``), and the hand-off views of both revisions are written. Its base revision carries spare cells (run spares-1), and its revised revision is a metal-only ECO on them (run metal-4). Every target of release 1.0 is kept.

.. figure:: ../runs/6_final_spares.png
   :width: 70%
   :alt: routed layout of run spares-1

   Final database of run spares-1, release 1.1's base revision. The 812 spare cells are the black squares. They are dense in the control region, where the revised revision changes the logic, and stand in 19 clusters over the array and beside registers of every scan chain.

Base revision with spare cells (spares-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures come from the sign-off of run spares-1 unless the last column names another run. The sign-off is ``signoff run signoff/huningue.toml -D variant=spares -j 7 --record`` at commit 79b2ec5 (57 minutes, SIGNOFF PASS with 29 checks passing with the lock, its rows in ``runs/signoff.csv``). The record is ``runs/spares.rst``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - state
     - run
   * - bench, gatesim, coverage, mutants, equivalence, RTL match
     - as release 1.0
     - 15 of 15, 24 of 24, 100% lines and 98.9% branches, 96.7% and 95%, proved
     - met
     - spares-1 sign-off
   * - throughput
     - 48.0 MACs/cycle
     - 48.0
     - met
     - spares-1 sign-off
   * - setup, func and shift, every corner
     - no negative slack
     - worst +0.499 ns (func, ss); tt +2.565, ff +3.166; shift ss +4.939, tt +7.280, ff +8.252; TNS 0
     - met
     - spares-1 sign-off
   * - hold, every mode and corner
     - no negative slack
     - worst +0.101 ns (ff); ss +0.506, tt +0.218
     - met
     - spares-1 sign-off
   * - slew, capacitance, antennas, routing, grid, placement, macros
     - clean
     - pass
     - met
     - spares-1 sign-off
   * - clock-pin slew, port-register skew
     - 150 ps at tt, 0.5 ns
     - 122 ps, 0.25 ns
     - met
     - spares-1 sign-off
   * - clock insertion
     - at most 3.0 ns at every corner
     - 2.655 ns at ss (mean 2.447), 1.512 at tt, 1.040 at ff; skew 0.445 ns at ss; clock-path slew 0.214 ns at ss (SDC limit 0.25)
     - met
     - spares-1, own clock report with the sign-off's SPEF
   * - static IR drop, power
     - 3% per rail; power figure only
     - 0.059% (1.06 mV); 191.4 mW at tt
     - met
     - spares-1 sign-off
   * - DRC, LVS
     - clean
     - DRC 0 markers (density rules not judged); LVS clean with the SRAMs as black boxes
     - met
     - spares-1 sign-off
   * - die area
     - 5,510,000 to 5,630,000 um2
     - 5,571,416 um2, release 1.0's outline
     - met
     - spares-1 sign-off
   * - spare cells
     - about 1% of the placed cells; at least twice each kind that eco-5 added, near the change
     - 812 (1.07% of 76,194 placed cells, 5,558 um2): 384 in the control region, a ``buf_4`` within 12.8 um of the driver of each of the 60 nets the revised logic reads, 368 elsewhere (19 clusters, 39 chain flip-flops)
     - met
     - spares-1, runs/spares.rst
   * - utilization at floorplan with the spares
     - about 46%
     - 46.02% (45.91% without)
     - met
     - spares-1, floorplan check
   * - scan
     - 8 chains within one register
     - 8 chains of 858 (45 spare flip-flops among them), 156 lock-up latches; shift simulation passes on the final database
     - met
     - spares-1, own scan shift simulation

Revised revision as a metal-only ECO (metal-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revised revision of release 1.1 is run metal-4, the metal-only ECO (``eco/metal.tcl``, ``eco/metal_timing.tcl``, ``eco/metal_antenna.tcl``) on spares-1's final database, with the scripts of commit d6ce4e9. Its layout and timing steps are those of metal-3, whose scripts differ only in comments. The antenna step, which now ends with a route with the router free, and the finish ran again.

Figures come from its sign-off unless the last column names another run. The sign-off is ``signoff run signoff/huningue_eco.toml -D variant=metal -D base=spares -j 7 --record`` (started 20:53, 52 minutes, SIGNOFF PASS with 30 checks passing with the lock, recorded in ``runs/signoff.csv``). The record is ``runs/metal.rst``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - state
     - run
   * - bench on the revised RTL and on the ECO's final netlist
     - all runs pass
     - 15 of 15 on RTL, gatesim 24 of 24
     - met
     - metal-4 sign-off
   * - throughput, layer switch
     - 48.0 MACs/cycle; layer switch figure only
     - 48.0; 84 cycles for the two-layer stream (base revision 341)
     - met
     - metal-4 sign-off
   * - coverage, mutants, equivalence and RTL match
     - as release 1.0
     - pass
     - met
     - metal-4 sign-off
   * - metal only
     - no cell added, moved, removed or resized
     - 0 added, 0 moved, 0 removed, 0 resized; ``[frozen]`` with ports, pins, pin order, outline, clock tree and base_layers passes (6 of 6); 393 nets rerouted by the sign-off's count (384 on metal-3, 699 on metal-1)
     - met
     - metal-4 sign-off
   * - ECO size
     - at most 200 cells added or moved
     - 0
     - met
     - metal-4 sign-off
   * - new cells on spares
     - each new gate and register on a free spare of its function
     - 130 spares used (125 the exact cell, 5 a larger drive of the family); median 4.5 um from the ECO's own place and 8.7 um from eco-5's cell of the same name; 60 unused cells left in place; 17 pins rewired
     - met
     - metal-4 (the same spares as metal-1 and metal-3)
   * - setup, func and shift, every corner
     - no negative slack
     - worst +0.499 ns (func, ss); tt +2.560, ff +3.163; shift ss +4.939, tt +7.280, ff +8.252; TNS 0
     - met
     - metal-4 sign-off
   * - hold, every mode and corner
     - no negative slack
     - worst +0.101 ns (ff); ss +0.506, tt +0.218
     - met
     - metal-4 sign-off
   * - slew and capacitance
     - as the base revision
     - none over at any corner (electrical 19 of 19)
     - met
     - metal-4 sign-off
   * - antennas
     - none
     - 0 nets over the rule: after the layout step 3 nets that the patch changes (``head_data[0]``, ``head_data[1]``, ``weight_store/write_address[8]``), cleared by one more route, two spare diodes 82 and 98 um away and two more routes
     - met
     - metal-4 sign-off, ECO antenna step
   * - routing
     - clean
     - 0 violations, 0 shorts, 0 opens of 70,275 nets, nothing above met4; the held routes left 5, 4 and 0 router violations and the last route with the router free ended at 0
     - met
     - metal-4 sign-off
   * - DRC, LVS
     - clean
     - DRC 0 markers (density rules not judged); LVS clean with the SRAMs as black boxes (metal-3: 3 shorts, 4 met1 spacing)
     - met
     - metal-4 sign-off
   * - static IR drop, power
     - 3% per rail; power figure only
     - 0.059% (1.06 mV); 191.4 mW at tt
     - met
     - metal-4 sign-off
   * - die area
     - 5,510,000 to 5,630,000 um2
     - 5,571,416 um2, the base revision's outline
     - met
     - metal-4 sign-off
   * - own checks on the revised layout
     - as release 1.0
     - four-state reset passes on the revised RTL; scan shift 8 chains of 858 (chain list unchanged); insertion 2.655 / 1.512 / 1.040 ns at ss / tt / ff, skew 0.445 ns and clock-path slew 0.214 ns at ss; critical paths on record (runs/critical_paths_metal.txt); floorplan check 72 of 72
     - met
     - metal-4, own checks with its sign-off's SPEF
   * - header take into csb0 and row ready
     - no gate level that matters
     - csb0 paths 0.34 to 0.82 ns slower than eco-5's (worst +2.670 ns against +3.042), at most one cell more; row ready within 0.08 ns
     -
     - ``make header-paths``, eco-5 and metal-4 (flow SPEF)

.. figure:: ../runs/6_final_metal.png
   :width: 70%
   :alt: routed layout of run metal-4

   Final database of run metal-4 (``scripts/layout_picture.py`` with the spares that the ECO used and its two diodes marked). The 130 spares that took the revised revision's new gates and registers are the black squares in the control region. The two spare diodes that its antenna step joined (one in the control region, one in the array) are black squares too. The file is byte for byte metal-3's picture, since no cell differs.

The ECO routes the changed nets with every other wire held, in a session of its own from the patched design's DEF (``eco/held_scratch.tcl``), and copies their wires back (``eco/held_route.tcl``). In metal-1 the ECO's router moved the wires of nets that the patch does not change, and 22 of those broke the antenna rule. Most of the moves came from global routing, which removes the detailed wires of nets that it routes again near the change (209 nets). Their wires are now put back from copies. Nets whose wires lie within 0.5 um of a spare to be routed stay free, with guides over their own wires, so that the spares' pins keep an access.

The held routes can leave router violations between held and free wires (on metal-3 three of them were shorts at sign-off). The ECO's antenna step therefore ends with a route with the router free on the whole routed database. On metal-4 that route started from 9 violations and ended at 0.

Closed in release 1.1
~~~~~~~~~~~~~~~~~~~~~

- ``make -j 2 signoff`` no longer races. Each level's own checks follow its sign-off and copy nothing that the sign-off reads.
- The clock report and the critical-path report read the SPEF that each level's sign-off extracted.
- The hand-off LEF gives every signal pin its antenna figures, with a check that fails on a missing one.
- The worst paths of each level are on record (``runs/critical_paths_spares.txt`` for release 1.1's base revision).
- Release 1.1's base revision with its 812 spare cells is signed off (spares-1, SIGNOFF PASS), its own checks pass, and its hand-off views are written.
- Release 1.1's revised revision is a metal-only ECO that routes with every other wire held and ends with a route with the router free. It is signed off on run metal-4 (SIGNOFF PASS with 30 checks, 0 cells added, moved, removed or resized, no net over the antenna rule, and routing, DRC and LVS clean), and its own checks pass.
- Release 1.1 became the default build and is released (``--release`` on both levels at commit b432407, ``runs/release.rst``), with the hand-off views of both its revisions.

Open items and weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The recorded and released figures come from runs made step by step. Spares-1 started from route-4's global placement, and metal-4 reused metal-3's layout and timing steps.
- A clean-checkout ``make -k -j 2 signoff FLOW_VARIANT=spares ECO_VARIANT=metal`` of commit d6ce4e9 (the same design as b432407) then ran without a restart in 4 hours 48 minutes. It gave SIGNOFF PASS on both levels with the lock, its own checks passed, and it reproduced the committed figures except the revised level's wire length (3.80094e+06 against 3.80096e+06 um, ``runs/release.rst``).
- The metal ECO of that checkout is not metal-4 to the wire. The held route left 26 violations instead of 27, and the antenna step joined a third spare diode. The release and its hand-off views are metal-4's. The cause was the base flow's antenna rounds, which named the same 24 diodes in another order (``runs/release.rst``), and both antenna rounds now sort by name. ``--release`` on both levels of that checkout's layouts, brought to commit 35c8a31, gives SIGNOFF PASS too (30 and 31 checks). No hand-off views were written there.
- The metal ECO's held routes left 27 router violations on metal-3's layout step, three of them shorts at its sign-off. The route with the router free that ends the antenna step moves the wires near them, so 266 nets have other wires than on spares-1 in metal-4 (257 in metal-3).
- The held route lets the router move 133 free nets beside the spares.
- The spare diodes stand near the change and in 19 clusters, and the two that the metal ECO joined are 82 and 98 um from their gates.
- The header take into the activation SRAMs' csb0 pins is up to 0.82 ns slower on the spares than in eco-5.

Release 2.0
-----------

Release 2.0 is the 83.3 MHz grade, and its targets and figures are in the README. The reason for its RTL change came from release 1.1's signed-off databases timed at the grade's period (``runs/critical_paths_83_spares.txt``, ``runs/grade83.rst``). Empty cells were not measured in this way.

.. list-table:: Release 1.1 at 12.0 ns
   :header-rows: 1

   * - paths at 12.0 ns (ns)
     - base revision (spares-1)
     - revised revision (metal-4)
   * - refill inputs, ``refill_ready``, result credit, result outputs (ss func, sign-off SPEF)
     - -0.154, +0.173, +2.944, +4.209
     -
   * - header take, csb0 / ``row_ready`` worst (flow SPEF)
     -
     - +1.337 / +0.512

The following was closed on the way from release 1.1:

- The grade's levels ``huningue_83`` and ``huningue_83_eco`` with their locked limits, their own design JSONs at 12.0 ns, and the period in every reader of the flow (flow variants ``grade83`` and ``metal83``).
- The report that gave the reason for the RTL change, which times release 1.1's databases at 12.0 ns and lists every setup group under +0.3 ns.
- The restructured advance loop and refill port, proved cycle-identical to release 1.1's RTL for both revisions (``make restructure-proof``), with the revised patch made again on it.
- The grade as the default of ``make signoff`` and CI.
- The cause of release 1.1's unrepeated metal ECO. The base flow's antenna rounds named their diodes in an order that changed from session to session. This is fixed in both antenna rounds, and the metal ECO was shown to repeat to the wire in two new folders on spares-1's database.
- The lock check on a checkout of release 1.1's commit, which passes once the locked limits files are copied in.
- The grade's base revision, run grade83-2, with global placement without the routability loop and the halos cleared by a hook. It routed with no loss (+0.138 ns at global route, +0.250 ns on the first extraction of the detailed route) and is signed off at 12.0 ns (SIGNOFF PASS on ``huningue_83``, 29 checks, recorded). Every group of the old advance loop is at +2.9 ns or more, and the refill inputs are at +0.257 ns. Its own checks pass, and its hand-off views keep release 1.1's LEF pins and pin order.
- The grade's revised revision, the metal-only ECO metal83 on grade83-2's final database, is signed off at 12.0 ns (SIGNOFF PASS on ``huningue_83_eco``, 30 checks, recorded, with 0 cells added, moved, removed or resized, setup +0.258 ns and hold +0.098 ns). It passed after two fixes to the ECO's antenna step, whose first full run left 3 nets over the rule. A base net over the rule now gets its base wire back and keeps it, and later rounds route long runs on met3 and met4 (``runs/grade83.rst``). A second run in another build folder gave equal wire digests.
- The revised revision's own checks pass (XCHECK, SCAN SHIFT 8 of 859, CLOCK REPORT, CRITICAL PATHS, floorplan 72 of 72, and ``make header-paths`` on both routed databases). Its hand-off views are written, with a LEF identical to the base revision's.
- ``--release`` passes on the base level and on the revised level, so release 2.0 is released.
