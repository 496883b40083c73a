Huningue-SSA chip integration
=============================

The released design is release 2.0, the 83.3 MHz grade (section "Release 2.0: the 83.3 MHz grade"). It keeps the outline, pins, pin order, power pins, halo and port budgets that the sections below describe for release 1.0; its own clock, port-timing, spare and hand-off figures are in that section, and the figures of the sections before it are release 1.0's where they name no other run.

Huningue-SSA goes into the chip as one hard block with nine SRAM macros inside. It takes its refill stream from the feature-map buffer, across the die, on its west edge and sends its results out of its east edge. The base revision is the one that goes into the chip floorplan now. Its views come from the final database of run route-4, the run that signed it off, and are described in the hand-off note (Huningue-SSA hand-off views). The revised revision has the same outline, pins and power pins, so it can replace the base revision without a change to the chip floorplan. Both revisions ship, because the revised revision's packet order still awaits the DMA owner's approval.

The base revision is signed off (SIGNOFF PASS on run route-4, recorded). The revised revision is signed off too (SIGNOFF PASS on run eco-5, the ECO of route-4's final database, recorded); its outline, pins, power pins and port budgets are those below, which its ECO keeps frozen.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die (LEF ``SIZE``)
     - 2,784.26 x 2,001.04 um, 5.571 mm2
   * - core, from the die origin
     - x 10.12 to 2,774.26, y 10.88 to 1,991.04 (2,764.14 x 1,980.16 um, 5.473 mm2)
   * - aspect
     - 1.40 to 1 for the core, 1.39 to 1 for the die
   * - orientation
     - R0, so that the refill pins face west and the result pins face east

The height is set by the stack of SRAMs, and the width by 46% utilization at the floorplan stage (specification, section "Floorplan"). The margin of about 10 um between the die edge and the core holds no cells.

Pins
----

Every signal pin is a 0.3 um wide shape that reaches 0.6 um into the block from the die edge. The north edge has no pins. The pin-order view (``huningue_pins.txt``) gives the centre of every pin. The table lists the edges in the order of that file, with coordinates from the die origin.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span (um)
     - pitch (um)
     - ports, in order
   * - west
     - met3
     - y 1,514.02 to 1,907.74
     - 5.44 to 6.12
     - south to north: ``refill_data[0]`` to ``refill_data[63]``, ``refill_last``, ``refill_ready``, ``refill_type[0]``, ``refill_type[1]``, ``refill_valid`` (69)
   * - south
     - met2
     - x 1,400.01 to 1,589.99
     - about 10
     - west to east: ``scan_in[7]`` to ``scan_in[0]``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk`` (x 1,509.95), ``scan_out[0]`` to ``scan_out[7]`` (20)
   * - east
     - met3
     - y 264.86 to 757.18
     - 7.48 to 8.16
     - south to north: ``result_credit``, ``result_data[0]`` to ``result_data[63]``, ``result_valid`` (66)

The sides follow the data flow. The refill bus enters on the upper part of the west edge, above the activation SRAMs. ``reorder`` and ``result_port`` sit east of the array, beside the result pins. The clock pin lies under the west half of the array, where the block's own tree starts. ``test_mode`` and ``scan_en`` must be tied low, or driven low by the chip's test controller, in functional operation.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's horizontal met5 straps, which cross the whole core, SRAMs included.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - first and last strap (lower edge, y um)
     - width
     - pitch
   * - ``VDD``
     - 72
     - 37.28, 1,968.48
     - 1.6 um
     - 27.2 um
   * - ``VSS``
     - 73
     - 23.68, 1,982.08
     - 1.6 um
     - 27.2 um

Every strap runs from x 10.12 to 2,774.26. ``VDD`` and ``VSS`` straps alternate 13.6 um apart. Over the block, the chip's horizontal met5 straps must lie exactly on the block's straps, so the block's origin must be placed such that its straps fall on the chip's met5 tracks of the same net. No other met5 wire may cross the block. Inside, met5 reaches the met4 straps of the standard-cell area and the SRAMs' met4 rings through via4.

The block's static IR drop is 0.06% on ``VDD`` and 0.05% on ``VSS`` with the supply applied at every one of its met5 straps. The chip's own drop to those pins adds to this, within the 3% per rail that the chip and the block share.

Halo and keep-outs
------------------

The abstract obstructs every layer from the wells to met5 over the block, from y 0 to 1,991.28. The top's router therefore reaches the block only at its pin shapes and at the met5 straps, and must not route across it. The strip along the north edge above y 1,991.28 holds no shape of the block, and the abstract leaves it open.

We ask for a placement halo of 10 um around the die, the same halo that the block keeps around its own SRAMs. It keeps the chip's cells and rails clear of the pin shapes, so that every pin can be reached on its own layer.

Routing layers
--------------

Signals inside the block use met1 to met4 only, and met5 carries power only. The pins are on met2 (south) and met3 (west and east). Each signal pin of the abstract carries antenna figures read from the final database. An input pin gives the summed gate area of the cell inputs that its net reaches inside the block (``ANTENNAGATEAREA``), and a pin whose net holds a driver or an antenna diode gives their summed diffusion (``ANTENNADIFFAREA``), which every output and 40 of the 81 inputs have. The block's sign-off has already checked the wire inside the block, so the chip's antenna check must judge only its own wire into each pin against the gate area and diffusion given there, and must take an input without a diffusion figure to have no diode protection inside the block.

Clock
-----

``clk`` drives the root inverter of the block's own tree, which sits at the pin. The tree is built and balanced inside the block, and the chip's tree treats ``clk`` as a single sink with the insertion delay below. The same tree serves both modes (``func`` at 75 MHz and ``shift`` at 25 MHz). Insertion from the ``clk`` pin to the register and SRAM clock pins (7,449 sinks), measured by ``make clock-report`` on the final database of run route-4 with the hand-off SPEF of each corner (run record "Slew repair after the diodes, a router retry and a repair round with estimates (route-4)"):

.. list-table::
   :header-rows: 1

   * - corner
     - min (ns)
     - mean (ns)
     - max (ns)
     - skew (ns)
     - clock-path slew (ns)
   * - ss_100C_1v60
     - 1.512
     - 2.387
     - 2.627
     - 0.479
     - 0.225
   * - tt_025C_1v80
     - 0.874
     - 1.361
     - 1.502
     - 0.298
     - 0.138
   * - ff_n40C_1v95
     - 0.609
     - 0.937
     - 1.030
     - 0.206
     - 0.099

The largest insertion is 2.63 ns at ss, within the 3.0 ns that the neighbours' port budgets assume. The port budgets below count from the mean arrival at the block's registers, not from the ``clk`` pin. The chip's tree must therefore deliver ``clk`` to the pin earlier than to the neighbours' registers by about the mean insertion (2.39 ns at ss), or the difference comes out of the neighbours' budgets. The Liberty models also carry an insertion range for the top's timer (``min_clock_tree_path`` and ``max_clock_tree_path``), but the budgets rest on the table above. ``clk`` presents 42.6 fF in the ss model.

Port budgets
------------

The figures are the time outside the block, from the constraints of both modes. The ``shift`` mode keeps them against its 40 ns clock. The time left inside the block is derived in the specification (section "Timing budget").

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - outside, max (ns)
     - outside, min (ns)
   * - ``refill_valid``, ``refill_type``, ``refill_last``, ``refill_data``
     - in
     - 8.7
     - 0.0
   * - ``refill_ready``
     - out
     - 8.7
     - 0.0
   * - ``result_credit``
     - in
     - 6.0
     - 0.0
   * - ``result_valid``, ``result_data``
     - out
     - 6.0
     - 0.0
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 4.0
     - 0.0
   * - ``scan_out``
     - out
     - 4.0
     - 0.0

The block was timed with every input driven by a ``sky130_fd_sc_hd__buf_4`` and every output loaded with 10 fF. The Liberty models take the chip's own slews and loads instead. ``rst_n`` is not clocked. It is asserted asynchronously and released through the block's own synchronizer, so the chip needs no synchronizer for it. The constraints bound it to 10 ns from the pin to the registers, without a hold check.

Reset
-----

``rst_n`` must stay low for at least 32 cycles of a running ``clk``. A reset of the block alone must also last until the result receiver has freed every entry and returned its last credit, because the block's credit counter restarts at 8 and ignores the credits that arrive during reset. When the receiver is reset together with the block, it must come out of reset empty, owing no credit. ``refill_ready`` rises at the third rising edge of ``clk`` after ``rst_n`` rises. The rule and its reasons are in the specification (section "Reset") and the interface note (section "Reset").

What the views leave out
------------------------

.. list-table::
   :header-rows: 1

   * - view
     - leaves out
     - the chip covers it by
   * - GDS
     - metal density fill
     - its own fill over the block (next section)
   * - LEF
     - the block's wiring, which is one solid obstruction, and its metal areas for the antenna check
     - the block's own antenna check, and the chip's check of its wire into each pin against the pin's figures (section "Routing layers")
   * - Liberty, per corner
     - derates, the ``shift`` mode and power; the SRAMs have a typical view only, so paths through them are estimates at ss and ff
     - its own derates on the block, and flat timing of ``shift`` with the netlist, the SPEF and ``huningue_shift.sdc``
   * - ``huningue.v``
     - supplies, taps, decap and fill cells
     - ``huningue_power.v`` for LVS
   * - SPEF, per corner
     - supply nets; coupling below 0.1 fF is grounded
     -
   * - SDC, per mode
     - nothing, but its port delays refer to a clock pin inside the block, so it cannot be read against the Liberty models
     - the Liberty models for timing at the top, and the SDC for flat timing only
   * - pin order
     - the supply pins
     - the met5 straps in the LEF

Metal density fill
------------------

The block adds no metal density fill, and its DRC run did not judge the density rules. Fill for the block's area is therefore left to the chip's fill step, on the merged GDS, and the density rules are judged there for the first time. The block's SPEF holds no fill.

Revised revision
----------------

The revised revision is a scripted ECO on the base revision's routed database. It keeps the floorplan, the SRAMs, the pins and their order, the power grid, the clock tree and the order of the scan chains, and it adds or moves at most 200 cells. Its LEF and pin order must match the base revision's (apart from the first comment line of the pin order, which names the database). A difference is a fault of the ECO.

It adds three flops, and each joins an existing clock leaf and one of the shortest scan chains, so the chains stay within one register of each other. The tester's chain lengths for the revised revision come from its own chain list.

.. list-table::
   :header-rows: 1

   * - register
     - unit
     - reset
     - meaning
   * - ``bank_idle[0]``, ``bank_idle[1]``
     - ``refill_port``
     - 0, 1
     - bank b may be written while the array runs
   * - ``write_both``
     - ``weight_store``
     - 0
     - the weight packet being written runs on through both banks

The weight store becomes two banks of 256 steps, and the new header fields below choose them. The base revision ignores every one of them.

.. list-table::
   :header-rows: 1

   * - packet
     - bits
     - field
   * - configuration
     - 28
     - bank that the layer reads
   * - configuration
     - 29
     - the layer's weights use both banks (required when P x K is above 256)
   * - weight header
     - 0
     - bank that the packet fills
   * - weight header
     - 1
     - the packet fills both banks from step 0
   * - weight header
     - 15:8
     - start step in the bank, read only for an idle bank and with bit 1 at 0

The clock insertion and slack figures above are the base revision's. On the revised revision (run eco-5, ``make clock-report`` with its hand-off SPEF of each corner) the tree has 7,454 sinks, the three new flops and the two lock-up latches among them; minimum, mean and maximum insertion are those of the table above at every corner and the skew is within 1 ps of it, and the clock-path slew is 0.238 ns at ss, 0.144 at tt and 0.105 at ff. Its worst setup slack is +0.730 ns (func, ss) and its worst hold slack +0.096 ns (ff), from its sign-off.

Its hand-off views were compared with the base revision's: the LEF is the same, the pin order differs only in the comment line that names the database, and the SDC of each mode differs only in the register whose clock pin the port budgets are measured from (``reorder/beat_data[22]`` against ``reorder/beat_data[0]``), since that register is the one nearest the tree's mean arrival and the new sinks move the mean. The budgets' values are the same.

Release 1.1: spare cells and the metal-only revision
----------------------------------------------------

Release 1.1 gives the base revision spare cells, so that the revised revision, or a later fix, can be made in metal and via layers only once the base masks are made. The outline, pins, pin order, power grid and port budgets are those of release 1.0. The revised revision of release 1.1 adds, moves, removes and resizes no cell: its new gates and registers are spares of the base database, rewired. Both levels of release 1.1 give SIGNOFF PASS: the base revision on run spares-1, the revised revision on run metal-4. Release 1.1 is the project's default build and is released (``--release`` on both levels at commit b432407). The hand-off views of both its revisions are written (``make handoff``): the base revision's LEF equals release 1.0's but for the antenna figures, the revised revision's LEF is identical to the base revision's, and both pin orders are release 1.0's.

Spares are named ``spare_KIND_N`` (``spare_nand2_1_12``), and their tie cells ``spare_tie_N`` with nets ``spare_tie_N_lo`` and ``spare_tie_N_hi``. Every spare gate input, and every spare diode, is on the low net of the tie cell of its 20 um bin. A spare flip-flop has its data on a low net, its reset or set on a high net, its clock on the clock net of the register before it in its chain, and its scan pins in that chain. Outputs of spare gates are open. Spare gates and tie cells are ``dont_touch``, and every spare is fixed in place. ``build/flow/results/sky130hd/huningue/spares/spares.txt`` lists each spare with its kind, place and region, and ``scripts/spare_map.py`` turns it into the table below.

The table counts the spares of run spares-1 by cell and region, written by ``scripts/spare_map.py`` from its ``spares.txt``. The column of spares used is run metal-4's (the same spares as metal-3's), the metal-only ECO of the revised revision: 130 gates and registers and the two spare diodes that its antenna step joined.

.. list-table::
   :header-rows: 1

   * - cell
     - control region
     - beside read-net drivers
     - rest of the core
     - used by the ECO
     - left
   * - ``a21o_1``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``a21oi_1``
     - 12
     - 0
     - 19
     - 5
     - 26
   * - ``a21oi_2``
     - 10
     - 0
     - 0
     - 4
     - 6
   * - ``a22oi_1``
     - 2
     - 0
     - 19
     - 1
     - 20
   * - ``a31oi_1``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``and2_1``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``buf_2``
     - 6
     - 0
     - 19
     - 0
     - 25
   * - ``buf_4``
     - 0
     - 60
     - 0
     - 0
     - 60
   * - ``buf_6``
     - 2
     - 0
     - 19
     - 0
     - 21
   * - ``buf_8``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``clkbuf_4``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``clkbuf_8``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``conb_1``
     - 70
     - 0
     - 84
     - 0
     - 154
   * - ``diode_2``
     - 12
     - 0
     - 19
     - 2
     - 29
   * - ``inv_1``
     - 36
     - 0
     - 19
     - 18
     - 37
   * - ``inv_2``
     - 4
     - 0
     - 19
     - 1
     - 22
   * - ``inv_4``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``inv_8``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``mux2_1``
     - 4
     - 0
     - 19
     - 0
     - 23
   * - ``mux2i_1``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``nand2_1``
     - 90
     - 0
     - 19
     - 44
     - 65
   * - ``nand2_2``
     - 4
     - 0
     - 0
     - 2
     - 2
   * - ``nand3_1``
     - 26
     - 0
     - 19
     - 13
     - 32
   * - ``nand3b_1``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``nand4_1``
     - 8
     - 0
     - 0
     - 4
     - 4
   * - ``nor2_1``
     - 32
     - 0
     - 19
     - 16
     - 35
   * - ``nor2_2``
     - 4
     - 0
     - 0
     - 2
     - 2
   * - ``nor2_8``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``nor3_2``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``nor3_4``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``o211ai_1``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``o21a_1``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``o21ai_0``
     - 8
     - 0
     - 19
     - 4
     - 23
   * - ``o21bai_2``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``o21bai_4``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``o31ai_1``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``o31ai_2``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``or2_1``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``or2_2``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``sdfrtp_1``
     - 6
     - 0
     - 24
     - 2
     - 28
   * - ``sdfstp_1``
     - 2
     - 0
     - 13
     - 1
     - 14
   * - ``xnor2_1``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``xor2_1``
     - 2
     - 0
     - 19
     - 1
     - 20
   * - all
     - 384
     - 60
     - 368
     - 132
     - 680

A later metal-only fix works in the same way as the revised revision's ECO (``eco/metal.tcl``):

- Take a free spare of the needed function near the logic that changes. A gate is free while its output has no net, a flip-flop while its data input is on a tie net. Near the change of the revised revision, each kind stands at least twice as often as the placed ECO of release 1.0 needed it.
- Move the spare's inputs from its tie net onto the signals, and connect its output. A flip-flop keeps its clock, scan pins and output net, so the chains and the tester's chain list stay as they are; its output net takes the new loads.
- A net that the fix reads from far away can hand its new loads to the spare ``buf_4`` that stands beside the driver of each net the revised revision reads, or to a sprinkle buffer.
- A net over the antenna rule takes the nearest free spare diode off its tie net.
- Route only the changed nets, with met1 to met4, and sign off with ``[frozen]`` keeping ``base_layers``.

Release 2.0: the 83.3 MHz grade
-------------------------------

Release 2.0 runs the block's clock at 83.3 MHz (12.0 ns) with every other target unchanged, and keeps both revisions, the spare cells and the metal-only revised revision of release 1.1. It is built by flow variant ``grade83`` and ECO variant ``metal83`` and signed off as levels ``huningue_83`` and ``huningue_83_eco``: the base revision on run grade83-2 and the revised revision on run metal83, the metal-only ECO on grade83-2's final database. Both levels give SIGNOFF PASS, and ``--release`` passes on both, so release 2.0 is released; the README names the commits.

For the chip, the grade keeps the outline, the pins, their sides, places and order, the power pins and the port budgets in nanoseconds. The neighbours' budgets do not shrink with the period, so the block's own share of each port path does: 2.9 ns inside for the refill port and 5.6 ns for the result port at ss, against 4.2 and 6.9 ns at 75 MHz. The RTL differs from release 1.1's only inside the block (the credit check moved beside the advance loop, and the refill port's write pointer and ready register restructured), and it is proved cycle-identical to release 1.1's at every port and SRAM pin, so the packet and credit rules of the interface note are unchanged.

Power and the SRAM clock gates (release 2.1, in progress)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Main's RTL gates every SRAM port's clock with its select: ``clk0`` of each macro passes a ``sdlclkp_4`` enabled by the signal that drives ``csb0``, and ``clk1`` one enabled by the signal that drives ``csb1``. The port is clocked at exactly the edges at which it is selected, and every port and SRAM data, address, mask and select pin keeps release 2.0's value in every cycle (``make power-proof``). In scan shift the gates' test enable (``scan_en``) opens them, so every SRAM clock runs at every edge, as before. The chip sees no change at the block's pins.

.. list-table:: Power at tt on the workload (mW), base revision
   :header-rows: 1

   * - group
     - release 2.0 (grade83-2)
     - trial power-3
   * - SRAMs, fixed 8.0 mW each in the sign-off's assumption
     - 72.0
     - 72.0
   * - SRAM clock pins and other SRAM power
     - 33.3
     - 14.5
   * - everything else (clock tree, registers, logic, buffers)
     - 99.8
     - 96.5
   * - total (``power_mw``)
     - 205.1
     - 183.0

The SRAM figures rest on the kit's typical-only SRAM views, which charge every clock edge 9.59 pJ (256x32) or 13.81 pJ (512x32), so they are estimates. Power-3's figure comes from its base sign-off, which is a trial at the commits named in runs/power21.rst and not recorded. The revised revision's figure is not yet measured.

SRAM read path
~~~~~~~~~~~~~~

The read data of the SRAMs leaves the macros after the falling edge of ``clk`` and is captured by the array at the next rising edge, so the grade gives it 6.0 ns instead of 6.67. The only views of these macros are typical (``TT_1p8V_25C``), which the flow and the sign-off take at every corner with a 10% derate. On the base revision's final database of run grade83-2 with the SPEF of its sign-off (``make critical-paths``, ss, func), the worst activation read path (``dout1`` into the array's ``act_east`` registers) keeps +1.908 ns, with 0.42 ns from ``clk1`` to ``dout1`` in the view with the derate, and the worst weight read path (``dout1`` into the weight skew registers) +2.251 ns, with 0.47 ns. The kit's older 32x256 macro has a 100 C view whose read delay is about 5.9 to 7.8 ns after the falling edge. With that delay in place of the view's, the activation read path would miss by about 3.6 to 5.5 ns at this grade and the weight read path by about 3.2 to 5.1 ns (the activation path by about 2.9 to 4.8 ns at 75 MHz). This is the grade's largest risk. Every figure that rests on the SRAM views is an estimate, and the read path is the first to recheck if slower views of these macros appear.

Port timing at 12.0 ns
~~~~~~~~~~~~~~~~~~~~~~

Slack of the port groups on grade83-2's final database at ss in func mode, with the budgets of the interface note against the mean clock arrival (``make critical-paths`` with the sign-off's SPEF, runs/critical_paths_83_grade83.txt); release 1.1's base revision timed at 12.0 ns for comparison (runs/critical_paths_83_spares.txt):

.. list-table::
   :header-rows: 1

   * - group
     - budget outside (ns)
     - grade83-2 (ns)
     - release 1.1 at 12.0 ns (ns)
   * - refill inputs (``refill_valid`` into the write pointer)
     - 8.7
     - +0.257
     - -0.154
   * - ``refill_ready``
     - 8.7
     - +0.366
     - +0.173
   * - ``result_credit``
     - 6.0
     - +3.661
     - +2.944
   * - result outputs
     - 6.0
     - +4.000
     - +4.209

The refill port's own share of the period is what is left of 12.0 ns after the 8.7 ns outside, less the 0.4 ns uncertainty: its paths keep a quarter of a nanosecond, so a chip that needs more of the refill budget needs it from the neighbour, not from the block. On the revised revision (run metal83, with its own sign-off's SPEF, runs/critical_paths_83_metal83.txt) the same groups keep +0.258, +0.317, +3.661 and +4.000 ns: the patch changes the refill port's logic, and ``refill_ready`` loses 0.05 ns.

Hand-off views at the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both revisions' views are written by ``make handoff FLOW_VARIANT=grade83`` from the final databases of grade83-2 and metal83. Against release 1.1's base views, the base revision's LEF is the same but for its antenna lines (81 ``ANTENNAGATEAREA`` and 88 ``ANTENNADIFFAREA`` figures, against 81 and 114), and its pin order is the same but for its comment line, so the chip takes the grade's outline, pins and pin order unchanged. The revised revision's LEF is identical to the base revision's, its pin order differs only in the comment line that names the database, and the SDC of each mode differs only in the register whose clock pin the port budgets are measured from (``pe_array/g_row[1].g_col[6].pe_cell/sum_q[14]`` against ``sum_q[13]``), with the same budgets. The func SDCs read ``create_clock -name clk -period 12.0000`` and the shift SDCs 40.0000. Each timing model is written in a session of its own with only its corner's cell library loaded, so the fast model carries the fast corner's delays: ``clk`` to ``result_valid`` at the smallest load is 1.258 ns in ``huningue_ff_n40C_1v95.lib`` and 3.390 ns in ``huningue_ss_100C_1v60.lib``, in both revisions. The timing-model sessions report 1,018 (base) and 908 (revised) drivers without parasitics; in release 1.1 all such drivers were pins without a net or open spare outputs, and the grade's lists were not read.

Spare cells and the revised revision at the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run grade83-2 has 768 spares, named and tied as in release 1.1. The table counts them by cell and region, written by ``scripts/spare_map.py`` from grade83-2's ``spares.txt`` and metal83's ``spares_used.txt``. Each ECO step now rewrites that record from the previous step's copy, so it holds the timing step's move of the patch gate ``patch_70`` onto the stronger ``spare_nor2_8_267`` and the antenna step's spare diode; ``scripts/spare_record_check.py`` compares it with the final database's connections (131 spares in use on metal83). The revised revision uses 130 gates and registers and one spare diode.

.. list-table::
   :header-rows: 1

   * - cell
     - control region
     - beside read-net drivers
     - rest of the core
     - used by the ECO
     - left
   * - ``a21o_1``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``a21oi_1``
     - 12
     - 0
     - 15
     - 5
     - 22
   * - ``a21oi_2``
     - 10
     - 0
     - 0
     - 4
     - 6
   * - ``a22oi_1``
     - 2
     - 0
     - 15
     - 1
     - 16
   * - ``a31oi_1``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``and2_1``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``buf_2``
     - 6
     - 0
     - 15
     - 0
     - 21
   * - ``buf_4``
     - 0
     - 60
     - 0
     - 0
     - 60
   * - ``buf_6``
     - 2
     - 0
     - 15
     - 0
     - 17
   * - ``buf_8``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``clkbuf_4``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``clkbuf_8``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``conb_1``
     - 79
     - 0
     - 78
     - 0
     - 157
   * - ``diode_2``
     - 12
     - 0
     - 15
     - 1
     - 26
   * - ``inv_1``
     - 38
     - 0
     - 15
     - 19
     - 34
   * - ``inv_2``
     - 4
     - 0
     - 15
     - 1
     - 18
   * - ``inv_4``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``inv_8``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``mux2_1``
     - 4
     - 0
     - 15
     - 0
     - 19
   * - ``mux2i_1``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``nand2_1``
     - 90
     - 0
     - 15
     - 44
     - 61
   * - ``nand2_2``
     - 4
     - 0
     - 0
     - 2
     - 2
   * - ``nand3_1``
     - 26
     - 0
     - 15
     - 13
     - 28
   * - ``nand3b_1``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``nand4_1``
     - 8
     - 0
     - 0
     - 4
     - 4
   * - ``nor2_1``
     - 32
     - 0
     - 15
     - 16
     - 31
   * - ``nor2_2``
     - 4
     - 0
     - 0
     - 2
     - 2
   * - ``nor2_8``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``nor3_2``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``nor3_4``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``o211ai_1``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``o21a_1``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``o21ai_0``
     - 8
     - 0
     - 15
     - 4
     - 19
   * - ``o21bai_2``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``o21bai_4``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``o31ai_1``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``o31ai_2``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``or2_1``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``or2_2``
     - 2
     - 0
     - 0
     - 1
     - 1
   * - ``sdfrtp_1``
     - 5
     - 0
     - 27
     - 2
     - 30
   * - ``sdfstp_1``
     - 2
     - 0
     - 14
     - 1
     - 15
   * - ``xnor2_1``
     - 2
     - 0
     - 0
     - 0
     - 2
   * - ``xor2_1``
     - 2
     - 0
     - 15
     - 1
     - 16
   * - all
     - 394
     - 60
     - 314
     - 131
     - 637

The antenna step of metal83 puts the base revision's wire back on two nets that keep the base revision's pins (``weight_store/net8489`` and ``weight_store/g_sram[0].sram/net9741``), whose rerouted wires had broken the antenna rule; their final wires equal grade83-2's. The revised revision's wires differ from the base revision's on 349 nets, and 127 nets are new.

Packet order for the revised revision
-------------------------------------

The revised revision loads the next layer's weights into the idle bank while the current layer runs, but only when the DMA sends them in the order below (specification, sections "Sending order", "Splitting a weight set" and "Layer switch"). After reset bank 0 is in use and bank 1 is idle. Each configuration that is taken names the bank in use, and the other bank is then idle (neither, for a layer on both banks).

1. Send each layer's weights before its configuration, into the idle bank, and name that bank in the configuration.
2. Split the weights into packets that fit between two tiles of the running layer. Each tile of the running layer leaves a refill slack of (P - 3) x K beats, with P and K of the running layer, and a packet of n steps takes 2n + 1 beats. Within the slack and with the refill stream never idle, the next layer's weights cost no array cycle. At P = 3 there is no slack. Beats above the slack stall the array by as many cycles once the lead of the two stored tiles is used up.
3. Give each packet its start step, and end every packet inside its bank (start step plus steps at most 256).
4. Never put a packet inside a tile.
5. Between the first weight packet for an idle bank and the configuration of the layer that reads it, send no weight packet of any other layer.
6. For a layer of more than 256 steps, set the both-banks bit in its configuration and in every one of its weight headers. Its weights wait until the running layer has drained, as in the base revision, and the weights of the layer after it load the same way, in one packet, since no bank is idle while it runs and its header is written from step 0.
7. Send this order to the revised revision only. The base revision takes a weight header only once the running layer has drained and writes it from step 0, so a packet between the running layer's tiles would overwrite that layer's weights before its remaining tiles run.

The block checks neither rule 3 nor rule 5 and flags no error when either is broken. The base revision's order (configuration, weights, tiles) still runs correctly on the revised revision, with the weights loaded after the running layer has drained, provided that the both-banks bits of rule 6 are set.

An example with layer A at K = 8 and P = 8 (64 steps, bank 0) followed by layer B at K = 8 and P = 6 (48 steps, bank 1). A's slack is (8 - 3) x 8 = 40 beats per tile, so B's weights go in three packets of 16 steps (33 beats each):

.. list-table::
   :header-rows: 1

   * - order
     - packet
     - fields
     - beats
   * - 1
     - A configuration
     - K 8, P 8, bank 0
     - 1
   * - 2
     - A weights
     - bank 0, start 0, 64 steps
     - 129
   * - 3
     - A tile 0
     -
     - 24
   * - 4
     - B weights
     - bank 1, start 0, 16 steps
     - 33
   * - 5
     - A tile 1
     -
     - 24
   * - 6
     - B weights
     - bank 1, start 16, 16 steps
     - 33
   * - 7
     - A tile 2
     -
     - 24
   * - 8
     - B weights
     - bank 1, start 32, 16 steps
     - 33
   * - 9
     - A tiles 3 to the last
     -
     - 24 each
   * - 10
     - B configuration
     - K 8, P 6, bank 1
     - 1
   * - 11
     - B tiles
     -
     - 24 each

A is the first layer after reset, so its weights in bank 0 are written at once, before any tile. The next layer, C, goes into bank 0, and its first weight packet may follow B's configuration, between B's tiles, within B's slack of (6 - 3) x 8 = 24 beats (packets of up to 11 steps).
