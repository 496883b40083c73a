Run grade83-1: the 83.3 MHz grade's base revision
==================================================

Run grade83-1 is flow variant ``grade83`` (release 2.0's base revision: the restructured RTL with spare cells at a 12.0 ns functional clock) at 8 threads, from synthesis into the repair round on the routed database, where it was stopped, in one build folder, each stage started by make as the Makefile runs it (every stage's inputs are those of commit 87973f6; the stages up to detailed routing ran before that commit, on inputs of the same content).

Why the RTL changed
-------------------

Release 1.1's signed-off databases were timed at 12.0 ns with the SPEF of their sign-offs (``make critical-paths CRITICAL_SIGNOFF=signoff/huningue_83.toml``, runs/critical_paths_83_spares.txt and runs/critical_paths_83_metal.txt). Every setup slack fell by exactly 1.333 ns, and every failing group was launched by one register, ``advance_ctrl/advance_result``:

::

    SETUP GROUPS UNDER +0.300 NS, FUNC AT SS_100C_1V60
       slack  stages   logic buffers   wires  limited by
      -0.834      28   3.039   8.308   0.587  wire    advance_ctrl/advance_result$_DFF_PN0_/Q -> act_store/g_row[4].sram/sram_macro/csb1
      -0.507      29   3.203   7.887   0.561  wire    advance_ctrl/advance_result$_DFF_PN0_/Q -> weight_store/g_sram[2].sram/sram_macro/csb1
      -0.218      25   3.339   7.176   0.380  wire    advance_ctrl/advance_result$_DFF_PN0_/Q -> act_store/row_step[25]$_DFFE_PN0P_/D
      +0.013      28   3.891   6.848   0.347  wire    advance_ctrl/advance_result$_DFF_PN0_/Q -> act_store/read_step[0]$_DFFE_PN0P_/D
      +0.204      28   3.445   6.814   0.336  wire    advance_ctrl/advance_result$_DFF_PN0_/Q -> act_store/row_ready[2]$_DFF_PN0_/D
      +0.245      27   4.234   5.959   0.394  wire    advance_ctrl/advance_result$_DFF_PN0_/Q -> weight_store/read_pointer[6]$_DFFE_PN0P_/D
      +0.288      27   2.662   7.770   0.418  wire    result_port/credit_count[0]$_DFF_PN0_/Q -> act_store/g_row[4].sram/sram_macro/csb1

``advance_result`` (``sdfrtp_4``, 1.30 ns from clock to Q under its 65 result-register enables) chose ``credit_ready`` in ``result_port`` at the east edge, which returned to ``advance_ctrl`` and fanned out as ``read_enable``. Two thirds of each path was the buffering of that round trip. The refill inputs missed too (``refill_valid`` to ``refill_port/write_pointer``, -0.154 ns, 6 stages), and ``refill_ready`` kept +0.173 ns. Hold (+0.101 ns at ff) does not depend on the period.

The revised revision's header take, read by ``make header-paths`` at 12.0 ns on spares-1 and metal-4 with the flow's SPEF (``PERIOD_NS=12.0``), keeps +0.512 ns at worst into ``row_ready`` (``row_ready[2]``, 29 cells, the same on both) and +1.337 ns into the activation SRAMs' ``csb0`` (``g_row[4]`` on metal-4; +1.979 ns on spares-1). These paths do not pass through the loop's crossing, and the restructuring leaves them as they are.

The restructuring keeps every port and SRAM pin cycle-identical (commit 08e5400):

- The credit counter and its ready check moved into ``advance_ctrl``, with copies of the last ``requant`` lane's three valid stages and of the reorder register's valid, loaded by an advance register of their own. ``result_port`` keeps the result registers and the credit register of ``result_credit``.
- ``refill_port`` computes the write pointer's next value after an accept from registers, so ``refill_valid`` only selects it, and ``refill_ready`` has a port register of its own.

``make restructure-proof`` proves both revisions cycle-identical to release 1.1's RTL at every output port and SRAM pin, by k-induction on smtbmc with z3 that closes at depth 1 (base 129 s, revised 139 s). A run on a deliberately wrong copy (the ``refill_ready`` port register loaded one cycle late) fails at step 33. The locked bench passes at 12.0 and 13.333 ns (15 of 15), and coverage and mutants are unchanged (96.7% and 95%).

Placement
---------

Synthesis gave 63,395 cells (release 1.1: 63,380). Global placement took 27 minutes against 18 on release 1.1, with 13 routability iterations against 8 (final weighted congestion 1.33, release 1.1 1.32). The spare step placed 854 spares (release 1.1: 812; 20 sprinkle clusters), and the chains are 8 of 859.

The flow's detailed placement report (ideal clock, placement parasitics, test inputs free) gave -0.18 ns and TNS -0.48 ns. The worst path is now inside a processing element (``valid_q`` through the channel select and the 8x8 multiply to ``product_q``). The loop and port groups, read in func mode at ss on the placed database:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 at 12.0 ns (sign-off SPEF)
     - grade83-1 placed (ideal clock)
   * - activation ``csb1``
     - -0.834
     - +1.792 (from ``credit_q``)
   * - weight ``csb1``
     - -0.507
     - +1.125 (from ``credit_q``)
   * - ``row_step``
     - -0.218
     - +2.490
   * - ``read_step``
     - +0.013
     - +2.143
   * - ``row_ready``
     - +0.204
     - +2.566
   * - weight ``read_pointer``
     - +0.245
     - +2.899
   * - refill inputs
     - -0.154
     - +0.277
   * - ``refill_ready``
     - +0.173
     - +0.654

Global placement spread the cells further than on release 1.1's RTL. Its routability loop kept finding a slightly lower congestion and ran 13 rounds instead of 8, and inflated the cells by 76% against 51%:

::

    grade83-1   [INFO GPL-1003] Routability mode iteration count: 2119
                [INFO GPL-1012] Total routability artificial inflation: 390257.75 (+76.45%)
                [INFO GPL-0101]    Iter: 2457, overflow: 0.194, keep resizer changes at: 1, HPWL: 2791998952
    spares-1    [INFO GPL-1003] Routability mode iteration count: 970
                [INFO GPL-1012] Total routability artificial inflation: 259900.39 (+50.94%)
                [INFO GPL-0101]    Iter: 1339, overflow: 0.194, keep resizer changes at: 1, HPWL: 2278974554

The wire length followed: 3.97 m of half-perimeter after detailed placement against 3.39 m, and 5.61 m of global route against 4.84 m, while the global route used at most 35% of any layer. About 150 cells of the processing element in row 0, column 0 were placed in the north-west corner above the activation SRAMs (x below 520 um, y above 1,430 um), next to the first activation SRAM's read pins, where release 1.1's placement had none. The longer wires are the likely cause of the extra antenna diodes and slew pins below (not yet shown); a trial placement without the routability loop (``GPL_ROUTABILITY_DRIVEN=0``, in a build folder of its own) was started to judge it at global route.

The loop's endpoints are now reached first from ``credit_q``, the credit register at the east edge, whose path to ``credit_ready`` starts at a register and crosses the die once. The placed SDC reads ``create_clock -name clk -period 12.0000``. ``make early PLACED_STAGE=3_place`` (``signoff run signoff/huningue_83.toml --early`` on the placed database) gives SIGNOFF PARTIAL with lock, exceptions, constrained, sdc and placement passing in every mode and corner, and the floorplan check passes 72 of 72.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock tree
     - 636 leaves, 71 clock gates with 506 clones, median register arrival 2.585 ns; insertion 2.767 / 1.613 / 1.138 ns at ss / tt / ff with placement parasitics (``make clock-report`` on ``4_cts.odb``)
   * - repair after the tree
     - from -0.991 ns (clock gates' ``SCE`` pins, ``scan_en`` free in the flow) to +0.016 ns, 18 hold buffers
   * - global route
     - no overflow on any layer (met1 34.8%, met2 33.6%, met3 18.7%, met4 15.8%); setup +0.012 ns after repair (``refill_port/write_pointer``), 27 diodes and 344 jumpers for antennas

The global route's antenna repair added 9,009 diodes (release 1.1's spares-1: 6,057), and with them 263 pins over the slew limit. The slew repair after it left setup at -0.121 ns and 143 slew pins for the repair round on the routed database (spares-1: +1.139 ns, 36 pins).

Detailed route and the repair round
-----------------------------------

Detailed routing took 84 minutes at 8 threads and ended with 0 violations (spares-1: 74 minutes). The repair round then read -0.873 ns, TNS -4.5 ns and 456 slew pins at slow on the extracted database (spares-1: +0.468 ns, 172 slew pins). Its first pass stopped in legalisation:

::

    [INFO FLW-0951] ECO after repair, before legalisation: setup WNS 0.104 ns, TNS 0.000 ns at slow; hold WNS 0.418 ns at slow, 0.068 ns at fast; slew 0 and capacitance 0 pins over their limits.
    [WARNING DPL-0011] Padding check failed (1).
     spare_tie_162
    [ERROR DPL-0033] detailed placement checks failed.

A diode of the global route's antenna repair (``ANTENNA_9265``) abutted the fixed spare tie cell ``spare_tie_162``, inside the tie's padding, and the legalisation locked it in place. It was the only placed cell beside a tie cell on the routed database. The round now leaves such a cell free to move (commit a60ae78).

Run again from the routed database, the first pass reached +0.104 ns on estimates and routed its 246 changed nets, but the second pass read -2.905 ns, TNS -17.5 ns and 312 slew pins on the new extraction, 2.74 ns of slew on a read-data net of an activation SRAM among them. The first pass had put 21 long-net buffers at the midpoints between driver and loads, several of them on the activation SRAMs and the west weight SRAM, and legalisation moved cells by up to 163 um (``eco_long_9`` from (972.7, 1337.1) on ``g_row[1]``'s macro to (972.9, 1436.2) above it, ``eco_long_20`` from (816.1, 1587.3) on the weight SRAM to (816.0, 1517.8)), so the wires behind them were far longer than the estimate that had placed them. A long-net buffer now starts at the nearest point outside the macro and its halo (commit 87973f6), and the repair round ran again from the routed database. The second pass of the stopped run had reached +0.009 ns on estimates before it was stopped.

With the buffers outside the macros, the first pass again reached +0.104 ns on estimates, but the second pass again read -2.924 ns and 189 slew pins on the new extraction, so the buffers' places were not the main cause. The worst path stays inside the processing element of row 0, column 0 (``valid_q`` to ``product_q[13]``): a ``buf_16`` that the first pass added drives a 0.50 pF net, and its load, an ``inv_2``, reads 1.75 ns more, most of it the wire. That element's cells lie on both sides of the activation SRAMs (see Placement), so its nets run around the macros while the placement estimates that the repair works from run straight across them. The second pass then repaired to +0.050 ns on estimates, and after its routing and the antenna rounds (23 and 2 nets, 25 and 2 diodes) the third pass read -0.794 ns, TNS -3.4 ns and 70 slew pins. The run was stopped there, because the placement had to change.

Trial placement without the routability loop
--------------------------------------------

A trial of flow variant ``grade83`` with ``GPL_ROUTABILITY_DRIVEN=0`` on the command line, in a build folder of its own, ran from synthesis to global route (commit 87973f6 otherwise):

.. list-table::
   :header-rows: 1

   * - figure
     - grade83-1
     - trial
     - spares-1 (75 MHz)
   * - global placement
     - 26.7 min, 13 routability rounds, HPWL 2.79 m
     - 15.6 min, HPWL 2.25 m
     - 17.6 min, 8 rounds, HPWL 2.28 m
   * - PE(0,0) cells west of the array (x under 1,300 um)
     - 209, about 150 of them in the north-west corner
     - 6
     - 236, none in the corner
   * - detailed placement, flow mode, ideal clock
     - -0.18 ns, TNS -0.48
     - -0.03 ns, TNS -0.03
     - +1.25 ns at 13.333
   * - after the clock tree's repair
     - +0.016 ns
     - +0.029 ns
     -
   * - global route
     - 5.61 m, no overflow, met1 34.8%
     - 4.50 m, no overflow, met1 24.6%
     - 4.84 m, no overflow
   * - setup before and after the antenna repair
     - +0.012 / -0.121 ns
     - +0.080 / +0.082 ns
     - +1.210 / +1.139 ns
   * - antenna diodes, slew pins after the last antenna round
     - 9,182, 143
     - 7,125, 57
     - 6,152, 36

The trial's globally placed database failed the floorplan check on 8 repair buffers inside macro halos, which global placement's hook now moves out (``flow/halo_clear.tcl``, commit 05ebe16; the check then passes 72 of 72 on the same database). Both changes are in the flow (``GPL_ROUTABILITY_DRIVEN = 0`` in ``flow/config.mk``), and run grade83-2 started from global placement with them. Its worst paths at global route remain the refill inputs and the multiply stage of the processing elements, both within 0.1 ns of the period, so the repair round on the routed database must again recover what detailed routing costs (0.9 ns on grade83-1, 0.7 ns on spares-1).

Run grade83-2
-------------

Run grade83-2 is flow variant ``grade83`` with both changes, from global placement on (synthesis and floorplan are grade83-1's, whose inputs did not change). Its global placement took 15 minutes and its hook moved 165 cells out of the macro halos, most of them the SRAM pin buffers that its next step places anyway; the spare step placed 768 spares (15 sprinkle clusters, 1.15% of the placed cells; utilization with them 46.02% in the trial's floorplan check). The flow's detailed placement report reads -0.03 ns (grade83-1: -0.18), the tree's median register arrival is 2.405 ns (grade83-1: 2.585) and setup after the tree's repair +0.120 ns (grade83-1: +0.016, both at ``refill_port/write_pointer``). Global routing gave 4.48 m of wire with no overflow on any layer (at most 24.8% of met2; grade83-1: 5.61 m, 34.8% of met1), and +0.131 ns with 2 slew pins before the antenna repair (grade83-1: +0.012 ns, 9 slew and 9 capacitance pins). After the antenna rounds it reads +0.138 ns with 6,870 diodes and 65 slew pins (grade83-1: -0.121 ns, 9,182 diodes, 143 pins; spares-1: +1.139 ns, 6,152, 36). Its global-routed database is saved; detailed routing has not started. ``runs/3_place_grade83.png`` is its placed database: the array (blue) now lies east of the control region (red and orange) and below the weight band, with no part of it above the activation SRAMs.

Not run yet
-----------

The rest of the flow (repair round, finish and GDS), the grade's sign-off of both levels, the metal-only ECO ``metal83`` and its repeat in a second folder, the own checks on the final layouts, the hand-off views and the release. See the README for what stays open.
