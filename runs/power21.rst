Power recovery at the 83.3 MHz grade (release 2.1 trials)
=========================================================

Release 2.0 draws 205.1 mW at tt on the workload, and 33.0 mW of it is the SRAM clock pins: the kit's views charge every edge of ``clk0`` and ``clk1`` whether the port is selected or not (runs/power.rst). Port 0 only writes and is selected in 18.2% (activation) or 9.1% (weight) of the workload's cycles, port 1 in 72.9%. Each SRAM port's clock therefore passes a scan-aware clock gate (``clock_gate``, the kit's ``sdlclkp_4``) enabled by the signal that drives its select, for an estimated 14.2 mW on the write ports and 4.7 mW on the read ports. The gate's latch holds cycle t's enable for the edge at t+1, the edge at which the SRAM samples the select, and its test enable is ``scan_en``, so in scan shift every SRAM clock runs as before.

Runs power-1 to power-3 take the grade's flow from synthesis to the clock tree on the changed RTL, in build folders of their own, 8 threads each (two of them side by side). Figures are the timer's at ss in func with placement estimates on the repaired clock-tree database, one corner loaded, and grade83-2's ``4_cts.odb`` read the same way.

Where the gates stand
---------------------

The first trial (power-1, write gates only) left the gates where global placement put them, beside their enables' source in the control region, and let the clock tree move each one to its SRAM's clock pin as the stem of that pin's leaf. The tree did so, but the enable nets had been sized at placement for a short wire. The worst ``row_ready`` path then ran through a ``buf_4`` driving 0.306 pF at 1.32 ns of slew and an inverter at 0.82 ns, and read +1.086 ns against +2.901 on grade83-2:

::

     3    0.306    1.319    1.176    9.958 ^ act_store/place6121/X (sky130_fd_sc_hd__buf_4)
     4    0.211    0.823    1.148   11.110 v act_store/_1632_/Y (sky130_fd_sc_hd__clkinv_4)
                                     1.086   slack (MET)

From power-2 on, ``flow/sram_clock_gates.tcl`` places each SRAM clock gate after global placement where the tree will put it: at the nearest place outside the channels and halos beside its macro's clock pin (the west margin for activation rows 0, 2 and 4, the crossing of the channels for rows 1 and 3, beside the pin for rows 4 and 5, the north margin for the weight SRAMs' write ports). The placement's repairs then see the real enable wire. The gates are left out of the control region by name, in ``flow/control_region.tcl`` and in the floorplan check. Without that exclusion the check on power-1's clock-tree database fails (``control_region: 9 of 2179 members outside``), while the check on the globally placed database, which CI runs, passes. The tree's own step keeps any clock gate stem out of the channels and halos (``flow/clock_gate_place.tcl``), so that only buffers stand in a channel.

An SRAM clock pin had a leaf buffer and, beside it, the input buffer that ``flow/sram_pins.tcl`` gives every SRAM input, so its branch had one stage more than a register's and arrived last (2.734 ns at weight SRAM 0's ``clk1`` on grade83-2). The input buffer is left off the clock pins from power-2 on, since the leaf stands at the pin.

The same runs estimate wires with the kit's resistance for each corner (``flow/layer_rc.tcl``, from the build-time record): at ss the platform's figures read met1 and met2 46% low.

The loop and the enables
------------------------

.. list-table:: Worst setup slack at ss on the clock-tree database (ns), kit resistance in all three
   :header-rows: 1

   * - endpoint group
     - grade83-2
     - power-2 (write gates)
     - power-3 (write and read gates)
   * - activation ``csb1``
     - +3.182
     - +3.576
     - +3.556
   * - weight ``csb1``
     - +4.192
     - +3.697
     - +2.787
   * - activation read gate enables
     -
     -
     - +2.909
   * - weight read gate enables
     -
     -
     - +2.368
   * - activation ``csb0``
     - +3.384
     - +2.354
     - +2.384
   * - activation write gate enables
     -
     - +2.651
     - +3.086
   * - weight write gate enables
     -
     - +2.635
     - +2.287
   * - ``row_step``, ``read_step``
     - +3.017, +3.801
     - +3.041, +3.614
     - +3.026, +3.745
   * - ``row_ready``
     - +2.851
     - +2.878
     - +2.721
   * - weight ``read_pointer``
     - +3.951
     - +4.293
     - +2.857
   * - SRAM ``din0``
     - +3.025
     - +2.529
     - +1.701
   * - whole design
     - +0.086
     - +0.150
     - +0.060

Each gate's enable is checked against the gate's own clock pin, about 0.6 ns before the SRAM pin, with the latch's setup time, so the enables read less than the selects beside them. The loop keeps more than 2.3 ns at every endpoint with the read gates, against +3.18 ns at grade83-2's activation ``csb1``, so the read ports are gated too (4.7 mW). ``din0`` loses about 1.3 ns because the write clocks of rows 4 and 5 now arrive 0.25 to 0.35 ns before the median register.

Clock insertion
---------------

.. list-table:: Arrival at ss on the clock-tree database (ns)
   :header-rows: 1

   * - sinks
     - grade83-2
     - power-2
     - power-3
   * - activation ``clk0`` (rows 0 to 5)
     - 2.49 to 2.58
     - 2.29 to 2.56
     - 2.23 to 2.57
   * - activation ``clk1``
     - 2.50 to 2.63
     - 2.47 to 2.58
     - 2.38 to 2.58
   * - weight ``clk0``
     - 2.53 to 2.72
     - 2.48 to 2.58
     - 2.51 to 2.61
   * - weight ``clk1``
     - 2.51 to 2.73
     - 2.47 to 2.56
     - 2.52 to 2.58
   * - registers, median and latest
     - 2.411, 2.734
     - 2.585, 2.660
     - 2.590, 2.714

The SRAM branches no longer arrive last, and the latest sink of power-3 is a register at 2.714 ns (grade83-2: 2.734 at an SRAM pin, which read 2.849 ns at sign-off). The median register arrives 0.18 ns later than on grade83-2 in both trials: the placement differs, the tree has 507 leaves (grade83-2: 564) under a ``clkinv_16`` root, and only one stem needed a delay cell (grade83-2: 20).

The floorplan check passes 72 of 72 on power-3's globally placed and clock-tree databases, with 780 spares and 46.03% utilization.

Run power-3: route and repair round
-----------------------------------

Power-3 went on from its clock-tree database to the final database and GDS (``make gds`` in its own build folder, 8 threads, beside other runs: the machine's load stood at 15 to 19 on its 15 cores). Global routing took 21 minutes and gave 4.32 m of wire with no overflow (at most 25.1% of met2; grade83-2: 4.48 m). Its stage report reads:

::

    Global route before antenna repair: slew 0 and capacitance 5 pins over their limits, setup WNS 0.140 ns at slow, 29 diodes.
    Global route after the last antenna round: slew 56 and capacitance 3 pins over their limits, setup WNS 0.139 ns at slow, 5385 diodes.

Detailed routing took 63 minutes (grade83-2: 91), with 42,654 violations after the first pass and 0 at the end; the flow's own antenna repair then added 75 and 1 diodes and routed twice. The repair round then read far less than on grade83-2, because the placement and global-route estimates now carry the kit's resistance:

.. list-table:: Repair round on the routed database (flow's own figures, ss)
   :header-rows: 1

   * - step
     - grade83-2
     - power-3
   * - pass 1 before repair: setup WNS, slew pins
     - +0.250 ns, 246
     - +0.111 ns, 90
   * - pass 1 repairs
     - 35 cells, 242 nets routed again
     - 23 cells (2 SRAM inputs with 8 diodes buffered, 2 SRAM outputs, 1 long net), 127 nets routed again, 4 router iterations
   * - pass 2 before repair
     - +0.247 ns, 10 slew pins
     - +0.109 ns, 0 slew pins
   * - pass 2 repairs
     - 13 cells, 31 nets; 21 router iterations (66 minutes)
     - 3 cells, 5 nets; 4 router iterations
   * - antenna rounds
     - 17, 5 and 3 nets
     - 4, 1 and 1 nets
   * - pass 3 on the unfilled database
     - 3 buffers, 3 nets
     - 1 buffer within the slew margin, and the net below
   * - last antenna round and fill
     - 0 nets over the rule
     - see below
   * - final
     - +0.244 ns, hold +0.098 ns at fast
     - +0.109 ns, hold +0.072 ns at fast, 0 slew pins

One net kept its violation through all three antenna rounds: ``net11159``, a 560 um met3 wire from a repair buffer into the D pin of one flip-flop (``weight_store/mark_in[15]``), over the met3 side-area rule at 6,232 against 5,408 with ten diodes beside the pin. The round added one more diode each time and routed the whole design again (about ten minutes each). The second run of the antenna rounds then stopped on a diode name that the first run had taken. Both are fixed at their causes (commit f64aaac): in the repair round a net into a single gate that breaks the rule with three diodes or more loses its diodes and gets a buffer beside the gate, and names skip those that an earlier run took. Pass 3 and the last antenna round were run again from the unfilled database with those fixes (``FLW-0978 ... net11159 ... buffered by eco_gate_input_0``) and ended with 0 nets over the rule. The round took 54 minutes to its first antenna run's end and 72 minutes with the repeated pass 3 (grade83-2: 153 minutes).

.. image:: 6_final_power3.png

Final database of power-3, with the 18 SRAM clock gates as black squares: beside the activation SRAMs' west faces and the channel crossings for the write ports, near the activation SRAMs' north-east corners for the read ports, and north (write) and south (read) of the weight band.

Run power-3: base sign-off
--------------------------

``signoff run signoff/huningue_83.toml -D variant=grade83 -j 8`` on power-3's final database, in its own build folder without the lock beside it, 01:05 to 01:55, beside the metal ECO on the same database: every check passes but ``record`` (28 passed; lock, frozen, rebuilt, levels and faults not applicable), which fails because three figures moved more than the record allows against release 2.0's: ``power_mw`` 182.97 against 205.1, ``wire_length_um`` 3.374e6 against 3.515e6, and ``excepted_endpoints`` 1,472 against 1,356. The first two are the point of the change and the shorter routes of the new placement. The third counts the endpoints under the SDC's two exceptions on ``rst_n``, and why it grew by 116 has not been traced yet. The run is not recorded. The release build at one commit records its figures.

.. list-table:: Sign-off figures, base revision (timing: minimum over each report)
   :header-rows: 1

   * - figure
     - release 2.0 (grade83-2)
     - power-3
   * - ``power_mw`` at tt
     - 205.1
     - 183.0
   * - func setup ss / tt / ff (ns)
     - +0.257 / +1.538 / +2.020
     - +0.125 / +1.474 / +1.992
   * - func hold ss / tt / ff (ns)
     - +0.455 / +0.206 / +0.098
     - +0.370 / +0.152 / +0.065
   * - shift setup ss / tt / ff (ns)
     - +5.320 / +7.527 / +8.385
     - +5.172 / +7.442 / +8.380
   * - worst setup path
     - ``refill_valid`` to ``refill_port/write_pointer``
     - the same path
   * - ``refill_ready`` output (ns)
     - +0.366
     - +0.267
   * - clock latency, port skew (sign-off's figures, ns)
     -
     - 2.391, 0.321
   * - IR drop
     - 0.061%
     - 0.048%
   * - placed cells, utilization (sign-off's figures)
     - 76,197
     - 74,519, 47.6%

The worst setup path is the refill input, whose 8.7 ns outside budget leaves it +0.125 ns, 0.13 ns less than on grade83-2, and the worst hold at ff is +0.065 ns. Both are met, with less margin than release 2.0 had.

.. list-table:: Power by group at tt (mW, ``scripts/power_groups.py`` on each level's sign-off)
   :header-rows: 1

   * - group
     - release 2.0 (grade83-2)
     - power-3
   * - SRAMs, fixed sign-off figure
     - 72.000
     - 72.000
   * - 256x32 ``clk0`` / ``clk1`` pins
     - 9.589 / 9.589
     - 1.711 / 6.843
   * - 512x32 ``clk0`` / ``clk1`` pins
     - 6.904 / 6.904
     - 0.616 / 4.927
   * - SRAM read data and leakage
     - 0.359
     - 0.361
   * - clock tree, root to leaves (with the 18 SRAM gates)
     - 24.019
     - 21.956
   * - register clock pins
     - 24.255
     - 24.043
   * - PE datapath
     - 28.101
     - 27.217
   * - control, drain, scan
     - 4.423
     - 4.082
   * - global placement buffers
     - 6.760
     - 6.544
   * - repair_design buffers
     - 5.641
     - 6.155
   * - SRAM pin buffers
     - 5.120
     - 5.501
   * - port, hold and repair-round buffers
     - 1.439
     - 1.016
   * - total
     - 205.105
     - 182.972

The SRAM clock pins fall from 33.0 to 14.1 mW, which is the 18.9 mW that the select counts predicted (runs/power.rst): each pin's edges are read from the sign-off's annotation, which matches the cycles in which its port is selected. The clock tree loses 2.1 mW: the SRAM pins no longer have an input buffer of their own, the new placement needs 507 leaves (grade83-2: 564) and 33 stems (62). ``scripts/power_groups.py`` now takes each SRAM clock pin's edges from the annotation; on release 2.0 it gives the same table as before.

Run power-3: metal ECO (not closed)
-----------------------------------

The metal-only ECO (ECO variant ``metal83``, 4 threads) ran on power-3's final database beside its base sign-off, 01:02 to about 02:20. Its layout step put the patch on 129 spares (17 pins rewired, 59 unused cells left in place) and routed 248 nets. It does not close yet:

::

    Metal ECO timing: weight_store/patch_58_net misses its limit and spare_nor2_1_144 has no larger free spare within 40 um.
    Metal ECO antennas: 1 nets over the rule.
    ECO after routing: setup WNS 0.111 ns at slow, 1.990 ns at fast; hold WNS 0.384 ns at slow, 0.072 ns at fast; slew 14 and capacitance 0 pins over their limits.

Setup and hold hold, but 14 pins are over their slew limit, on patch nets that a small spare (``nor2_1``, ``nor3_4``) drives over a longer wire than on grade83-2, and one net is over the antenna rule after the third antenna round. The spare plan on the new placement has no larger ``nor2`` within 40 um of that patch cell. The metal ECO's scripts now mend such a net with a spare buffer (run main-1, below).

Clean-checkout build of main (run main-1)
-----------------------------------------

Main was built from a fresh checkout with an empty build folder: ``make FLOW_VARIANT=grade83 gds`` at commit 651e8d0, the metal ECO's steps at the commits named below, and ``make -k -j 2 signoff`` at commit 48a38f9 (8 threads for the flow, 4 for the metal ECO, ``-j 8`` for the sign-off), on the 15-core machine with no other run beside the base flow. The commits after 651e8d0 change only the metal ECO's scripts, the spare record check and documents, none of which the base flow reads. An earlier base-level sign-off of the same base database, at commit e3b13fa, also gave SIGNOFF PASS with the same figures.

The base flow took 2 h 48 min from synthesis to GDS (file times: netlist 02:56, spares 03:13, clock tree 03:21, global route 03:39, detailed route 04:44, repair round 05:34, GDS 05:43). Its figures are power-3's: 5,385 diodes after the last antenna round at global route, with 56 slew and 3 capacitance pins on that estimate, and after the repair round setup WNS +0.109 ns at slow and hold WNS +0.072 ns at fast with 0 slew and 0 capacitance pins (the flow's own figures). The metal ECO's layout step put the patch on the same 129 spares (17 pins rewired, 59 unused cells left in place) and routed the same 248 nets.

The metal ECO's timing and antenna steps now mend what power-3's left:

- A patch net over its slew or capacitance limit whose family has no larger free spare within 40 um hands every load to the nearest free spare buffer within 150 um of its driver, one of drive 4 or more where one is in reach, and the buffer joins the patch (record kind ``load_buffer``). ``weight_store/patch_58_net``, which ``spare_nor2_1_144`` drives to 3 loads, and ``refill_port/patch_47_net``, which ``spare_nor3_4_257`` drives to 9 (among them ``spare_nor3_4_258/A`` and ``spare_a21oi_2_188/B1``, the worst pins of the earlier clean-checkout sign-off), are such nets.
- The timing step runs twice, each pass on an extraction of its own input, so that the second pass reads the first one's routes.
- After the antenna step's last free route the rule is checked again, at most three times: each gate over the rule takes a free spare diode within 150 um, or its net is routed again where none is. A clean-checkout ``make signoff`` of commit 651e8d0 found two nets over the rule on the ECO's final database (``weight_store/column_word[55]`` and ``net10475``, both on met2, ratios 453.17 and 464.77 against 400); at which of the ECO's routes they broke it has not been traced.

The metal ECO's steps ran in the same build folder as the base flow: the layout step at commit e3b13fa (07:33 to 07:52), the timing step's two passes at commit acd3a43 (08:13 to 08:33; a start at e3b13fa stopped with an error and wrote no database), and the antenna step, the final database, the GDS and ``make -k -j 2 signoff`` at commit 48a38f9 (14:32 to 16:58, with no other run beside them). Each step read scripts, flow files and RTL whose content is the same at commit 48a38f9; the later commits change only documents and, at acd3a43, the timing step's script, which ran after it. Every ECO step ran at 4 threads.

The layout step's routes left 23 pins over the slew limit. The first timing pass mended the three patch nets that it found over their limits and routed them with every other net's wire held; the second pass found none::

    Metal ECO timing after routing: setup WNS 0.110 ns at slow, 1.986 ns at fast; hold WNS 0.384 ns at slow, 0.072 ns at fast; slew 23 and capacitance 0 pins over their limits.
    Metal ECO timing: weight_store/patch_69_net misses its limit; spare_nor2_1_146 hands its connections to spare_nor2_8_261, 2.8 um away.
    Metal ECO timing: refill_port/patch_47_net misses its limit and spare_nor3_4_257 has no larger free spare within 40 um; its 9 loads move behind spare_buf_4_321 (sky130_fd_sc_hd__buf_4), 15.0 um from the driver.
    Metal ECO timing: weight_store/patch_58_net misses its limit and spare_nor2_1_144 has no larger free spare within 40 um; its 3 loads move behind spare_buf_6_272 (sky130_fd_sc_hd__buf_6), 6.4 um from the driver.
    ECO route: 115 nets copied back (105 of them free beside the routed cells); the router left 6 violations.
    Metal ECO timing after routing: setup WNS 0.110 ns at slow, 1.986 ns at fast; hold WNS 0.384 ns at slow, 0.072 ns at fast; slew 0 and capacitance 0 pins over their limits.
    Metal ECO timing: no net that the patch reads or drives misses its limits.

The antenna step found 4 nets over the rule on the timing step's database, routed them again in round 1, gave the base wire back to the base nets that then broke the rule in rounds 2 and 3, and after its last route joined one spare diode::

    Metal ECO antenna check 1 after the last route: spare_diode_2_305 joins net10475 at weight_store/place7175/A, 90.3 um away.
    Metal ECO antennas: 0 nets over the rule.
    ECO after routing: setup WNS 0.111 ns at slow, 1.990 ns at fast; hold WNS 0.384 ns at slow, 0.072 ns at fast; slew 0 and capacitance 0 pins over their limits.

``net10475`` is one of the two nets over the rule in the earlier clean-checkout sign-off; ``weight_store/column_word[55]``, the other, is not over the rule on this build. The patch uses 132 spares (the layout step's 129, two buffers and one diode); the spare record check compares them with the final database (``make eco-picture ECO_PICTURE=runs/6_final_metal83_main1.png``: 142 rows, 132 spares, 417 patch pins, 0 faults). The layout picture with the used spares in black is runs/6_final_metal83_main1.png.

``make -k -j 2 signoff`` (15:57 to 16:58) then gave SIGNOFF PASS on both levels, and the project's own checks after each level passed (the formal, restructure and power proofs, whose negative runs failed as they must, some of them up to date from earlier runs on the same inputs; X-check, scan simulation, clock report, critical paths, and the floorplan check with 72 of 72 on each layout); make's exit status was 0:

::

    SIGNOFF PASS huningue_83: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS huningue_83_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    huningue_83_eco antenna: 0 nets break an antenna rule
    huningue_83_eco electrical: slew, capacitance and fanout 0 pins over in func and shift at ss, tt and ff

.. list-table:: Sign-off figures of run main-1 (commit 48a38f9)
   :header-rows: 1

   * - figure
     - huningue_83
     - huningue_83_eco
   * - power_mw (tt, bench workload)
     - 182.97
     - 183.01
   * - setup_slack_ns
     - 0.1248
     - 0.1265
   * - hold_slack_ns
     - 0.0653
     - 0.0653
   * - wire_length_um
     - 3.3738e6
     - 3.3805e6
   * - cell_area_um2
     - 5.54e5
     - 5.54e5
   * - excepted_endpoints
     - 1,472
     - 1,478
   * - timed_endpoints
     - 33,755
     - 33,767
   * - eco_cells_added_or_moved
     - 
     - 0

The drc item took 46.5 minutes (base) and 47.7 minutes (revised) of the sign-off. Both runs had ``--record``, and their rewrite of runs/signoff.csv was not kept: the record stays release 2.0's until release 2.1 is released.

Time on the 15-core machine, step by step: base flow 2 h 48 min, metal ECO 1 h 54 min (layout 19, timing with its two passes 20, antenna 68, final database and GDS 7), sign-off of both levels side by side, with their own checks, 61 minutes. Run one after the other, as ``make -k -j 2 signoff`` runs them, that is about 5 h 40 min with the base sign-off beside the ECO; this build did not run as one command within one session.
