Runs metal-1 to metal-4: the revised revision as a metal-only ECO
=================================================================

Run metal-1 (first attempt, the router free) broke the antenna rule on nets that the ECO's router moved; runs metal-2 and metal-3 route with the other wires held, and metal-3 failed its sign-off on three shorts that the held route left; run metal-4 ends the antenna step with a route with the router free and is release 1.1's revised revision, signed off (sections at the end).

Run metal-1 is ECO variant ``metal`` on run spares-1's final database, at 6 threads, with the steps of ``mk/eco_flow.mk`` run by hand one after another (commit ad9c2b2 for the first antenna step, a18cd13 for the second). A trial of the same scripts on spares-1's routed database before its repair round (variant metaltest) came first and found one fault: every spare diode is tied low, so the antenna step found none free (fixed in ad9c2b2).

Patch and spares
----------------

The patch finder gave the same patch as in release 1.0 (18 endpoints change, 127 new cells, 3 new registers, 66 nets reused, 60 cells unused). Every new cell took a free spare of its family, and every new register a spare flip-flop of its kind on the revised registers' clock:

::

    [INFO FLW-0953] Metal ECO: 130 spares take the patch's cells and registers, 17 pins rewired, 60 unused cells left in place.
    [INFO FLW-0954] Metal ECO: 250 nets to route again.
    [INFO FLW-0956] Metal ECO timing after routing: setup WNS 0.497 ns at slow, 3.267 ns at fast; hold WNS 0.498 ns at slow, 0.101 ns at fast; slew 0 and capacitance 0 pins over their limits.
    [INFO FLW-0949] Metal ECO timing: no net that the patch reads or drives misses its limits.

125 of the 130 spares have the exact cell of the patch, and 5 a larger drive of the same family. ``scripts/spare_distances.py`` gives each spare's distance from the place that the ECO's rule gives the new cell, and from the place of the same cell in run eco-5 (release 1.0's placed ECO, read from its final database):

::

    family    used    median_um    max_um  placed_median  placed_max
    nand2       46          4.2       9.5            8.7        18.7
    inv         20          4.5      13.3            9.5        23.8
    nor2        19          3.3      10.0            8.6        24.2
    nand3       13          2.9      10.4            9.6        12.3
    a21oi        9          3.6       9.2            6.4        17.7
    nand4        4          3.5      10.7            9.6        10.1
    o21ai        4          6.2       8.7           10.5        14.6
    nor3         2         12.2      12.2           10.0        10.0
    o21bai       2         55.0      55.0           43.7        43.7
    o31ai        2          6.4       6.4           14.2        14.2
    sdfrtp       2         18.6      18.6           26.5        26.5
    a22oi        1          4.0       4.0            5.4         5.4
    a31oi        1          9.9       9.9           11.8        11.8
    nand3b       1          5.6       5.6            3.2         3.2
    o211ai       1         10.2      10.2            9.6         9.6
    or2          1          7.7       7.7            6.4         6.4
    sdfstp       1         32.6      32.6           35.6        35.6
    xor2         1          3.4       3.4            0.5         0.5
    all        130          4.5      55.0            8.7        43.7

Distances are in um, the median and largest of each family: first from the ECO's own place, then from eco-5's cell of the same name.

No read net missed its slew limit, so no read buffer was used; the nets that the patch drives met theirs without a larger spare. Setup and hold are those of the base revision within 2 ps.

Antennas
--------

The ECO's detailed route started from 3,100 violations and ended with none, but it moved wires of nets that the patch does not touch. ``check_antennas`` then found 22 nets over the rule, against none on spares-1's final database read the same way. Of them only ``head_data[0]`` is a net that the patch reads; the others are SRAM input nets of ``weight_store``, array inputs (``act_in[5]``, ``act_in[27]``, ``wgt_in[5]``) and nets of ``act_store`` and ``refill_port``.

Two antenna steps were tried:

.. list-table::
   :header-rows: 1

   * - step
     - method
     - result
   * - first (commit ad9c2b2)
     - the nearest free spare diode joins each gate over the rule
     - round 1 joined 22 diodes, from 80 um to 1.73 mm away; round 2 found 5 nets still over and joined diodes up to 1.95 mm away; round 3 found no free diode left and stopped (FLW-0943)
   * - second (commit a18cd13)
     - the net is first routed again alone; later rounds take a spare diode within 150 um
     - rerouting left 20 of the 22 nets over the rule; round 2 joined 9 diodes within 150 um and rerouted 12 nets (19 nets still over), round 3 joined 2 and rerouted 12 (13 nets still over)

Partial sign-off
----------------

After the second antenna step the flow's finish steps wrote the GDS, and ``eco/report.tcl`` counted the cells against spares-1's final database::

    [INFO FLW-0995] ECO cells: 0 added, 0 removed, 0 resized, 0 moved.
    [INFO FLW-0975] ECO after routing: setup WNS 0.501 ns at slow, 3.263 ns at fast; hold WNS 0.498 ns at slow, 0.101 ns at fast; slew 0 and capacitance 0 pins over their limits.

There was no time left in the session for a full sign-off (about an hour), so the logic, layout and timing checks ran alone, at commit a18cd13: ``signoff run signoff/huningue_eco.toml -D variant=metal -D base=spares -j 10 --out ... --only size,structure,equiv,crossings,frozen,placement,macros,grid,routing,antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,goals`` (13:12 to 13:26)::

    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 131 s
    PASS  placement    4 of 4 items passed, 266 s
    PASS  crossings    4 of 4 items passed, 296 s
    PASS  frozen       6 of 6 items passed, 304 s
    PASS  grid         7 of 7 items passed, 316 s
    PASS  macros       11 of 11 items passed, 330 s
    FAIL  antenna      0 of 1 items passed, 396 s
    PASS  electrical   19 of 19 items passed, 412 s
    PASS  parasitics   3 of 3 items passed, 415 s
    PASS  corners      12 of 12 items passed, 416 s
    PASS  slack        45 of 45 items passed, 416 s
    PASS  exceptions   3 of 3 items passed, 526 s
    PASS  constrained  19 of 19 items passed, 527 s
    PASS  clocks       10 of 10 items passed, 527 s
    PASS  sdc          20 of 20 items passed, 527 s
    PASS  routing      6 of 6 items passed, 742 s
    ERROR goals        3 of 4 items passed, 0 s
    SIGNOFF FAIL huningue_eco (not signed off): 17 passed; failed: antenna, goals; not run: lock, design, bench, coverage, mutants, gatesim, rtl, power, ir, drc, lvs, rebuilt, levels, faults, record

``frozen`` passes with ``base_layers`` kept: the revised revision is metal-only (0 cells added, moved, removed or resized; 699 nets rerouted by the sign-off's count). ``goals`` errs only because the bench, which measures the throughput goal, was left out of this partial run. Setup at ss is +0.501 ns and hold at ff +0.101 ns, within 2 ps of spares-1. DRC, LVS, power, IR drop, the bench and gate simulation were not run on this layout. The own checks were run on it afterwards as mk/signoff.mk runs them, with this run's SPEF: four-state reset XCHECK PASS on the revised RTL, SCAN SHIFT PASS (8 chains of 858, the chain list of spares-1 unchanged), CLOCK REPORT PASS (7,493 sinks; insertion 2.654, 1.512 and 1.040 ns at ss, tt and ff; skew 0.444 ns and clock-path slew 0.214 ns at ss), floorplan check 72 of 72. The worst paths at sign-off are in runs/critical_paths_metal.txt, from this run's SPEF.

Cause
-----

The violations come from the router, not from the patch. With the other nets' wires free, the detailed router rips up and reroutes neighbours of the 250 changed nets to clear its own violations, and long nets that it reroutes so can break the antenna rule. The spare diodes cannot mend that: they stand where the revised logic changes and in 19 clusters, while most of the nets over the rule run to the weight SRAMs far from both.

The fix is to route the changed nets with every other net held: the closing notes of the sign-off tool describe a scratch session from the DEF in which each held net is special, the changed nets are routed, and their wiring is spliced back. That was the next attempt (below).

Second attempt: route with the other wires held (runs metal-2 and metal-3)
-------------------------------------------------------------------------

The ECO now routes the changed nets with every other wire held (``eco/held_route.tcl``, ``eco/held_scratch.tcl``, commits b79732e to the run's). On the way there, trials on metal-2's patched database (``5_3_eco_patched.odb``, which the layout step now saves before routing) found four more causes of moved wires and one tool fault:

.. list-table::
   :header-rows: 1

   * - finding
     - measure
   * - ``global_route -end_incremental`` reroutes nets near the changed ones and destroys their detailed wires: 191 to 209 nets beside the 250 that the patch changes, SRAM input nets and clock leaves among them, all routed again by the detailed router. This is where most of metal-1's moved nets came from.
     - every wire is copied before that step, and a net that lost its wire gets its copy back (209 nets on metal-2). Taking the wires off their nets for the step instead made the global router place every cell again and stop on congestion (GRT-0232).
   * - held nets (special, their shapes as special wires) keep the base revision's guides, and the router stops on them (DRT-0218 on 1,002 nets)
     - a held net's guides are dropped; they are no part of the layout
   * - in a session read from the database, the router crashes after routing when nets are held (``dbITerm::setAccessPoint``, signal 11), and with ``-no_pin_access`` it has no access to the spares' pins (assertion in ``GuideProcessor::coverPins``)
     - the route runs in a session of its own from the patched design's DEF, as the sign-off tool's notes describe; its wires are copied back into the database by the DEF reader's own steps (one path per ``NEW``, points with ``*`` and extensions, vias, ``RECT`` patches)
   * - with every net held, 25 to 49 violations stay where a held met1 wire covers the access to a spare's pin
     - nets whose li1 or met1 shapes lie within a margin of a spare cell to be routed are left free, with guides over their own wires; the router then leaves 21 to 23 met1 spacing violations between a held net's special wires and a free net's wire, far from the change (``act_in[85]`` against ``net9950``, clock leaves against array buses), which the base revision's wires did not have. As special wires, a wire's segments and vias stand as separate rectangles, and the router's end-of-line rule reads each one's end as a line end. They were read as false, listed by the held session and left to the sign-off; freeing those nets and routing again stopped on DRT-0218. Metal-3's sign-off showed that reading wrong for some of them: three are shorts (below), and the ECO now ends with a route with the router free.

The held session takes about 30 minutes at 4 threads (DEF written and read in 2, pin access 6, eight router iterations the rest).

Run metal-2 freed the nets within 1.5 um of every cell on a net to route: 1,013 nets free, 232 routed. Against spares-1's final database 503 nets had other wires (``scripts/wire_digest.tcl`` on both databases and ``scripts/wire_changes.py``; a malformed digest line stops the comparison, seen once), 380 of them free nets that the router moved. ``check_antennas`` then found 12 nets over the rule (22 in metal-1): ``act_in[2]``, ``act_in[4]``, ``act_in[12]``, ``head_data[0]``, ``weight_store/patch_67_net``, two of the weight store's column words, and SRAM input nets of ``act_store`` and ``refill_port``; ten of them were free nets, two routed ones. Its layout step stopped after the held session on a call of the wire encoder (fixed in the commit after b79732e) and was resumed from the saved patched database and the session's DEF; its antenna step stopped because its scripts were edited while it ran, and the run was not continued. Its timing step found 3 pins over the slew limit on ``weight_store/patch_45_net``, which the ``o21bai_2`` spare drives 55 um from its place, with no larger spare of its family within 40 um.

Run metal-3
-----------

Run metal-3 is ECO variant ``metal`` on spares-1's final database with the scripts of commit 6facff5 (the margin of 0.5 um was in the working tree when it started and was committed alone during the run), at 4 threads (the make's ``ECO_THREADS``), with the steps of ``mk/eco_flow.mk`` run one after another as its recipes run them (in a folder named ``metalb`` while metal-2's folder was still in use, renamed ``metal`` for the sign-off, so its logs name ``metalb``). The held route frees only the nets within 0.5 um of a spare cell with a pin to route; the other cells on the routed nets keep the access that they had. Every step ran once, without a restart, from 17:49 to 18:33.

::

    [INFO FLW-0953] Metal ECO: 130 spares take the patch's cells and registers, 17 pins rewired, 60 unused cells left in place.
    [INFO FLW-0935] ECO: global routing removed the wires of 209 nets that the ECO did not change; their wires are put back.
    [INFO FLW-0954] Metal ECO: 250 nets to route again.
    HELD 69436 nets with 979027 shapes; 232 nets to route; 179 nets near their cells left free
    HELD ROUTE: 27 violations left
    [INFO FLW-0932] ECO route: 411 nets copied back (179 of them free beside the routed cells); the router left 27 violations.
    [INFO FLW-0956] Metal ECO timing after routing: setup WNS 0.499 ns at slow, 3.169 ns at fast; hold WNS 0.498 ns at slow, 0.101 ns at fast; slew 0 and capacitance 0 pins over their limits.
    [INFO FLW-0949] Metal ECO timing: no net that the patch reads or drives misses its limits.
    [INFO FLW-0938] Metal ECO antenna round 1: weight_store/write_address\[8\] is routed again (weight_store/g_sram\[0\].sram/wire11492/A).
    [INFO FLW-0938] Metal ECO antenna round 1: head_data\[1\] is routed again (act_store/place7498/A).
    [INFO FLW-0938] Metal ECO antenna round 1: head_data\[0\] is routed again (place7505/A).
    [INFO FLW-0944] Metal ECO antenna round 2: spare_diode_2_307 joins head_data\[1\] at act_store/place7498/A, 97.5 um away.
    [INFO FLW-0944] Metal ECO antenna round 2: spare_diode_2_545 joins head_data\[0\] at place7505/A, 82.3 um away.
    [INFO FLW-0938] Metal ECO antenna round 3: head_data\[0\] is routed again (place7505/A).
    [INFO FLW-0939] Metal ECO antennas: 0 nets over the rule.
    [INFO FLW-0975] ECO after routing: setup WNS 0.499 ns at slow, 3.169 ns at fast; hold WNS 0.498 ns at slow, 0.101 ns at fast; slew 0 and capacitance 0 pins over their limits.
    [INFO FLW-0995] ECO cells: 0 added, 0 removed, 0 resized, 0 moved.

The spares are the same 130 as in metal-1 (the matching does not depend on routing), so the distance table above stands. After the layout step only three nets broke the antenna rule, all of them nets that the patch changes (``head_data[0]``, ``head_data[1]`` and ``weight_store/write_address[8]``); one more held route cleared the write address, two spare diodes within 150 um and a last route cleared the two header bits. No read buffer and no larger spare was needed. Against spares-1's final database, 257 nets have other wires (``scripts/wire_digest.tcl`` and ``scripts/wire_changes.py``): the 105 changed nets that the base revision has (the patch's 127 new nets come on top), 133 free nets that the router moved near the spares, and 18 nets that lost their wire because the patch left them with one pin. Metal-1 rerouted 699 nets by the sign-off's count.

The held sessions left 27, 5, 4 and 0 router violations between held and free wires, to be judged by the sign-off on the copied-back layout; three of them are shorts (below).

Header take against release 1.0's placed ECO (``make header-paths HEADER_BASE=`` eco-5's results ``HEADER_ECO=`` metal-3's, flow SPEF, ss, func; ``base`` columns are eco-5, ``eco`` columns metal-3)::

    target base_slack_ns base_cells eco_slack_ns eco_cells
    act_store/g_row[0].sram/sram_macro/csb0 4.478 22 3.742 23
    act_store/g_row[1].sram/sram_macro/csb0 5.405 20 4.587 21
    act_store/g_row[2].sram/sram_macro/csb0 4.190 23 3.851 23
    act_store/g_row[3].sram/sram_macro/csb0 4.633 22 4.226 22
    act_store/g_row[4].sram/sram_macro/csb0 3.042 25 2.670 25
    act_store/g_row[5].sram/sram_macro/csb0 3.758 24 3.188 24
    act_store/row_ready[1]$_DFF_PN0_/D 2.124 27 2.159 27
    act_store/row_ready[2]$_DFF_PN0_/D 1.764 29 1.846 29
    act_store/row_ready[3]$_DFF_PN0_/D 2.552 29 2.620 29
    act_store/row_ready[4]$_DFF_PN0_/D 2.198 28 2.156 28
    act_store/row_ready[5]$_DFF_PN0_/D 2.188 30 2.169 30

On spares the header take's paths into the csb0 pins are 0.34 to 0.82 ns slower than eco-5's (worst +2.670 ns against +3.042), with at most one gate level more: the spares stand where they are, a few um to 55 um from where eco-5 placed its new cells. The row-ready paths are within 0.08 ns.

Sign-off of metal-3
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/huningue_eco.toml -D variant=metal -D base=spares -j 12 --record``, started at 18:33 on metal-3's final database::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        15 of 15 items passed, 22 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  coverage     3 of 3 items passed, 31 s
    PASS  structure    7 of 7 items passed, 91 s
    PASS  mutants      2 of 2 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  grid         7 of 7 items passed, 278 s
    PASS  crossings    4 of 4 items passed, 362 s
    PASS  macros       11 of 11 items passed, 367 s
    PASS  antenna      1 of 1 items passed, 383 s
    PASS  parasitics   3 of 3 items passed, 396 s
    PASS  electrical   19 of 19 items passed, 398 s
    PASS  corners      12 of 12 items passed, 405 s
    PASS  slack        45 of 45 items passed, 406 s
    PASS  placement    4 of 4 items passed, 409 s
    PASS  gatesim      24 of 24 items passed, 439 s
    PASS  rtl          6 of 6 items passed, 443 s
    PASS  exceptions   3 of 3 items passed, 560 s
    PASS  constrained  19 of 19 items passed, 560 s
    PASS  clocks       10 of 10 items passed, 560 s
    PASS  sdc          20 of 20 items passed, 562 s
    PASS  frozen       6 of 6 items passed, 567 s
    PASS  power        3 of 3 items passed, 665 s
    PASS  ir           2 of 2 items passed, 882 s
    FAIL  routing      4 of 8 items passed, 1050 s
    FAIL  lvs          10 of 11 items passed, 1802 s
    FAIL  drc          3 of 4 items passed, 3016 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL huningue_eco (not signed off): 27 passed; failed: routing, drc, lvs; not applicable: rebuilt, levels, faults, record

The held route's router violations were not all false: three are shorts, which ``routing`` and ``lvs`` both report, and four met1 spacing violations stand beside them, all near the change, and DRC marks two of those spots (3 markers of m1.2, met1 spacing 0.14 um). ``antenna``, ``frozen`` (base_layers kept, 0 cells added, moved, removed or resized; 384 nets rerouted by the sign-off's count, 699 in metal-1), ``slack`` (setup func ss / tt / ff +0.499 / +2.560 / +3.163 ns, shift +4.939 / +7.280 / +8.252; hold +0.506 / +0.218 / +0.101), ``electrical``, ``power`` (191.4 mW at tt), ``ir`` (0.059%), ``equiv``, ``bench`` and ``gatesim`` pass. ``--record`` wrote the level's figures into runs/signoff.csv; they are kept in runs/signoff_metal.csv instead, and runs/signoff.csv keeps release 1.0's. The own checks on the layout, as ``checks-eco`` runs them, with this sign-off's SPEF: XCHECK PASS on the revised RTL; SCAN SHIFT PASS, 8 chains of 858 (chain list unchanged); CLOCK REPORT PASS, 7,493 sinks, insertion 2.655 / 1.512 / 1.040 ns at ss / tt / ff, skew 0.445 ns and clock-path slew 0.214 ns at ss; CRITICAL PATHS PASS (func ss setup +0.4989 ns, hold at ff +0.1010 ns; runs/critical_paths_metal.txt); floorplan check 72 of 72.

Last route (trial metalfix)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router, free, on metal-3's routed database (``5_3_fillcell.odb``; ``eco_detailed_route`` as in the placed ECO, 18 minutes at 4 threads) started from 9 violations and ended with none; ``check_antennas`` then found no net over the rule, and 12 nets had other wires than in metal-3 (266 against spares-1). ``eco/metal_antenna.tcl`` now ends with this route and checks the antenna rule after it. The trial's finish steps wrote its GDS, and a partial sign-off of the failing and nearby checks ran on it (``signoff run signoff/huningue_eco.toml -D variant=metalfix -D base=spares -j 8 --only routing,antenna,frozen,lvs --out`` a scratch folder, with an untracked copy of ``signoff/huningue_eco_metal.toml`` for that variant name)::

    PASS  antenna      1 of 1 items passed, 189 s
    PASS  frozen       6 of 6 items passed, 407 s
    PASS  routing      6 of 6 items passed, 626 s
    PASS  lvs          11 of 11 items passed, 1504 s
    SIGNOFF PARTIAL huningue_eco (not signed off): 4 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, power, ir, drc, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Routing, LVS, antenna and frozen pass on it: the shorts and spacing violations are gone, the layout is still metal-only, and no net breaks the antenna rule. DRC, timing and the rest were not run on it, and the full sign-off of a layout built by the flow with the last route has not been run.

Run metal-4
~~~~~~~~~~~

Run metal-4 is the flow's ECO variant ``metal`` with the scripts of commit d6ce4e9: metal-3's layout (``5_3_eco.odb``) and timing (``5_3_eco2.odb``) steps, whose scripts differ from d6ce4e9's only in comments, are kept, and the antenna step (``eco/metal_antenna.tcl``, which now ends with the last route), the flow's finish and GDS steps and the cell report ran again at 4 threads, 20:12 to 20:53 (antenna step 35 minutes, finish and GDS 6). The antenna step's log (build/flow/logs/.../metal/5_3_eco_antenna.log)::

    [INFO FLW-0938] Metal ECO antenna round 1: head_data\[1\] is routed again (act_store/place7498/A).
    [INFO FLW-0938] Metal ECO antenna round 1: head_data\[0\] is routed again (place7505/A).
    [INFO FLW-0938] Metal ECO antenna round 1: weight_store/write_address\[8\] is routed again (weight_store/g_sram[0].sram/wire11492/A).
    HELD ROUTE: 5 violations left
    [INFO FLW-0944] Metal ECO antenna round 2: spare_diode_2_307 joins head_data\[1\] at act_store/place7498/A, 97.5 um away.
    [INFO FLW-0944] Metal ECO antenna round 2: spare_diode_2_545 joins head_data\[0\] at place7505/A, 82.3 um away.
    HELD ROUTE: 4 violations left
    [INFO FLW-0938] Metal ECO antenna round 3: head_data\[0\] is routed again (place7505/A).
    HELD ROUTE: 0 violations left
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0939] Metal ECO antennas: 0 nets over the rule.
    [INFO FLW-0975] ECO after routing: setup WNS 0.499 ns at slow, 3.169 ns at fast; hold WNS 0.498 ns at slow, 0.101 ns at fast; slew 0 and capacitance 0 pins over their limits.
    [INFO FLW-0995] ECO cells: 0 added, 0 removed, 0 resized, 0 moved.

The last route (``DRT-0199``) started from 9 violations, as in the trial, and ended with none. Against spares-1's final database, 266 nets have other wires (metal-3: 257; ``scripts/wire_digest.tcl`` and ``scripts/wire_changes.py``), and the patch's 127 new nets come on top. The spares, the two diodes and the layout picture are metal-3's (``scripts/layout_picture.py`` writes the same file byte for byte), and so are the header-take paths (``make header-paths`` on metal-4 gives the table above to the last digit).

Sign-off of metal-4
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/huningue_eco.toml -D variant=metal -D base=spares -j 7 --record``, 20:53 to 21:45 (52 minutes), beside a clean-checkout build::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        15 of 15 items passed, 19 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  coverage     3 of 3 items passed, 28 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  crossings    4 of 4 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 228 s
    PASS  grid         7 of 7 items passed, 254 s
    PASS  antenna      1 of 1 items passed, 334 s
    PASS  parasitics   3 of 3 items passed, 379 s
    PASS  electrical   19 of 19 items passed, 381 s
    PASS  slack        45 of 45 items passed, 384 s
    PASS  corners      12 of 12 items passed, 388 s
    PASS  mutants      2 of 2 items passed, 395 s
    PASS  placement    4 of 4 items passed, 426 s
    PASS  rtl          6 of 6 items passed, 504 s
    PASS  macros       11 of 11 items passed, 529 s
    PASS  frozen       6 of 6 items passed, 531 s
    PASS  exceptions   3 of 3 items passed, 541 s
    PASS  gatesim      24 of 24 items passed, 543 s
    PASS  constrained  19 of 19 items passed, 543 s
    PASS  clocks       10 of 10 items passed, 544 s
    PASS  sdc          20 of 20 items passed, 552 s
    PASS  power        3 of 3 items passed, 672 s
    PASS  routing      6 of 6 items passed, 791 s
    PASS  ir           2 of 2 items passed, 917 s
    PASS  lvs          11 of 11 items passed, 1781 s
    PASS  drc          3 of 3 items passed, 3097 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS huningue_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Routing: 0 violations, 0 shorts, 0 opens of 70,275 signal nets, nothing above met4. LVS: clean, 493,105 instances and 70,802 nets compared, the SRAMs as black boxes. DRC: 0 markers of 236 rules (density not judged). Frozen: ports, pins, pin order, outline, clock tree and base_layers unchanged; 0 cells added, removed, resized or moved; 393 nets rerouted by the sign-off's count. Slack: setup func ss / tt / ff +0.499 / +2.560 / +3.163 ns, shift (recovery at rst_n) +4.939 / +7.280 / +8.252; hold +0.506 / +0.218 / +0.101 (every mode); antenna 0 nets; power 191.4 mW at tt; IR drop 0.059% (1.06 mV). The 17 recorded figures equal metal-3's but the wire length (3.80096e+06 against 3.80095e+06 um). They stand in runs/signoff.csv, which holds release 1.1's rows from here (release 1.0's are in runs/signoff_1.0.csv); runs/signoff_metal.csv keeps metal-3's.

Own checks on metal-4, as ``checks-eco`` runs them, with this sign-off's SPEF: XCHECK PASS on the revised RTL; SCAN SHIFT PASS, 8 chains of 858 (chain list unchanged); CLOCK REPORT PASS, 7,493 sinks, insertion 2.655 / 1.512 / 1.040 ns at ss / tt / ff, skew 0.445 ns and clock-path slew 0.214 ns at ss (as metal-3); CRITICAL PATHS PASS (func ss setup +0.4989 ns, hold at ff +0.1010 ns; runs/critical_paths_metal.txt); floorplan check 72 of 72.

