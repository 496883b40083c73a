Clock tree and first global route
=================================

All runs start from placement run place-5 (commit b6f738a: refill_port change, scan chains stitched, 154 lock-up latches) unless named. Insertion delay is the late arrival of the rising edge at every register, clock-gate and SRAM clock pin, with the SDC's 5% derate and placement parasitics, from ``make clock-report`` (scripts/clock_report.sh, one corner per session).

Place-5
-------

The refill change removed the two paths that place-4 left without margin. The flow's detailed-placement report reads::

    worst slack max 0.74
    clk period_min = 12.59 fmax = 79.40

The chains are stitched inside the placement step, after the control region has moved its members::

    [INFO FLW-0911] Scan stitch: 8 chains of 852, 852, 853, 852, 852, 853, 852, 853 flip-flops, 154 lock-up latches.

``make scan-sim`` on the placed database passes (``SCAN SHIFT PASS: 8 chains of 852 to 853 registers``, 90 s). The same simulation on a copy in which the scan input of chain 3's 100th register was tied to the 98th register's output fails, as it should::

    chain 3: 478 of 885 bits wrong, the pattern leaves after 851 shifts, not 852

CTS-1 to CTS-3: the stock tree builder
--------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - insertion at ss, min / mean / max (ns)
     - at tt, max (ns)
     - worst tree slew at ss (ns)
   * - cts-1
     - stock, clusters of 20 registers within 60 um
     - 3.26 / 4.92 / 6.21
     - 3.59
     - 1.16
   * - cts-2
     - root clkbuf_16 at the clock pin, SRAM and gate clusters of 4 within 250 um
     - 2.40 / 4.53 / 6.11
     - 3.51
     - 0.98
   * - cts-3
     - root clkbuf_16 at the clock pin
     - 2.21 / 4.66 / 5.77
     - 3.35
     - 0.94

Every run misses the 3.0 ns limit by about 3 ns. The path to an SRAM clock pin in cts-3 shows why::

    clock_root                  clkbuf_16  fanout 2  at (1510, 14)    0.51
    clkbuf_0_clock_root         clkbuf_16  fanout 2  at (1449, 851)   1.06
    clkbuf_1_1_0_clock_root     clkbuf_16  fanout 4  at (1805, 851)   1.71  slew 0.47
    clkbuf_leaf_4_clock_root    clkbuf_16  fanout 3  at (1805, 1499)  2.35
    weight_store/delaybuf_27_clk ... delaybuf_34_clk (8 in a row)     4.41

The tool puts the 71 clock gates and 18 SRAM clock pins on one tree and the 453 ungated registers on another, and reaches its leaf level at about 2.35 ns because each stage drives several long branches. It then balances every sink to the slowest gated subtree (two buffer levels under each gate, up to 0.9 ns more) with chains of delay buffers, which adds 1.5 to 3.5 ns. Moving the root to the pin took 0.4 ns off the port wire, and smaller gate clusters changed little. The stock builder cannot meet the limit on this floorplan, so the tree needs the designed trunk of the specification, with gated and free branches balanced by design. That is open.

The SDC's 0.25 ns clock-path slew limit (about 150 ps at tt) is not used by the tool's clock-net repair, which works to the 1.0 ns design limit, and about 1,000 tree pins are over it in every run.

GRT-1: congestion at the control region
---------------------------------------

Global routing of cts-3 with adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4 stopped improving at about 2,260 overflows after 20 of 30 extra iterations, and was stopped. Overflow by 100 um bin (die coordinates)::

    (1100, 1300) 580   (1200, 1100) 287   (1000, 1300) 280   (1100, 1400) 217   (1100, 1200) 217

All of it lies in and beside the control region. Cell density in 50 um bins there reached 107%, 91% and 83% while other bins of the region held under 10%. The control region scaled its members' global places into the region in proportion, and those places spanned the whole die, so the members kept the global placer's clusters at a fifth of their size.

Fix (place-6): the region is now filled by recursive bisection on the members' global places, split by cell area, which keeps their order and gives an even density (about 65% on the place-5 members, repair buffers included). met1 keeps more tracks (adjustment 0.3), and the first pass routes with ``-allow_congestion`` so that what is left shows as violations.

Tree-1: a designed tree
-----------------------

flow/clock_tree.tcl builds the tree itself, before the tool's builder, which is then given only the clock port (``-clk_nets clk``) and leaves it alone. Each of the 71 clock gates is cloned once for every local group of its registers (316 clones in all), and each clone stands beside a leaf buffer of its own; the clones share the gate's enable and test-enable nets, so the logic is unchanged. Ungated registers and each SRAM clock pin get a buffer in a gate's place, so every sink sees the same number of stages. Above the leaves, drivers are grouped within a load budget of about 0.2 ns of slew at ss, moved toward the clock pin along paths that avoid the SRAMs, and driven by clkinv_16 levels sized so that each level has about the same delay. Eighteen early groups near the root get a delay buffer as stem. The tree's cells are set dont_touch, because the flow's inverter repair before the tool's builder would otherwise take the tree apart.

Run on place-6 with::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow FLOW_VARIANT=tree7 NUM_CORES=4 \
      PRE_CTS_TCL=flow/clock_tree.tcl "CTS_ARGS=-clk_nets clk" do-cts

``make clock-report`` after the tree on place-6, with placement parasitics::

    corner   mode   parasitics    sinks  min_ns mean_ns  max_ns skew_ns tool_skew  slew_ns
    slow     func   placement      7380   1.767   2.508   2.671   0.270     1.238    0.210
    typical  func   placement      7380   1.055   1.466   1.557   0.170     0.890    0.132
    fast     func   placement      7380   0.755   1.041   1.101   0.126     0.749    0.105

The shift rows are equal. Every register group and all 18 SRAM pins arrive within 2.43 to 2.75 ns at ss. After the tree, worst setup is +1.22 ns at ss (the stock tree gave +0.07) and worst hold +0.072 ns at ff (stock +0.100). A trial global route raised the insertion to 2.73 ns and left four branches to activation SRAM pins at up to 0.41 ns of slew at ss, because the router detours them through the crowded channels between the SRAM levels. The limit is now set by nine stages loaded to their slew budget: 0.38 ns at the port and root, seven inverter levels of 0.20 to 0.24 ns, the clock gate and the leaf buffer.

The same script was then run through global and detailed routing on place-6 (variant ``tree``, 6 threads, 124 minutes with the router's five antenna rounds; four antenna nets are left). The flow's global-route report reads WNS and TNS 0. ``make clock-report`` on the routed database, with parasitics estimated from the routes (no extraction)::

    corner   mode   parasitics    sinks  min_ns mean_ns  max_ns skew_ns tool_skew  slew_ns
    slow     func   global_route   7380   1.748   2.466   2.691   0.365     1.178    0.221
    typical  func   global_route   7380   1.044   1.443   1.569   0.199     0.857    0.143
    fast     func   global_route   7380   0.748   1.026   1.113   0.146     0.724    0.112
    CLOCK REPORT PASS

Tree-1 has not been through extraction and sign-off, nor made the flow's tree, and the script's first version named each buffer and its net alike, which the final netlist cannot carry; nets are now named with a ``_net`` suffix.
