Huningue-SSA specification
==========================

Huningue-SSA is the sparse INT8 systolic array of the camera inference chip. It is one flat sky130hd block with nine SRAM macros, closed at 75 MHz (13.333 ns) at ss_100C_1v60 with 5% OCV, and in a faster speed grade at 83.3 MHz (12.0 ns) with every other target unchanged. It takes a 64-bit refill stream of configuration, weight and activation packets on its west edge, keeps activations and weights in SRAM, runs a 6 by 8 output-stationary array of multiply-accumulate cells, and sends requantized INT8 results out of its east edge under credit flow control. The ports and packet formats are in the interface note. This document gives the cycle schedule, the units, and the floorplan, clock and power plans with the sizes and margins derived from them.

Function
--------

A layer has K packed channel groups per pixel (6 to 128) and P filter passes of 8 filters (P x K at most 512 weight steps). A tile holds 6 pixels, one for each array row, by K words. A word is four INT8 channels of one group. A weight step holds, for each of the 8 filter columns, an INT8 weight and a 2-bit index that picks one of the word's four channels. Each processing element PE(r,c) therefore computes a 4:1 sparse dot product of pixel r with filter column c over the K groups, at 24 bits.

Each tile is used for P passes. A pass of K steps over one tile is a block, and each block gives 6 result beats of 8 outputs, after requantization and reordering into the next layer's channel order.

Throughput is 48 multiply-accumulates per cycle while blocks follow each other without a stall, that is one block every K cycles. A tile takes 3K refill beats and is used for P x K cycles, so with P of 3 or more (a layer of 24 filters or more) a continuous refill stream keeps the array busy. The requirement asks for 32 filters (P = 4) or more.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - cells (estimate)
   * - ``refill_port``
     - two-entry refill buffer, packet decode, configuration registers, layer boundary interlock
     - 1,200
   * - ``act_store``
     - six ``sram_256x32`` wrappers, write steering, tile slots, per-row read descriptors
     - 1,000
   * - ``weight_store``
     - three ``sram_512x32`` wrappers, weight write and read addressing, column skew registers
     - 800
   * - ``advance_ctrl``
     - the read enable, the array-advance enable and the status that they are built from, with the result credit counter
     - 350
   * - ``pe_array``, ``pe``
     - 6 x 8 processing elements with one clock gate each
     - 48 x 600
   * - ``requant``
     - eight lanes of diagonal read, round, shift, clamp and ReLU
     - 2,400
   * - ``deskew``
     - lane c delayed by 7 - c steps
     - 300
   * - ``reorder``
     - 8 x 8 byte gather by the output channel map
     - 400
   * - ``result_port``
     - result registers and the credit register of ``result_credit``
     - 350
   * - ``clock_gate``, ``reset_sync``, ``sram_256x32``, ``sram_512x32``
     - wrappers of ``sky130_fd_sc_hd__sdlclkp``, the two-stage reset synchronizer, and the two SRAM macros
     - 150

The first synthesis (ABC's area script, no adder map, kept hierarchy) counts 63,400 cells against the plan's 37,000, because every adder becomes a carry tree, which the PE's 24-bit accumulate needs in order to fit the period. Area grows far less than the count (0.42 mm2 before scan). The estimates above are kept per unit, and the planned size of the block is corrected to about 64,000 cells. ROWS stays 6.

Cycle schedule
--------------

This section is the reference for the RTL, the model and the testbench. Edge t is a rising edge of ``clk`` and cycle t the period after it. A register "at edge t" takes its new value at that edge.

Enables
~~~~~~~

Two one-bit signals drive the array:

* ``read_enable`` in cycle t means that the SRAM read ports of the array are clocked at edge t+1, and the data that they return is captured by the array at edge t+2.
* ``advance`` in cycle t means that every array and drain register is clocked at edge t+1. It is the value of ``read_enable`` one cycle earlier, held in replicated registers.

So every read is followed by exactly one capture, and the SRAM output is never captured after an edge at which it was not read (the kit's SRAM model drives its read data to X one time unit after every rising edge of its read clock). The read clock of each SRAM rises only at edges that read it, because it passes a clock gate enabled by the same select (see Clocking), so its output holds between reads.

``read_enable`` in cycle t is the AND of:

* for each row r from 1 to 5, ``row_ready[r]``: row r's read descriptor is a bubble, or its word is stored (written at edge t or earlier);
* ``credit_ready``: if the reorder register will hold a valid beat in cycle t+1, the credit counter in cycle t+1 will be above 0.

Row 0 never stalls the array (see below). ``credit_ready`` looks one cycle ahead because the beat in the reorder register in cycle t+1 enters the result register at edge t+2 when ``advance`` is high in cycle t+1. Both its terms are computed for the case that the drain advances at edge t+1 and the case that it holds, and ``advance`` picks one.

The whole loop lies in ``advance_ctrl``, beside the store pointers. The credit counter is kept there, and so are copies of the valid flags that ``credit_ready`` reads: the three valid stages of the last ``requant`` lane and the valid of the reorder register. The copies load at the same edges as their originals (every enabled edge, and every edge while ``scan_en`` is high), from an advance register of their own. Only the credit register of ``result_credit`` stays at the east edge, and its path to the counter and to ``credit_ready`` starts at a register. No path of the loop therefore crosses the die to the result port and back. Release 1.1 computed ``credit_ready`` in ``result_port``, and its loop ran from ``advance_result`` to the east edge and back to the nine ``csb1`` pins. Both forms give the same values at every port and SRAM pin in every cycle, which ``make restructure-proof`` proves for both revisions.

During reset both enables are 0.

Row reads
~~~~~~~~~

Each row has a read descriptor: valid, tile slot, step. Row 0's descriptor is decided in each cycle; rows 1 to 5 hold registers. At each edge that follows a cycle with ``read_enable`` high, row r's SRAM is read at its descriptor (if valid), and the descriptors shift, row r taking row r-1's. Row r thus reads exactly what row 0 read r reads earlier, which gives the activation skew of r steps without registers.

Row 0 walks through the stored tiles in order: for each tile, passes 0 to P-1, and in each pass steps 0 to K-1. In cycle t its descriptor is its next step if row 0's word for that step is stored (written at edge t or earlier). Otherwise it is a bubble: the array still advances, carrying an invalid step. Bubbles let the last blocks of a layer drain when no further tile comes, and let a tile start as soon as its first word is stored.

The SRAM pins follow the descriptors: ``csb1`` of row r is low in cycle t exactly when ``read_enable`` is high and the descriptor is valid, and ``addr1`` is ``{slot, step}``.

Weight reads
~~~~~~~~~~~~

The weight SRAMs are read together with row 0, at address ``p x K + s`` of row 0's step (pass p, step s), and only for a valid step. Column c's weight then passes through c skew registers before it enters PE(0,c), so that PE(r,c) pairs step s of row r with step s of column c. Each weight carries three markers (valid, first step of a block, last step of a block). A bubble enters with all markers 0 and zero data, and so does a bubble's activation word.

Processing element
~~~~~~~~~~~~~~~~~~

All registers below are clocked only when ``advance`` is high, through the PE's clock gate.

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - next value
   * - operand
     - activation word (32), weight (8), index (2), valid, first, last
     - from the west and north neighbours, or the store for column 0 and row 0; passed on east and south
   * - multiply
     - product (16), valid, first, last
     - selected INT8 channel times the signed weight, 0 for an invalid step
   * - accumulate
     - sum (24), shadow (24), shadow-full flag
     - sum becomes product plus (0 at a first step, else the sum); at a last step the new sum is also copied into the shadow; the flag is 1 after an edge that wrote the shadow and 0 after any other enabled edge

With operand registers at edge e, step s of PE(r,c) reaches operand registers at enabled edge ``e(s) + r + c``, the product one enabled edge later, and the sum and shadow one more. Multiply and accumulate are separate stages because a mux4 or a full adder takes about 1.2 ns at the slow corner.

Diagonal drain
~~~~~~~~~~~~~~

Lane c of ``requant`` reads, in each enabled cycle, the one shadow of column c whose flag is set (rows of one block set it in consecutive enabled cycles, row 0 first). It then takes 3 enabled edges: lane register, round and shift, clamp and ReLU. ``deskew`` delays lane c by 7 - c enabled edges, so the 8 lanes of one row meet. ``reorder`` gathers the bytes by the map into its register, and the next enabled edge moves the beat into the result register (``result_valid`` high for one cycle) and takes a credit.

Counted in enabled edges after the edge at which row 0 reads the last step of a block (edge 0):

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 1
     - PE(0,0) operand registers
   * - 1 + r + c
     - PE(r,c) operand registers
   * - 3 + r + c
     - PE(r,c) shadow written
   * - 4 + r + c
     - lane c register holds row r
   * - 6 + r + c
     - lane c requantized
   * - 13 + r
     - all lanes of row r aligned after ``deskew``
   * - 14 + r
     - ``reorder`` register holds beat r
   * - 15 + r
     - beat r in the result register

So beat r of a block leaves 15 + r enabled edges after row 0's read of the block's last step, and the last beat of a block (r = 5) leaves after 20. For a first block started by an activation beat accepted at edge A with an empty buffer, no wait and no stall, the beat is written at edge A+1, row 0 reads it at edge A+2 and the word enters PE(0,0) at edge A+3, within the 5 cycles that the requirement allows.

Because a block is at least K = 6 enabled steps long, lane c never sees two shadows of column c flagged in one cycle. A whole row is never read at once: at K of 6 or 7, column 0 of the next block overwrites its shadow before column 7 of the current block is written.

Every register from the store outputs to the reorder register advances only with ``advance``. A stall therefore keeps the diagonal intact, and a result beat is issued at most once per enabled step.

Refill buffer and layer boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The refill buffer has two entries. A beat is accepted at edge t+1 when ``refill_valid`` and ``refill_ready`` are high in cycle t. ``refill_ready`` is a register, whose next value is 1 when ``count - taken + refill_ready`` is at most 1, where count is the number of entries in cycle t and taken is 1 if the head is taken at edge t+1. This allows one beat per cycle while the head is taken in every cycle, without a path from ``refill_valid`` to ``refill_ready``. The write pointer's next value after an accept is computed ahead from registers, so ``refill_valid`` passes one gate (the select) before its capture register, and the ``refill_ready`` port is driven by a register of its own, apart from the copy that enables the entries.

The head is taken at edge t+1 according to its type:

.. list-table::
   :header-rows: 1

   * - head in cycle t
     - taken at edge t+1 when
     - effect at edge t+1
   * - configuration
     - the block is empty in cycle t
     - K, P, shift, ReLU and map registers loaded
   * - weight header
     - the block is empty in cycle t
     - weight write address set to 0
   * - weight, first beat of a step
     - always
     - weights held in a register
   * - weight, second beat of a step
     - always
     - the three weight SRAMs written at the write address, which then counts up
   * - activation, first beat of a tile
     - the tile's slot is free in cycle t
     - the slot becomes allocated; rows 0 and 1 written at step 0
   * - other activation beat
     - always
     - rows 2k and 2k+1 written at step s of the slot; after beat 3K-1 the tile is complete and the next tile goes to the other slot
   * - reserved
     - always
     - dropped

A weight beat is a header if it follows reset or a beat with ``refill_last`` high. The block is empty in cycle t when both tile slots are free and no valid step or result beat is held in any register from the SRAM read to the reorder register. Tiles go to slots 0, 1, 0, 1 and so on from reset. A slot is freed at the edge at which row 5 reads the last step of the tile's last pass.

These rules close the layer boundary: the next layer's configuration and weights wait until the current layer's last beat has entered the result register, and because the stored tiles drain with bubbles behind them, the wait always ends.

Credits
~~~~~~~

The counter is 8 after reset. ``result_credit`` goes into a register at each edge. At each edge the counter becomes ``min(8, counter - taken + returned)``, where taken is 1 if a beat enters the result register at that edge and returned is the credit register's value before the edge. ``credit_ready`` keeps a beat in the reorder register, and the whole array with it, while the counter is 0. Reserving credits at block ends instead would hang the array at K of 6 to 10, because the first beat of a block leaves only after its row 0 has crossed all eight columns.

Reset
~~~~~

``rst_n`` is asynchronous. ``reset_sync`` asserts the internal reset at once and releases it at the second rising edge of ``clk`` after ``rst_n`` rises. Control registers (buffer, counters, descriptors, markers, flags, credits, result register) are reset asynchronously by it; data registers have no reset and are only used under a valid marker.

The minimum length of ``rst_n`` low is 32 cycles with the clock running. It covers the two-stage synchronizer with margin. No enabled edge occurs in reset, and none is needed, because every valid marker is reset and a data register is read only under one. ``rst_n`` must also stay low until the result receiver has freed every entry and returned its last credit, because the credit counter restarts at 8 and ignores credits during reset.

Revised revision
~~~~~~~~~~~~~~~~

The ECO after netlist freeze lets the next layer's weights load while the array runs. The weight store is two banks of 256 steps, and address bit 8 is the bank. A layer whose P x K is 256 or less is held in one bank, and a larger layer holds both. The fields are in the interface note (configuration bits 28 and 29, weight header bits 0, 1 and 15:8).

.. list-table::
   :header-rows: 1

   * - register
     - unit
     - reset
     - loaded
     - value
   * - ``bank_idle[0]``, ``bank_idle[1]``
     - ``refill_port``
     - 0, 1
     - with the configuration
     - bank b is idle: the configuration's both-banks bit is 0 and its bank bit is not b
   * - ``write_both``
     - ``weight_store``
     - 0
     - at every weight header
     - the header's both-banks bit

The two idle flags hold the active bank and the both-banks state of the layer in force, in the form that the header take reads. After reset bank 0 is in use and bank 1 is idle. Weight headers and addresses follow these rules:

* A background header has its both-banks bit at 0 and names an idle bank. It is taken at the edge after it reaches the head of the refill buffer, whether the block is empty or not, and the write address is set to ``{bank, start step}``.
* Every other header waits until the block is empty, as in the base revision. The write address is set to ``{bank, 0}`` for a one-bank header and to 0 for a both-banks header, and the start step is ignored.
* The beats after a header are taken as in the base revision. Each step of a one-bank packet counts the low 8 bits of the write address, which wrap from 255 to 0 inside the bank, so a packet for one bank never reaches the other. A both-banks packet counts all 9 bits and wraps at 512.
* The array reads ``{active bank, (p x K + s) mod 256}`` for a layer in one bank and ``p x K + s`` for a layer on both banks.

A background write uses port 0 of the weight SRAMs while the array reads the other bank on port 1, so the two never meet on one address.

The start step is read only from a background header, because a base-revision sender may fill bits 15:8 with anything. With both bank bits at 0 in every configuration and header, bank 0 is never idle and every header waits and writes from address 0. The ports and SRAM pins then behave exactly as in the base revision, provided that the both-banks bits are set for every layer and weight packet of more than 256 steps. Without them a one-bank layer reads its steps modulo 256 and a one-bank packet wraps at 256, where the base revision uses all 512 addresses.

The header take reads registers only. Each refill entry compares its own bank bit with the idle flags, and the head select picks one of the two results. Tile and weight beats are decoded without the header terms, so the compare adds no gate to the paths into the activation SRAMs' ``csb0`` and the row ready flags.

Sending order
^^^^^^^^^^^^^

The sender places a layer's weights before its configuration, in the bank that the configuration then names: ``[A config][A weights][A tiles][B weights][B config][B tiles]``. A both-banks flag in the weight header, and not only in the configuration, prevents a large next layer from overwriting the running layer's half (second design review, case 3). Two more rules apply, and the block checks neither:

* Between the first weight packet for an idle bank and the configuration of the layer that reads it, the sender sends no weight packet of another layer. When this is broken, every step address keeps the last step written to it, and a layer reads whatever its bank holds when it runs. With A running from bank 0, ``[B weights, bank 1][C weights, bank 1][B config]`` runs B with C's steps wherever C wrote, and a both-banks C waits for the empty block and then writes from address 0 over both banks, B's half included. No error is flagged.
* A one-bank packet ends inside its bank (start step plus steps at most 256). A longer one wraps to step 0 of the same bank and overwrites its own first steps.

We do not protect a loaded bank with a flop. It could not tell B's later packets from C's, since both name bank 1, and holding C until B's configuration would deadlock, because that configuration is behind C in the stream.

Splitting a weight set
^^^^^^^^^^^^^^^^^^^^^^

Packets do not interleave with tiles, so a weight packet sent after the running layer's last tile overlaps only the two stored tiles. For A at K = 6 and P = 4 from bank 0 with at least three tiles, B's 128 steps in one packet (257 beats), the refill stream never idle and prompt credits (each returned at most 5 cycles after the cycle in which its beat is valid), the array goes 234 cycles without a row 0 read between A's last read and B's first, against 279 in the base revision.

The sender therefore splits a weight set into short packets between the running layer's tiles, each with its own start step. A tile takes 3K beats and keeps the array busy for P x K cycles, which leaves a refill slack of (P - 3) x K beats per tile, and a packet of n steps takes 2n + 1 beats. While the packets between two tiles fit the slack and the refill stream is never idle, the running layer keeps one block every K cycles and the next layer's weights cost no array cycle. Packets above the slack stall the array by the excess once the lead of the two stored tiles is used up, and at P = 3 there is no slack at all. At K = 6 and P = 4 the slack is 6 beats, or one packet of 2 steps per tile, so B's 128 steps need 64 of A's tiles. With all of them sent between A's tiles, the 234 cycles drop to the 22 of the layer switch.

Layer switch
^^^^^^^^^^^^

A configuration waits for the empty block, so a layer switch costs array cycles even when the next weights were written in the background. With B's configuration and the first beat of its first tile waiting in the refill buffer, B's first row 0 read comes 23 edges after A's last, and the 22 enabled edges between them carry no valid read. The block is empty after 20 of them, once A's last beat has entered the result register. The configuration is taken at the next edge and the tile's first beat at the one after. B's first tile then arrives at three beats per step, so the first pass of its first block carries 2 x (K - 1) bubbles, with K of layer B. Against a layer that ran on at full rate, a switch costs 22 + 2 x (K - 1) cycles in the revised revision. The base revision adds 2S + 1 cycles for a weight packet of S steps, which is written after the empty block. The rate of 48 MACs per cycle therefore holds within a layer but not across a switch.

The bench prints ``FIGURE layer_switch_cycles`` for both revisions on the same two-layer stream. Layer A runs at K = 32 and P = 8 from bank 0 with 3 tiles. B's 128 steps follow A's last tile in one packet for bank 1, then B's configuration (K = 32, P = 4, bank 1) and 3 tiles, with the refill stream never idle and prompt credits. The figure is c_B - c_A - K_B, where c_A is the cycle of beat 0 of A's last block and c_B the cycle of beat 0 of B's first block. By the rules above it is 84 in the revised revision and 341 in the base revision.

Timing budget
-------------

At ss_100C_1v60 in ``func``, for the 75 MHz grade and the 83.3 MHz grade:

.. list-table::
   :header-rows: 1

   * - path
     - 75 MHz (13.333 ns)
     - 83.3 MHz (12.0 ns)
   * - register to register
     - 13.333 - 0.4 uncertainty = 12.93 ns, less 5% derate: about 12.3 ns of logic and wire
     - 12.0 - 0.4 = 11.6 ns, less 5% derate: about 11.0 ns
   * - refill inputs and ``refill_ready``
     - 13.333 - 8.7 - 0.4 = 4.2 ns inside, covering about 1.5 mm of repeated wire to the control region
     - 12.0 - 8.7 - 0.4 = 2.9 ns inside, so a capture register one gate behind a repeated wire of about 1.2 mm
   * - result outputs and ``result_credit``
     - 13.333 - 6.0 - 0.4 = 6.9 ns inside
     - 12.0 - 6.0 - 0.4 = 5.6 ns inside
   * - SRAM read
     - data about 0.5 ns after the falling edge (6.67 ns) on the typical-only view with 10% derate, leaving about 5.3 ns to the capturing register (estimate)
     - the falling edge at 6.0 ns, leaving about 4.6 ns (estimate)
   * - the enable loop
     - descriptor and write state, compare, AND over 7 terms, distribution over up to 1.9 mm to 9 ``csb1`` pins and the descriptor registers: about 5 ns
     - the same, with the credit check beside it instead of at the east edge (see Enables)
   * - clock insertion
     - at most 3.0 ns at every corner, estimated at 2.2 to 2.6 ns at ss
     - the same

The port budgets stay in nanoseconds at the faster grade, because the neighbours' budgets do not shrink with the period, so the block's own share of each port path shrinks by 1.333 ns. The SRAM views are typical only, so every figure that rests on them is an estimate. The kit's older 32x256 macro has a 100 C view with read delays of 5.9 to 7.8 ns after the falling edge, so the SRAM read path is the first to recheck if slower views appear.

Floorplan
---------

The core is 2,764 by 1,980 um (5.47 mm2) with the die 10 um outside it, so the outline is 1.40 to 1 against the requirement's "near 1.5 to 1". The core is sized so that standard cells, taps and macros fill 46% of it at the floorplan stage, and the macro stack sets its height. The macros take 1.998 mm2 (six 479.78 x 397.5 um and three 683.1 x 416.54 um). Three levels of activation SRAMs (1,192.5 um), the weight band (416.5 um) and the channels between and around them (60 + 2 x 80 + 110 + 40 um) need 1,980 um of core height, and the width follows from the measured cell area. At 46% a 1.5 to 1 core of the same area would be 1,910 um high, which the stack does not fit, and a 1.5 to 1 core at 1,980 um high would start at 43%. We keep the height and the utilization, and the ratio gives way.

The plan assumed 0.55 mm2 of cells and a core of 2,860 by 1,980 um (1.44 to 1). The first synthesis gives 0.46 mm2 once every flip-flop is counted at the size of its scan twin, so 46% gives a core of 2,764 um width, and the weight band moves 85 um west to keep its 40 um east margin.

.. list-table::
   :header-rows: 1

   * - object
     - place (core coordinates, um)
     - orientation
   * - activation SRAMs, rows 0 to 5
     - two columns at x 40 and 600, three levels at y 60, 537.5 and 1,015; rows 0 and 1 on the top level, 4 and 5 at the bottom
     - R0
   * - weight SRAMs 0 to 2
     - a north band at y 1,523, x 515, 1,278 and 2,041
     - MX, read pins toward the array
   * - control region (refill buffer, enable loop, store pointers)
     - x 1,120 to 1,350, y 1,000 to 1,410, with room left for the ECO
     -
   * - array
     - x 1,350 to 2,250, y 420 to 1,420, rows north to south, columns west to east
     -
   * - ``requant`` and ``deskew``
     - below the array
     -
   * - ``reorder`` and ``result_port``
     - east of the array, result pins on the east edge at y 250 to 750
     -
   * - pins
     - refill on the west edge at y 1,500 to 1,900; clock at x 1,500 on the south edge with reset and scan
     -

The control region's members are placed into it by recursive bisection of their global places, split by cell area, which keeps their order and gives the region an even density. Scaling the global places in proportion left bins at over 100% and overflowed global routing (run GRT-1).

Channels between macros are 80 um; 110 um above the activation block (read data of rows 0 and 1, the west weight SRAM's read data and the refill bus), 60 um below the bottom level and 40 um above the weight band (the weight write bus and read address bits 7 and 8 under MX). Channels hold only buffers, by soft placement blockages. Every SRAM has pins on all four faces, so none is placed flush with the core edge. Channel widths are confirmed by the global-route congestion of the first placement and then frozen.

Clocking
--------

One clock, ``clk``, in two modes: ``func`` at 13.333 ns and ``shift`` at 40 ns. ``scan_en`` and ``test_mode`` are held at 0 in ``func`` and 1 in ``shift`` by case analysis. Clock gates are ``sdlclkp`` cells with SCE on ``scan_en``, so every register shifts.

Each SRAM port's clock passes a clock gate of its own (``clock_gate_write`` on ``clk0``, ``clock_gate_read`` on ``clk1``), enabled by the select that drives the port's ``csb0`` or ``csb1``. The gate's latch holds cycle t's enable for edge t+1, the edge at which the SRAM samples the select, so the port is clocked at exactly the edges at which it is selected, and every other pin of the port is unchanged. The kit's SRAM views charge every clock edge the same energy whether the port is selected or not (9.59 pJ on a 256x32 and 13.81 pJ on a 512x32), and on the workload a write port is selected in 9 to 18% of the cycles and a read port in 73%, so the gates save about 19 mW of the 205 mW that release 2.0 drew. Their test enable is ``scan_en``, so in scan shift every SRAM clock runs at every edge, as the SRAMs' clocks did before. The gates are clock-tree cells: each stands outside the channels and halos at the nearest place to its SRAM's clock pin and drives that pin's leaf buffer.

The clock pin is on the south edge at x 1,500. The farthest sinks are the weight SRAMs' clock pins in the north-east, about 2.8 mm of trunk, and the top activation level at about 2.4 mm. At roughly 0.8 ns per mm of buffered met3/met4 trunk at ss plus 0.5 ns of leaf buffering, insertion is estimated at 2.2 to 2.6 ns at ss and about 1.2 ns at ff, against the limit of 3.0 ns. The stock tree builder, tried with and without a root buffer at the pin, reached 5.8 to 6.2 ns at ss (runs CTS-1 to CTS-3), because it balances every sink to the slowest gated subtree with chains of delay buffers. The flow therefore builds its own tree (flow/clock_tree.tcl) from the clock pin before the tool's builder, which is then given only the pin's net and leaves the tree as built. Each clock gate is cloned once for every local group of its registers, and each clone stands beside a leaf buffer of its own; the clones share the gate's enable and test-enable nets. Ungated register groups get a buffer in a gate's place, so that every sink sees the same number of stages, and ungated groups near the root are balanced to the median register arrival with delay buffers as stems where they are early. The SRAM clock pins are gated, and their gates stand in the stem's place. Above the leaves, clock inverters are grouped within a load budget of about 0.2 ns of slew at ss, moved toward the pin along paths that avoid the SRAMs, and joined level by level to a root inverter at the pin. The tree's cells are dont_touch. The first full pass (run route-1) used the stock tree; later runs use this one.

Scan has eight chains, balanced to within one register, stitched by location after global placement, ending on the south edge. No chain ends on the reset synchronizer's first stage. The SRAMs are not on chains.

Power
-----

Nets ``VDD`` and ``VSS``. Followpin rails on met1 and vertical met4 straps over the standard-cell area stop at the macro halos, because the SRAMs' met4 obstruction covers almost the whole macro. Horizontal met5 straps cross the whole core, macros included, and reach the SRAMs' met4 ring stripes through via4. SRAM pins ``vccd1`` and ``vssd1`` connect to ``VDD`` and ``VSS``. The met5 straps are the block's power pins. Signals route on met1 to met4.

Static IR drop is limited to 3% of the supply per rail, with 8 mW per SRAM macro.
