Run metal-1: the revised revision as a metal-only ECO
=====================================================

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

The fix is to route the changed nets with every other net held: the closing notes of the sign-off tool describe a scratch session from the DEF in which each held net is special, the changed nets are routed, and their wiring is spliced back. That is the next attempt; it has not been made.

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
     - nets whose li1 or met1 shapes lie within a margin of a spare cell to be routed are left free, with guides over their own wires; the router then leaves 21 to 23 met1 spacing violations between a held net's special wires and a free net's wire, far from the change (``act_in[85]`` against ``net9950``, clock leaves against array buses), which the base revision's wires did not have. As special wires, a wire's segments and vias stand as separate rectangles, and the router's end-of-line rule reads each one's end as a line end. They are listed by the held session and left to the sign-off's DRC; freeing those nets and routing again stopped on DRT-0218.

The held session takes about 30 minutes at 4 threads (DEF written and read in 2, pin access 6, eight router iterations the rest).

Run metal-2 freed the nets within 1.5 um of every cell on a net to route: 1,013 nets free, 232 routed. Against spares-1's final database 503 nets had other wires (``scripts/wire_digest.tcl`` on both databases and ``scripts/wire_changes.py``; a malformed digest line stops the comparison, seen once), 380 of them free nets that the router moved. ``check_antennas`` then found 12 nets over the rule (22 in metal-1): ``act_in[2]``, ``act_in[4]``, ``act_in[12]``, ``head_data[0]``, ``weight_store/patch_67_net``, two of the weight store's column words, and SRAM input nets of ``act_store`` and ``refill_port``; ten of them were free nets, two routed ones. Its layout step stopped after the held session on a call of the wire encoder (fixed in the commit after b79732e) and was resumed from the saved patched database and the session's DEF; its antenna step stopped because its scripts were edited while it ran, and the run was not continued. Its timing step found 3 pins over the slew limit on ``weight_store/patch_45_net``, which the ``o21bai_2`` spare drives 55 um from its place, with no larger spare of its family within 40 um.

Run metal-3 frees only the nets within 0.5 um of a spare cell to route, so that the other cells on the routed nets keep their access as it was.
