Revised revision: function checks, ECO trials and sign-off
==========================================================

The revised revision is the frozen RTL with eco/rtl.patch (two idle-bank flags in ``refill_port``, a both-banks write flag and the start step in ``weight_store``), checked by the revised model and bench, and laid out by a scripted ECO on the base revision's final database.

Function
--------

``signoff run signoff/huningue_eco.toml --only lock,design,bench,coverage,mutants`` at commit 50462c0: every base case runs on the revised RTL, each followed by one of the nine revised cases, 12 of 12 runs pass, 48.0 MACs per cycle, 100% of lines and 98.9% of branches, mutants 96.7% of all and 95% of control. The two survivors (24 and 108) are the lost resets of ``act_store`` and ``advance_ctrl`` that make formal proves equivalent on the base RTL, whose modules the patch leaves unchanged. The layer-switch figure on the same two-layer stream::

    base revision (case switch_base):     FIGURE layer_switch_cycles 341
    revised revision (case eco_switch):   FIGURE layer_switch_cycles 84

``make eco-model-check``: ``ECO MODEL PASS 14 base cases and 9 revised cases``. Every revised case fails on the base RTL, ``eco_split`` first at refill beat 88 (accepted at edge 167, model 124).

ECO trial on route-2
--------------------

route-3 has no repaired database, so the ECO stage (make eco-layout, commit 992d977) was tried on route-2's final database (``ECO_BASE_VARIANT=route2``, 4 threads)::

    [INFO FLW-0992] ECO timing after routing: setup WNS 0.415 ns at slow, 3.282 ns at fast; hold WNS 0.382 ns at slow,
      0.090 ns at fast; slew 77 and capacitance 3 pins over their limits.
    [INFO FLW-0995] ECO cells: 146 added, 45 removed, 4 resized, 2 moved.

The full sign-off then ran on it (``signoff run signoff/huningue_eco.toml -D base=route2``). The ECO stage was being run again in the same folder while the sign-off read it, so the checks that read the GDS failed for a missing file, and the figures below are those of the database present when each check started. What it found:

- equiv: ``2 of 6822 registers' next states differ from the synthesised netlist: weight_store.write_address[7], weight_store.write_address[8]``. The patched netlist gets the write address wrong above bit 6.
- gatesim: 16 of 24 runs pass; eight final-netlist runs give wrong result data (``eco_split`` at result beat 36), as a wrong weight address would.
- frozen: the two lock-up latches that the ECO added where its new flops join a chain are new clock-tree sinks. The frozen table now names them.
- structure: the same latches were not allowed. The allow table now names them.
- electrical: 74 slew and 4 capacitance pins over at ss, those of route-2's own database.
- frozen figures: 138 cells added, 2 moved, 4 resized and 45 removed, so cells added plus moved are 140 against the limit of 200 (the stage's own count was 146 added). 414 nets rerouted.
- slack: setup +0.414 ns at ss, hold +0.090 ns at ff (func; shift +4.827 and +0.090 ns), no negative slack at any corner.

ECO trial on route-3 (eco-trial-2)
----------------------------------

The netlist patch reused existing nets whose random-simulation signatures matched the revised netlist's, and three of those matches were wrong: they agree on all 8,192 patterns but differ when a header is taken in one state. eco/netlist_patch.py now proves each reuse with z3 over the two combinational cones (registers, macro outputs and ports as shared free inputs) and takes the cheapest candidate that is proved; it also proves every endpoint whose signatures agree. On the revised netlist against route-3's final database (36 s)::

    ECO patch: 9506 endpoints compared, 18 differ by signature, 0 more differ by proof (none), 9488 proved unchanged.
    ECO patch: 18 endpoints change, 17 rewired pins, 3 new registers, 127 new cells, 66 nets reused, 60 cells removed.
    ECO patch: 3 reuse candidates rejected by proof (3 refuted, 0 undecided).
    ECO patch: weight_store/g_sram[0].sram/addr0[6] not taken from weight_store/_121_ (differ).
    ECO patch: weight_store/g_sram[0].sram/addr0[8] not taken from weight_store/_192_ (differ).

The ECO stage (``make eco-layout ECO_BASE_VARIANT=pre3 ECO_THREADS=3``, commit d00a10b, 139 minutes beside other runs) then ran on route-3's final database without its repair round (variant pre3). Its router stopped once with DRT-1231 on the same register pin as the base revision's round, and routed after the retry of eco/route.tcl::

    [INFO FLW-0989] ECO layout: 137 cells added (3 flip-flops, 2 lock-up latches, 5 by repair), 60 removed, 214 nets to route again.
    [INFO FLW-0975] ECO after routing: setup WNS 0.347 ns at slow, 3.310 ns at fast; hold WNS 0.417 ns at slow, 0.093 ns at fast;
      slew 305 and capacitance 2 pins over their limits.

Sign-off of the revised level on it, ``signoff run signoff/huningue_eco.toml -D base=pre3 -j 5`` (55 minutes), with the open-item rows of the first trial still in the list: every check passes except electrical, which is route-3's own (305 slew and 2 capacitance pins at ss before its repair round), and record (no recorded run). Equivalence, RTL match, gate simulation (24 of 24 runs on the final netlist), power, IR, DRC and LVS all pass and failed only on their stale open-item rows, which are now removed. Frozen figures: 137 cells added, 0 moved, 0 resized, 60 removed, 366 nets rerouted (goal: added plus moved at most 200). Worst slack per mode and corner, setup / hold (ns), TNS 0::

    func   ss_100C_1v60  +0.347 / +0.408    tt_025C_1v80  +2.788 / +0.174    ff_n40C_1v95  +3.307 / +0.090
    shift  ss_100C_1v60  +4.697 / +0.408    tt_025C_1v80  +7.159 / +0.174    ff_n40C_1v95  +8.195 / +0.090

Die area 5,571,416 um2, cell area 552,989 um2, power 190.8 mW at tt, IR drop 0.06%, 48.0 MACs per cycle, layer switch 84 cycles. ``make header-paths`` on route-3's final database and this ECO gives the header take's cost (see the design review).

ECO on route-4 (eco-4)
----------------------

The ECO stage ran inside route-4's clean make, on the signed-off base database (4 threads, 75 minutes, from 23:44 to 00:59 beside the base revision's sign-off)::

    ECO patch: 18 endpoints change, 17 rewired pins, 3 new registers, 127 new cells, 66 nets reused, 60 cells removed.
    ECO patch: 3 reuse candidates rejected by proof (3 refuted, 0 undecided).
    [INFO FLW-0989] ECO layout: 135 cells added (3 flip-flops, 2 lock-up latches, 3 by repair), 60 removed, 213 nets to route again.
    [INFO FLW-0992] ECO timing after routing: setup WNS 0.729 ns at slow, 3.262 ns at fast; hold WNS 0.502 ns at slow, 0.096 ns at fast;
      slew 6 and capacitance 0 pins over their limits.
    [INFO FLW-0997] ECO timing: 0 cells added and 4 resized by repair, 13 nets to route again.
    [INFO FLW-0975] ECO after routing: setup WNS 0.729 ns at slow, 3.262 ns at fast; hold WNS 0.502 ns at slow, 0.096 ns at fast;
      slew 1 and capacitance 0 pins over their limits.
    [INFO FLW-0995] ECO cells: 138 added, 60 removed, 0 resized, 0 moved.

This time the router needed no retry. The project's own checks on the ECO layout, run by the same make: ``XCHECK PASS`` (revised RTL), ``SCAN SHIFT PASS: 8 chains of 852 to 853 registers``, ``CLOCK REPORT PASS`` (7,454 sinks, insertion 2.692 / 1.594 / 1.135 ns at ss / tt / ff on global-route estimates, clock-path slew 0.240 ns at ss against 0.25), and the floorplan check, which failed 3 of 71 items at first (filler and diodes counted as logic in the SRAM channels, the repair round's buffers counted as control-region members, and the ECO's lock-up latches not passed through when chains are traced); with scripts/check_floorplan.tcl of commit 60e7c4e it passes 71 of 71 there, and still on route-4's final database and global placement.

``make header-paths`` on route-4 and this ECO: see the design review. The make's own sign-off step of this level stopped at once (``--record`` with ``--release``, refused by the command) and found no revised bench (signoff-eco now depends on eco-tests); the level's sign-off was started by hand, ``signoff run signoff/huningue_eco.toml -j 8 --record`` at commit 257316e.

Sign-off of eco-4 as far as it had run when this record was written (40 minutes of about 50): design, bench (15 of 15), size, coverage, structure, crossings, equiv, grid, mutants, antenna, macros, placement, parasitics, slack (45 of 45), corners, rtl, gatesim (24 of 24), frozen, exceptions, clocks, constrained, sdc, power, routing, IR and LVS pass; electrical is open on one pin::

    OPEN  electrical   17 of 19 items passed, 428 s
        fail slew/func/ss_100C_1v60: 1 pins over; worst wire11181/A 1.02 ns (at most 1)
        fail slew/shift/ss_100C_1v60: 1 pins over; worst wire11181/A 1.02 ns (at most 1)

DRC, goals and record had not finished, so the level has no verdict and no recorded figures yet. ``wire11181`` is a wire buffer of the base revision whose input net the ECO rerouted; the ECO's timing step repaired six slew pins on its own extraction and routed again, and this one came out over the limit. A second repair pass on parasitics extracted after that routing, as the base revision's repair round makes, was taken for the cure at the time; eco-5 below found another cause.

ECO on route-4 with the load buffer (eco-5)
-------------------------------------------

eco-4's remaining pin was not a routing effect. ``wire11181`` is a base buffer on ``head_data[1]``, a net that the patch reads: the patch's NOR gate ``weight_store/patch_124`` joined it 80 um from its driver, ``refill_port/_389_``, a ``nand2_8``, which has no larger size, so the timing step's driver sizing could do nothing and a second repair pass after routing would have found the same net. eco/timing.tcl (commit 295a6d1) now moves the patch's loads on such a net behind a ``buf_2`` beside the driver, so that the net gains one input pin and a short stub instead of the patch's wire. A probe of the step on eco-4's database found that one net and no other.

The ECO's layout step was not run again (its inputs did not change); ``make eco-layout`` in the same clean checkout at commit 295a6d1 ran the extraction, the timing step, the antenna step and the finish on eco-4's patched database (4 threads, 41 minutes, 02:14 to 02:54 beside the base revision's release run)::

    [INFO FLW-0992] ECO timing after routing: setup WNS 0.729 ns at slow, 3.262 ns at fast; hold WNS 0.502 ns at slow, 0.096 ns at fast;
      slew 6 and capacitance 0 pins over their limits.
    [INFO FLW-0998] ECO timing: head_data\[1\] still misses its limit after sizing its driver refill_port/_389_; 1 patch loads moved
      behind patch_isolate_11897.
    [INFO FLW-0997] ECO timing: 0 cells added and 4 resized by repair, 1 load buffers added, 15 nets to route again.
    [INFO FLW-0972] ECO antenna round 1: 3 nets over the rule, 3 diodes added.
    [INFO FLW-0974] ECO antennas: 0 nets over the rule.
    [INFO FLW-0975] ECO after routing: setup WNS 0.730 ns at slow, 3.262 ns at fast; hold WNS 0.502 ns at slow, 0.096 ns at fast;
      slew 0 and capacitance 0 pins over their limits.
    [INFO FLW-0995] ECO cells: 139 added, 60 removed, 0 resized, 0 moved.

The router needed no retry. The project's own checks on this layout (run by hand in the same checkout, as checks-eco runs them, without its step that copies the revised RTL again while the sign-off read it): ``XCHECK PASS: 338 cycles, 159 beats in, 42 beats out, no unknown output after reset``; ``SCAN SHIFT PASS: 8 chains of 852 to 853 registers``; ``CLOCK REPORT PASS``, 7,454 sinks, insertion 2.692 / 1.594 / 1.135 ns at ss / tt / ff on global-route estimates and 2.627 / 1.502 / 1.030 ns on the hand-off SPEF of each corner (the same as route-4's), skew 0.479 ns at ss, clock-path slew 0.238 ns at ss against 0.25; floorplan check 71 passed, 0 failed. ``make header-paths`` on route-4 and eco-5: see the design review.

``make handoff HANDOFF_REVISION=eco`` in the same checkout wrote the revised revision's views from eco-5 in 7 minutes (03:01 to 03:08). Against the base revision's views from route-4: the LEF is the same byte for byte, and the pin order differs only in its first comment line, which names the database, as the integration note requires; the Liberty files differ in timing values and area (279 lines at ss and tt, 277 at ff); the SDC of each mode differs only in the reference pin of its port budgets, ``reorder/beat_data[22]$_DFF_P_/CLK`` against ``reorder/beat_data[0]$_DFF_P_/CLK``, since the budgets are taken at the register nearest the tree's mean arrival and the ECO's new clock sinks move that mean.

Sign-off of the revised level on eco-5, ``signoff run signoff/huningue_eco.toml -j 8 --record`` in the same checkout at commit 752b532, 03:13 to 04:02 (49 minutes, beside the CI run), after ``make eco-tests``::

    PASS  electrical   19 of 19 items passed, 339 s
    PASS  slack        45 of 45 items passed, 344 s
    PASS  gatesim      24 of 24 items passed, 475 s
    PASS  frozen       6 of 6 items passed, 526 s
    PASS  lvs          11 of 11 items passed, 1634 s
    PASS  drc          3 of 3 items passed, 2942 s
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS huningue_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

A first start of the same run at commit 295a6d1 was stopped after 12 minutes: its electrical check failed because nothing failed under the open-item row of eco-4's slew pin, which commit 752b532 removes; every check it had judged by then passed. Worst slack per mode and corner, setup / hold (ns), TNS 0 (sign-off figures)::

    func   ss_100C_1v60  +0.730 / +0.466    tt_025C_1v80  +2.727 / +0.219    ff_n40C_1v95  +3.251 / +0.096
    shift  ss_100C_1v60  +4.705 / +0.466    tt_025C_1v80  +7.162 / +0.219    ff_n40C_1v95  +8.196 / +0.096

Frozen figures: 136 cells added, 0 moved, 0 resized, 60 removed, 379 nets rerouted (goal: added plus moved at most 200; the ECO stage's own count of 139 added includes the three antenna diodes). Slew and capacitance: 0 pins over at any corner, worst slew 0.11 ns at an SRAM address pin. Die area 5,571,416 um2, cell area 554,721 um2 (route-4: 554,190), power 191.1 mW at tt (route-4: 191.0), IR drop 0.059% on VDD, DRC 0 markers, LVS clean, clock-pin slew 144 ps at tt, 48.0 MACs per cycle, layer switch 84 cycles (route-4: 341).
