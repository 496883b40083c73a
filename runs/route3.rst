SRAM pin buffers at placement (route-3)
=======================================

Route-3 is the third pass through the whole flow, with the flow files of commit 1bd4684, from the floorplan of place-6 on. 8 threads, OR_SEED 7. It moves the cure of route-2's worst class of violation, long wires into SRAM inputs with stacked diodes, from the repair round to placement.

Placement
---------

flow/sram_pins.tcl runs at the end of global placement, after the scan stitch. Every SRAM input gets a buf_4 of its own and every tied SRAM input a tie cell of its own, placed just outside the macro's halo beside the pin, and every loaded SRAM output a buf_8 there. The stubs between buffer and pin are dont-touch, so that the repairs after it can size the buffers but not remove them or buffer the stub. Each chain now starts at a buffer beside its scan_in port, placed by flow/scan_stitch.tcl.

::

    [INFO FLW-0911] Scan stitch: 8 chains of 852, 852, 853, 852, 852, 853, 852, 853 flip-flops, 156 lock-up latches.
    [INFO FLW-0940] SRAM pins: 440 input buffers, 61 tie cells and 272 output buffers placed beside the pins.

Three attempts stopped before the one that was kept:

- ``EST-0104 inconsistent parasitics state`` in insert_buffer. The scan stitch edits the database directly, which leaves the estimator out of step with the netlist. The script now estimates the wires again before it inserts.
- ``RSZ-3006 Failed to insert buffer before loads``: the buffers themselves were dont-touch, which stops the resizer from buffering the wire into them. Only the stubs are dont-touch now.
- ``ODB-0373 Attempt to connect iterm to dont_touch net`` in the flow's antenna repair after global routing: a diode cannot join a dont-touch stub. In this run the stubs were released at the start of global routing (flow/global_route.tcl of 1bd4684), with the consequence below.

After legalization every buffer and tie cell stands within 24 um of its pin (median 15.8 um). Design area after detailed placement 2,562,849 um2 (47%).

Global routing
--------------

No overflow (22.7% of met1 to met4 used, 4,818 mm of wire), worst slack +1.08 ns at ss with placement-based clock (route-2: +0.46 ns), and 47 slew and 5 capacitance pins over their limits in the flow's report (route-2: 47 and 8). The flow's antenna repair inserted 2,249 diodes and left no violation (route-2: 3,564 diodes and 13 nets left), and the margin round of flow/antenna.tcl left 3 nets.

The five capacitance pins are SRAM read-data pins. With the stubs released before the global-route repair, that repair saw five output stubs whose global routes run along the macro edge to its corner and back, and it put chains of up to five clkbuf_2 wire buffers on them (``wire11816`` to ``wire11820`` on row 1's ``dout1[11]``). The slew pins are flip-flop inputs in the west array column with up to 8 diodes each from the flow's antenna repair.

Since commit ea63e49 the stubs stay dont-touch through the global-route repair, and flow/antenna.tcl releases them and then runs the flow's antenna repair itself. On the same clock-tree database (variant grt3b, 4 threads) every SRAM stub stays direct, and the report after global routing has 2 slew and 4 capacitance pins over, with worst slack +1.10 ns. That database was not routed further in this session.

Detailed routing
----------------

79 minutes with the flow's antenna rounds, no router violation and no antenna violation at the end. Extracted (flow/extract.tcl) at the start of the repair round, against route-2::

    [INFO FLW-0951] ECO before repair: setup WNS 0.346 ns, TNS 0.000 ns at slow; hold WNS 0.416 ns at slow, 0.093 ns at fast;
      slew 305 and capacitance 2 pins over their limits.

.. list-table::
   :header-rows: 1

   * - routed database, before the round
     - route-2
     - route-3
   * - diodes (nets carrying them)
     - 7,934 (1,094)
     - 6,046 (1,031)
   * - most diodes on one net
     - 110
     - 51
   * - nets with more than 4 diodes
     - 369
     - 381
   * - SRAM inputs over 1.0 ns at ss (worst slew)
     - 15 (2.056 ns)
     - 0 (0.131 ns)
   * - slew and capacitance pins over at ss
     - 243 and 9
     - 305 and 2
   * - setup WNS at ss, hold WNS at ff
     - +0.376, +0.048 ns
     - +0.346, +0.093 ns

Figures from scripts/sram_pin_report.tcl and flow/eco.tcl on the SPEF that flow/extract.tcl wrote for the slow corner. The SRAM inputs are clean and the antenna rule holds before any repair, but the slew misses remain, now on other nets: the flow's antenna repair stacks diodes on long nets into flip-flop and gate inputs across the array, and 381 nets carry more than four.

The repair round
----------------

The round (two passes of flow/eco.tcl on extracted parasitics, then flow/eco_antenna.tcl) did not finish. Its first pass repaired everything that it sees before legalization::

    [INFO FLW-0955] ECO repair: 2 SRAM inputs buffered, 10 diodes removed.
    [INFO FLW-0951] ECO after the first repair_design: setup WNS 0.704 ns ...; slew 7 and capacitance 0 pins over their limits.
    [INFO FLW-0951] ECO after repair, before legalisation: setup WNS 0.704 ns, TNS 0.000 ns at slow; hold WNS 0.416 ns at slow,
      0.093 ns at fast; slew 0 and capacitance 0 pins over their limits.
    [INFO FLW-0952] ECO repair: 203 nets to route again, 57 nets and 47 cells added.

Then the router stopped at 80% of its first iteration:

::

    [ERROR DRT-1231] Pin act_store/row_step\[26\]$_DFFE_PN0P_/RESET_B does not have access point

The same error came back with a free site on each side of every moving cell. A third attempt kept every register's cell with a dont-touch flag, and the resizer then refused to buffer the wires into registers (``RSZ-3006``), so that guard was taken out again. The round now writes the cells it resized to a report beside its log, to tell whether the register was resized or only given a new neighbour. The cause is not found, and the round is open.

Sign-off of route-3 without the round
-------------------------------------

The routed database was taken to GDS without the round (variant pre3: the flow's filler, final report and GDS) and signed off with ``signoff run signoff/huningue.toml -D variant=pre3 -j 6`` (59 minutes): 27 checks pass, electrical is open, and two fail for the record rather than the layout (antenna on the stale open-item row of route-2's antenna net, which nothing fails under any more, and record, since the run was not recorded and its figures differ from route-2's in runs/signoff.csv). Worst slack per mode and corner, setup / hold (ns), TNS 0::

    func   ss_100C_1v60  +0.346 / +0.407    tt_025C_1v80  +2.768 / +0.173    ff_n40C_1v95  +3.299 / +0.089
    shift  ss_100C_1v60  +4.697 / +0.407    tt_025C_1v80  +7.159 / +0.173    ff_n40C_1v95  +8.195 / +0.089

Electrical: 305 slew pins over at ss (worst 1.701 ns at ``ANTENNA_2254/DIODE``), 13 at tt, none at ff; 2 capacitance pins at ss (``act_store/_1238_/Y`` 240.6 fF and ``act_store/_1200_/Y`` 234.6 fF against 209.7 fF), the drivers of two diode-stacked nets into the array's west column. Every port now has its buffer. Antenna: no violation. DRC 0 markers (density not judged), LVS clean, IR drop 0.06% (1.06 mV), power 190.8 mW at tt, cell area 552,436 um2, die 5,571,416 um2. Clock arrival at ss 2.31 ns (mean), skew 0.52 ns, clock-pin slew 122 ps at tt.

What is left, and why
---------------------

- The repair round stops in the router (DRT-1231) on this database, so route-3 has no repaired layout.
- Before the round, 305 slew pins at ss are over the limit, almost all on nets with stacked diodes from the flow's antenna repair. The cure at their source is the same as at the SRAMs: a long net into a small gate needs a repeater near the gate or a layer change, not a stack of diodes.
