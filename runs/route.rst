Routing and the first sign-off run
==================================

Route-1 is the first pass through the whole flow: place-6 (control region filled by bisection), the stock clock tree with its root at the clock pin (cts-3's settings), global and detailed routing on met1 to met4, the GDS, and ``signoff run signoff/huningue.toml`` on the result. The flow files are those of commit 592933c, and the database was then edited once: the root buffer, named ``clock_root`` like its net, was renamed ``clock_root_buffer``, because Yosys refuses a cell and a signal of one name in the final netlist. Commit 392956f makes the flow name it so.

Global route
------------

With the region even, overflow fell to 4 by the 15th extra iteration and to none at the end::

    met1            741472        218839           29.51%             0 /  0 /  0
    met2            591521        180298           30.48%             0 /  0 /  0
    met3            626199        102793           16.42%             0 /  0 /  0
    met4            402751         50453           12.53%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4959602 um

Repair after global routing fixed 92 slew and 38 capacitance violations and 12 setup endpoints, and added 24 hold buffers. The flow's five antenna rounds inserted about 3,900 diodes and 325 jumpers, and the project's round with a 30% ratio margin 153 more diodes, leaving 4 nets. Setup in the flow's own report read -0.65 ns, on a recovery path from ``test_mode``, which the flow leaves free and sign-off holds constant in both modes. The stage took 17 minutes.

Detailed route
--------------

The router reached no violations in its first round, and five rounds of antenna repair each routed the block again. The stage took 98 minutes at 8 threads. One antenna violation is left (``check_antennas`` and sign-off agree)::

    net11 on met3 at act_store/g_row[3].sram/sram_macro/web0 (ratio 36810.27, at most 27464.84)

Sign-off
--------

Every check ran. Function (bench, coverage, mutants, gatesim), logic (size, equivalence, RTL match, structure, crossings), placement, macros, grid, routing, power, static IR drop, exceptions and constraints pass. What misses:

.. list-table::
   :header-rows: 1

   * - check
     - figure at ss_100C_1v60 unless named
     - cause
   * - slack
     - func setup -1.087 ns, 35 of 15,655 endpoints, -5.78 ns in all; hold passes in both modes at every corner
     - SRAM read data (``dout1``) runs through 13 wire buffers from the bottom activation level to PE column 0, then a nand2 and an inv_2 that drives 33 loads with a 1.77 ns slew. The SRAM clock arrives 3.5 ns late, padded by delay buffers.
   * - electrical
     - 634 slew pins over 1 ns (worst 2.82 ns behind antenna diodes), 12 capacitance pins (SRAM ``dout1`` pins at up to 93 fF against 27.6 fF)
     - diodes added after the last repair, and SRAM outputs that drive their wire without a buffer beside the pin
   * - clocks
     - clock-pin slew 355 ps at tt against 150 ps (90 of 6,975 pins); port-register skew 0.97 ns against 0.5 ns
     - the stock tree (runs CTS-1 to CTS-3)
   * - antenna
     - 1 net
     - an SRAM write-enable net whose diodes the repair could not add to
   * - sdc
     - scan ports without a port budget in the configuration
     - fixed in commit 392956f, not yet run

The clock report on the final database with the extracted SPEF of each corner (``make clock-report``) reads an insertion delay of 6.26 ns at ss, 3.52 ns at tt and 2.31 ns at ff, all at an activation SRAM's clock pin, against the 3.0 ns limit.

Not yet done: the ECO round on the routed database that would repair the slew, capacitance and the SRAM read paths, and the designed clock tree (run tree-1).
