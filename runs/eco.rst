Designed tree in the flow, and the repair round on the routed database
======================================================================

Route-2 is the second pass through the whole flow, with the flow files of commit f19937b: place-6 (unchanged), the designed clock tree of flow/clock_tree.tcl as the flow's tree (run tree-2), global and detailed routing, then the repair round of flow/eco.tcl on the routed database (``make eco``), fill, the final report and the GDS. 8 threads, OR_SEED 7.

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

Its antenna rounds, diodes and routing
--------------------------------------

The round's first route (pin access, then 3,575 violations falling to none in eight iterations, about 16 minutes) broke the antenna rule on 73 nets: the 3,748 diodes it removed had protected long wires that now end at the new buffers, and rerouted nets had none. Five of them ended at SRAM inputs and got buffers too. For the rest the first attempt called repair_antennas, which crashed with a segmentation fault in ``RepairAntennas::setDiodeLoc``, first in the repair session and again in a fresh session on the saved database. flow/eco_antenna.tcl therefore reads check_antennas' report and places a diode beside each pin that the report lists, then routes again::

    [INFO FLW-0967] ECO antenna round 1: 70 nets over the rule, 104 diodes added, 70 nets to route again.
    [INFO FLW-0967] ECO antenna round 2: 12 nets over the rule, 30 diodes added, 12 nets to route again.
    [INFO FLW-0967] ECO antenna round 3: 5 nets over the rule, 21 diodes added, 5 nets to route again.
    [INFO ANT-0002] Found 1 net violations.
    [INFO FLW-0963] Net names: 55 nets renamed apart from instances.
    [INFO FLW-0962] ECO after routing: setup WNS 0.415 ns, TNS 0.000 ns at slow; hold WNS 0.382 ns at slow, 0.090 ns at fast;
      slew 71 and capacitance 3 pins over their limits.

Every route ended with no router violations. The antenna stage took 30 minutes and the whole round about 75.

The 55 renamed nets are the stems of ungated register groups and SRAM pins, which the tree script of this run named like their buffers; Verilator refused the netlist (``Instance has the same name as variable``). flow/clock_tree.tcl now names them apart, and flow/net_names.tcl renames any such net before the round writes its database, so route-2's database carries the names that the current tree script gives. Route-2's tree was built before that change, so rerunning the flow from its clock tree gives a database that differs from route-2 only in those names.

Clock tree after routing
------------------------

``make clock-report`` on route-2's final database with the hand-off SPEF of each corner (OpenRCX, the kit's maximum, nominal and minimum rules)::

    corner   mode   parasitics    sinks  min_ns mean_ns  max_ns skew_ns tool_skew  slew_ns slew_limit
    slow     func   spef           7446   1.596   2.400   2.627   0.425     1.389    0.221 0.25
    typical  func   spef           7446   0.930   1.372   1.491   0.251     0.968    0.139 0.25
    fast     func   spef           7446   0.651   0.945   1.030   0.178     0.794    0.098 0.25
    CLOCK REPORT PASS

(shift rows equal). Against route-1's stock tree, insertion at ss fell from 6.26 to 2.63 ns and the largest clock-path slew from 726 to 221 ps.

What is left, and why
---------------------

- Slew at ss (71 pins, worst 3.84 ns) and capacitance (3 pins): two clkbuf_1 wire buffers (wire13488, wire13489) added by the round's own repair_design drive loads 950 um away (Manhattan), from the control region to placement buffers in the north-west. The SPEF that the round reads has no parasitics for nets the repair creates, so it sized them for short wires. The other slew pins are one clock-gate enable net with 18 pins besides its diodes, which got 51 diodes in three rounds and is just over (1.075 ns): check_antennas' report lists every pin of a violating net, and the round adds a diode beside each.
- Two scan inputs (scan_in[3], [4]) drive their chain's first register with no buffer between (sign-off's port-buffer item; before the round scan_in[0] did too, and the round's repair buffered it). The chains are stitched after the flow buffers the ports. A port-buffer step was drafted for the antenna session; on a trial on the route-2 database without the round it found exactly these three ports, but the legaliser could not place a tie cell beside the locked cells (DPL-0036), and the step was left out of this run.
- One antenna net: act_store/g_row[2].sram/net10698 on met3, ratio 4,577 against 3,122, into the buffer beside an SRAM data input, after three rounds of diodes.

Route-2 before the round (variant pre)
--------------------------------------

As a reference, the flow's routed database of route-2 was also taken to GDS without the round (plain filler, nets renamed the same way) and signed off with ``signoff run signoff/huningue.toml -D variant=pre --out build/signoff/pre``: every check passed but electrical (243 slew pins over at ss, worst 2.06 ns at an SRAM chip select; 9 capacitance pins, SRAM read data up to 138.6 fF; the same three scan inputs), and the rows for slack, clocks and antenna in the open-item list, which that run showed to pass. Setup slack +0.376 ns, hold +0.034 ns, power 194.8 mW, DRC and LVS clean. The clock report on it with sign-off's extracted SPEF of each corner::

    corner   mode   parasitics    sinks  min_ns mean_ns  max_ns skew_ns tool_skew  slew_ns slew_limit
    slow     func   spef           7446   1.596   2.401   2.629   0.426     1.389    0.215 0.25
    typical  func   spef           7446   0.930   1.372   1.492   0.252     0.969    0.134 0.25
    fast     func   spef           7446   0.652   0.945   1.030   0.178     0.794    0.095 0.25
    CLOCK REPORT PASS

Sign-off of route-2
-------------------

``signoff run signoff/huningue.toml -j 8 --record`` on route-2's final database, 53 minutes: SIGNOFF OPEN, 27 checks pass, open only electrical and antenna (rows in signoff/pending). Worst slack per mode and corner, setup / hold (ns), with no negative slack anywhere (TNS 0)::

    func   ss_100C_1v60  +0.415 / +0.349    tt_025C_1v80  +2.773 / +0.177    ff_n40C_1v95  +3.277 / +0.090
    shift  ss_100C_1v60  +4.827 / +0.349    tt_025C_1v80  +7.224 / +0.177    ff_n40C_1v95  +8.227 / +0.090

Clocks pass (clock-pin slew and port-register skew), DRC passes (236 KLayout rules, no marker; density rules not judged), LVS is clean with the SRAMs as black boxes, static IR drop is 0.06% on VDD and 0.05% on VSS, power 194.7 mW at tt. Electrical: 71 slew pins over at ss, 7 at tt, 6 at ff (worst 3.84 ns at ss), 3 capacitance pins at ss (worst 210.5 fF against 81.5 fF), and scan_in[3], scan_in[4] without a port buffer. Antenna: act_store/g_row[2].sram/net10698 on met3, ratio 4,577 against 3,122. ``make scan-sim`` on the final netlist passes (8 chains of 852 to 853 registers), and ``make handoff`` wrote every view from this database.
