Slew repair after the diodes, a router retry and a repair round with estimates (route-4)
=======================================================================================

Route-4 is the fourth pass through the whole flow and the first from a clean checkout: ``make -k -j 2 signoff SIGNOFF_FLAGS="--record --release"`` in a fresh clone of commit 598aa4e with an empty build folder, 8 threads, OR_SEED 7. Its changes against route-3 each answer a finding of route-3 or of the trial runs listed at the end.

What changed, and why
---------------------

- **Slew after the diodes (global routing).** The flow repairs slew before its antenna step, so the load of the diodes was never repaired before detailed routing: on route-3 the routed database had 305 slew pins over 1.0 ns at ss, the worst at a diode. flow/antenna.tcl now runs repair_design once more after the antenna rounds, on placement parasitics inside an incremental global route (on the global routes' estimate it stopped with EST-0104 twice, variant v4grt), then one more margin antenna round where the new wires need it. The SRAM stubs stay as placement built them.
- **Router retry (repair round and ECO).** Route-3's round stopped three times with DRT-1231 on ``act_store/row_step[26]$_DFFE_PN0P_/RESET_B``, a register that neither moved nor changed. The ECO on route-3's final database stopped on the same pin. A DRT-1231 now removes the wires of the named pin's net and routes again, at most three times (flow/eco.tcl, eco/route.tcl). On route-3's database the second attempt routed, in the round and in the ECO.
- **Estimates for the round's new nets.** The round read extracted parasitics only, so the nets that it created were timed with wire-load models (EST-0027). On route-3 (variant v4eco, the round of commit 0d1695a) its first pass came out of routing at -4.24 ns setup slack with 210 slew pins over, and after the second pass the database stood at -1.39 ns, 90 slew and 24 capacitance pins over: repair_design had put clkbuf-size wire buffers on long routes that it saw as short. The round now switches the estimator to placement parasitics after its direct edits (``est::set_parasitics_src placement``), so that new and changed nets get Steiner-tree estimates and the others keep their extracted parasitics. The SRAM inputs that break the antenna rule after routing get their diode from flow/eco_antenna.tcl instead of a buffer, since the estimator refuses a repair after legalisation's direct edits (EST-0104).
- **Build.** The flow's own make runs with -j 1 (a make -j 2 above it started io placement before global placement had written its database); NUM_CORES is left out of the stage stamps; the scan check's chain list is named SCAN_CHAIN_LIST, because SCAN_CHAINS is a flow setting and, given on a command line by the revised level's check, changed every stamp's hash and so rebuilt the flow.
- **ECO patch.** eco/netlist_patch.py proves every reused net and every endpoint whose signatures agree with z3 (see revision.rst).

Global routing
--------------

No overflow (22.71% of met1 to met4, 4,819 mm of wire). The flow's report, on global-route parasitics at ss:

::

    [INFO FLW-0944] Global route before antenna repair: slew 0 and capacitance 7 pins over their limits, setup WNS 1.172 ns at slow, 0 diodes.
    [INFO FLW-0944] Global route after antenna repair: slew 202 and capacitance 8 pins over their limits, setup WNS 1.125 ns at slow, 5989 diodes.
    [INFO RSZ-0034] Found 59 slew violations.
    [INFO RSZ-0038] Inserted 15 buffers in 15 nets.
    [INFO FLW-0944] Global route after slew repair: slew 77 and capacitance 7 pins over their limits, setup WNS 1.125 ns at slow, 5989 diodes.
    [INFO FLW-0944] Global route after the last antenna round: slew 77 and capacitance 7 pins over their limits, setup WNS 1.125 ns at slow, 6032 diodes.

The diodes raise the slew pins from 0 to 202 on the global routes, which confirms the cause read on route-3. The repair on placement parasitics sees only 59 of them at its 30% margin, so 77 are left for the repair round: placement estimates miss the detours of the global routes.

Detailed routing
----------------

63.5 minutes, no router violation. At the start of the repair round, on the SPEF that flow/extract.tcl wrote (route-3 in brackets):

::

    [INFO FLW-0951] ECO before repair: setup WNS 0.715 ns, TNS 0.000 ns at slow; hold WNS 0.502 ns at slow, 0.097 ns at fast;
      slew 221 and capacitance 2 pins over their limits.                         (route-3: +0.346 ns, 305 and 2)

The repair after the diodes at global routing took the slew pins from 305 to 221: the placement estimate saw fewer of them than the routes hold.

The repair round
----------------

Two passes of flow/eco.tcl, each on a database extracted in a session of its own, then flow/eco_antenna.tcl. Both passes routed at the first attempt (no DRT-1231 on this database).

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at ss (ns)
     - hold WNS ss / ff (ns)
     - slew pins over at ss
     - capacitance pins over at ss
     - cells added / resized
     - nets routed again
   * - routed, before the round
     - +0.715
     - +0.502 / +0.097
     - 221
     - 2
     -
     -
   * - pass 1, after repair, before legalisation
     - +0.796
     - +0.502 / +0.097
     - 0
     - 0
     - 35 / 61
     - 171
   * - pass 1 routed, extracted again
     - +0.727
     - +0.502 / +0.096
     - 49
     - 0
     -
     -
   * - pass 2, after repair, before legalisation
     - +0.727
     - +0.502 / +0.096
     - 0
     - 0
     - 6 / 5
     - 16
   * - after the antenna round (6 diodes on 5 nets), extracted
     - +0.728
     - +0.502 / +0.096
     - 0
     - 0
     -
     -

Pass 1 buffered one SRAM input that carried 8 diodes (``weight_store/g_sram[1]`` ``din0[5]``, 8 diodes removed), one SRAM read-data pin over its capacitance limit, and two long nets with a buffer halfway. The round took 39 minutes.

Wall time by stage
------------------

From the flow's logs (``Elapsed``) and the files' times, 8 threads, with other runs beside it on the machine (the trial runs below, and CI for 29 minutes during detailed routing):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 2
   * - floorplan, macros, taps, grid
     - 1
   * - global placement (with the control region, scan stitch and SRAM pin cells)
     - 23
   * - resizing and detailed placement
     - 7
   * - clock tree
     - 4
   * - global routing with the antenna and slew repair
     - 20
   * - detailed routing
     - 63.5
   * - repair round
     - 39
   * - filler, final report, GDS
     - 7
   * - whole flow, 20:57 to 23:44
     - 166

The make was started at commit 598aa4e in a clean clone with an empty build folder and stopped once, between detailed routing and the repair round, to take commit 807190b (the repair round with estimates): the commits between change flow/eco.tcl and files that no stage reads, so the restarted make kept every stage up to detailed routing by its stamp and ran the round and everything after it. Before the sign-off began, the checkout took commit 74e5cf4, which changes only signoff/pending and a document.

Trial runs that led here
------------------------

- **v4grt** (global routing only, 3 threads, on grt3b's clock-tree database): the slew repair after the diodes stopped twice with EST-0104 on the global routes' estimate; on placement parasitics it ran: slew pins 158 after the diodes, 38 after the repair, 23 after the last antenna round (global-route estimate).
- **v4eco** (the round of commit 0d1695a on route-3's routed database, 4 threads): the router retry worked (one DRT-1231 on the known pin, then routed), but the round ended at -1.391 ns setup, 90 slew and 24 capacitance pins over, worse than it started: its new nets had no parasitics.
- **v4eco2** (the round with estimates on the same database): the first pass came out of routing at +0.715 ns with 55 slew and 1 capacitance pin over (v4eco: -4.239 ns, 210 and 30).

The project's own checks on the same database
---------------------------------------------

Run by the same make (checks-base), on route-4's final database:

::

    make formal         advance_q, row_ready: PASS; advance_q_negative, row_ready_negative: FAIL (as required)
    make xcheck         XCHECK PASS: 338 cycles, 159 beats in, 42 beats out, no unknown output after reset
    make scan-sim       SCAN SHIFT PASS: 8 chains of 852 to 853 registers (885 bits shifted through each)
    make clock-report   CLOCK REPORT PASS (global-route estimates, no SPEF given):
        corner   mode   sinks  min_ns mean_ns  max_ns skew_ns  slew_ns  limit
        slow     func    7449   1.561   2.425   2.692   0.473    0.215   0.25
        typical  func    7449   0.918   1.414   1.594   0.329    0.133   0.25
        fast     func    7449   0.651   1.003   1.135   0.253    0.103   0.25
        (shift mode the same)
    make check-floorplan   71 passed, 0 failed (utilization 45.91% at floorplan, 8 chains of 852 to 853)

Sign-off
--------

``signoff run signoff/huningue.toml -j 8 --record`` on route-4's final database, in the clean checkout at commit 74e5cf4, 47 minutes: **SIGNOFF PASS**, 28 checks pass; lock (no lock folder beside the clean checkout), frozen, rebuilt, levels and faults not applicable; record written (16 figures to runs/signoff.csv). The make's own sign-off step had stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, because it passed --record and --release together; make signoff now records only, and make release runs --release on its own. Worst slack per mode and corner, setup / hold (ns), TNS 0::

    func   ss_100C_1v60  +0.728 / +0.466    tt_025C_1v80  +2.732 / +0.218    ff_n40C_1v95  +3.255 / +0.096
    shift  ss_100C_1v60  +4.705 / +0.466    tt_025C_1v80  +7.162 / +0.218    ff_n40C_1v95  +8.196 / +0.096

Electrical 19 of 19 items (no slew or capacitance pin over at any corner), antenna clean, DRC 0 markers (density not judged), LVS clean, IR drop 0.06% (1.06 mV), power 191.0 mW at tt, cell area 554,190 um2, die 5,571,416 um2, 75,240 placed cells, mean clock arrival 2.31 ns at ss, skew 0.53 ns, clock-pin slew 138 ps at tt, port skew 0.25 ns.

.. list-table:: Before and after, by class (sign-off at ss unless stated)
   :header-rows: 1

   * - class
     - route-2
     - route-3 (no round)
     - route-4
   * - slew pins over (tt)
     - 71 after its round
     - 305 (13)
     - 0 (0)
   * - capacitance pins over
     - 3 after its round
     - 2
     - 0
   * - antenna nets
     - 1
     - 0
     - 0
   * - SRAM inputs over 1.0 ns
     - 15 before its round
     - 0
     - 0
   * - diodes after global routing
     - 3,564
     - 2,249 (flow's round only)
     - 6,032 (flow's and margin rounds)
   * - setup WNS ss / hold WNS ff (ns)
     - +0.376 / +0.048 before its round
     - +0.346 / +0.089
     - +0.728 / +0.096

Clock insertion with the hand-off SPEF of each corner (``make clock-report`` with CLOCK_SPEF_*; 7,449 sinks): max 2.627 / 1.502 / 1.030 ns at ss / tt / ff, mean 2.387 / 1.361 / 0.937, skew 0.479 / 0.298 / 0.206, clock-path slew 0.225 / 0.138 / 0.099 ns.

Hand-off views of the base revision (``make handoff HANDOFF_REVISION=base HANDOFF_THREADS=2``, 7 minutes)::

    142303K  huningue.gds
        32K  huningue.lef
        4K  huningue.sdc
    18317K  huningue.v
    63378K  huningue_power.v
       120K  huningue_ss_100C_1v60.lib, huningue_tt_025C_1v80.lib, huningue_ff_n40C_1v95.lib
    86527K  huningue_ss_100C_1v60.spef (85665K tt, 84847K ff)
        65K  huningue_func.sdc, huningue_shift.sdc
        11K  huningue_pins.txt (155 ports)
