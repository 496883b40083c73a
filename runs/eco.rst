Designed tree in the flow, and the repair round on the routed database
======================================================================

Route-2 is the second pass through the whole flow, at commit 1851378 with the ECO stage as amended in the commit that adds this record: place-6 (unchanged), the designed clock tree of flow/clock_tree.tcl as the flow's tree (run tree-2), global and detailed routing, then the repair round of flow/eco.tcl on the routed database (``make eco``), fill, the final report and the GDS. 8 threads, OR_SEED 7.

Tree-2: the designed tree in the flow
-------------------------------------

The tree script now runs as the clock-tree step's PRE_CTS_TCL, with ``CTS_ARGS = -clk_nets clk``; the tool's builder then finds only the root inverter on the pin's net and builds nothing (``CTS-0041 Net "clk" has 1 sinks. Skipping...``). The leaf budget went from 0.125 to 0.10 pF, because tree-1's clock slew at tt (143 ps with route-estimated parasitics) was close to sign-off's 150 ps limit::

    [INFO FLW-0931] Clock tree: 508 leaves, 71 clock gates with 382 clones.
    [INFO FLW-0932] Clock tree level 2: 75 inverters.   ... level 8: 2 inverters.
    [INFO FLW-0934] Clock tree root sky130_fd_sc_hd__clkinv_16 drives 2 drivers.
    [INFO FLW-0935] Clock tree: median register arrival 2.509 ns, 20 stems delayed.

``make clock-report`` on the global-route database, parasitics estimated from the routes::

    corner   mode   parasitics    sinks  min_ns mean_ns  max_ns skew_ns tool_skew  slew_ns
    slow     func   global_route   7446   1.645   2.432   2.611   0.347     1.243    0.215
    typical  func   global_route   7446   0.979   1.421   1.540   0.239     0.891    0.133
    fast     func   global_route   7446   0.701   1.009   1.094   0.182     0.747    0.111
    CLOCK REPORT PASS

(shift rows equal). Global routing had no overflow (23.3% of met1 to met4 used, 4,954 mm of wire). The flow's report after its repair read WNS 0 and worst slack +0.46 ns at ss, with 47 slew and 8 capacitance pins over their limits; the repair there ran with 30% slew and capacitance margins (flow/global_route.tcl). Detailed routing took 83 minutes with the flow's five antenna rounds and ended with no violations and no antenna nets.

Extracted (flow/extract.tcl, OpenRCX with the kit's maximum and minimum rules), the routed database read at the start of the repair round::

    [INFO FLW-0951] ECO before repair: setup WNS 0.376 ns, TNS 0.000 ns at slow; hold WNS 0.257 ns at slow,
      0.048 ns at fast; slew 243 and capacitance 9 pins over their limits.

So the designed tree removed the setup misses of route-1 (-1.087 ns at sign-off), which came from SRAM clocks padded 3.5 ns late. The slew misses lie on 31 nets, and most of their pins are antenna diodes: the flow's rounds had stacked diodes on SRAM input nets, up to 89 on one net, because a diode adds little to the allowance of a pin whose gate area is as small as an SRAM input's.

ECO-1: developing the repair round on route-1
---------------------------------------------

The round was first run on a copy of route-1's routed database (variant eco1, 6 threads). What stopped it, and the change each time:

- ``DPL-0011 Padding check failed`` on four new buffers beside locked tie cells. The placer cannot keep a locked cell's padding; tie cells are left unlocked.
- ``GRT-0029 Pin ... wire12131/X does not have geometries below the max routing layer``: the repair had used a cell of the kit's don't-use list (its output is on met5). The round now sets the flow's don't-use list.
- ``DRT-1010 Unsupported non-orthogonal wire`` on 42 nets that the repair had not touched. Their wires had been rewritten by the extraction in the same session (OpenRCX orders each wire), and the router misreads some rewritten wires. Extraction now runs in a session of its own that saves nothing, and the round reads its SPEF files. The router then accepted the database.

On route-1 the round's repair took setup from -1.155 ns to -0.120 ns at ss (the remaining paths start at SRAM clocks of the stock tree), slew pins from 634 to 67 and capacitance pins from 12 to 2, and it buffered the SRAM write enable that kept its antenna violation. Rerouting then broke the antenna rule on 14 nets, which the next rounds brought to 3. The run was stopped once route-2 was ready, and its database is not used.

Route-2: the repair round
-------------------------

The first attempt on route-2 buffered one SRAM input in its first antenna round and added diodes in the same round; the router then left nets unrouted and the round stopped (``FLW-0953``). A round now does one or the other. Its repair also left 101 slew pins: repair_design could not buffer the nets with stacked diodes, nor nets whose routes detour round the SRAMs, since it estimates new wires from a Steiner tree, and three tie cells drove SRAM pins over long wires.

The round that was kept:

- 132 SRAM inputs that carried three diodes or more, or broke the antenna rule, or missed their slew limit, lost their 3,748 diodes and got a buffer beside the pin.
- repair_design (20% margins), then three tie cells moved to their SRAM pins, six SRAM read-data pins over their capacitance limit got a buffer beside the pin, six long nets a buf_8 halfway, and repair_design again.
- repair_timing for setup (0.1 ns margin, no buffer removal) and hold (0.05 ns margin).

::

    [INFO FLW-0951] ECO after the first repair_design: setup WNS 0.376 ns ...; slew 20 and capacitance 6 pins over their limits.
    [INFO FLW-0951] ECO after repair, before legalisation: setup WNS 0.376 ns, TNS 0.000 ns at slow; hold WNS 0.381 ns at slow,
      0.090 ns at fast; slew 5 and capacitance 6 pins over their limits.
    [INFO FLW-0952] ECO repair: 279 nets to route again, 176 nets and -3572 cells added.

The pins still over before rerouting are the SRAM pins whose tie cells or buffers were just moved or added: the timer still holds the extracted parasitics of their old, long wires until the round extracts again.
