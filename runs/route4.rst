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
