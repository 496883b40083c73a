Huningue-SSA test plan
======================

The block is verified against a cycle-exact reference model. The model simulates the block at its ports together with the testbench's sender and receiver, and it produces for each stimulus the edge at which every refill beat is accepted and the cycle and data of every result beat. The testbench replays the same stimulus on the RTL or a netlist and compares both lists exactly, so any difference of one cycle fails the case.

Reference model
---------------

The model is written from the specification, section "Cycle schedule". It has one step per clock cycle and keeps the registers that decide timing: the two-entry refill buffer and its registered ``refill_ready``, the tile slots with their per-row write progress, the row read descriptors, ``advance``, the credit register and counter, and the result register. The pipeline from the SRAM read to the reorder register is a row of 20 valid markers indexed by the enabled edges since row 0 read the step. A step's markers are held up to enabled edge 14 (the multiply register of PE(5,7)), and the last step of a block carries the block's beats on to the reorder register, which holds beat r at enabled edge 14 + r. The data of a block is computed when row 5 reads its last step, from the words stored in the activation SRAMs and the weight steps that row 0 read, and then requantized and gathered by the map.

The model does not keep per-PE data registers, unknown values or the revised revision's weight banks.

``make model-check`` runs the model's own tests: rounding, clamping and ReLU at their edge values, the map gather, the first word of a tile reaching PE(0,0) three edges after its accepting edge, one result beat per cycle at K = 6 with 8 credits and prompt returns, the array holding with 8 beats outstanding and no credit returned, a configuration taken at the edge after the last beat of the previous layer, and result data against a direct sum. ``make cases`` regenerates every case file from fixed seeds.

Cases
-----

Every case starts with a reset of 32 cycles. Weights and activations are random signed bytes that include -128 and 127, channel indices cover all four values, and the random cases also fill every ignored field of the configuration, header and index beats with random bits and insert reserved beats between packets. The both-banks bit of the configuration and of the weight header is set for layers above 256 steps and the bank bit is 0, so the cases keep the same schedule on the revised revision.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - covers
     - cycles
     - beats
   * - ``k6``
     - K = 6, P = 1, 6 tiles, then K = 6, P = 85 (510 steps), 3 tiles; no refill gaps, prompt credits
     - R2, second review 1; one beat per cycle over 255 blocks
     - 2,795
     - 1,566
   * - ``k7``
     - K = 7, P = 3, 6 tiles, random refill gaps with occasional long ones
     - R2; stalls on rows 2 to 5
     - 589
     - 108
   * - ``k8``
     - K = 8, P = 2, 6 tiles, credit delays up to 90 cycles
     - R2; credit stalls with a beat held in the reorder register
     - 698
     - 72
   * - ``k128``
     - K = 128, P = 4 (512 steps), 2 tiles
     - largest tile and weight address
     - 2,614
     - 48
   * - ``random1``, ``random2``
     - 5 and 6 layers, K 6 to 40, P 1 to 6, ReLU on or off, random maps, shifts 0, 2, 24, 31 and mid-range; random refill gaps and credit delays up to 300 cycles
     - R1 (99 and 123 stalls that begin in the cycle after a read), second review 5
     - 5,252 and 5,850
     - 252 and 330
   * - ``layers``
     - K = 64, P = 4, then K = 6, P = 2, K = 13, P = 5 and K = 40, P = 1, each with its own shift, ReLU and map; each configuration follows the previous layer's last tile with no gap, and the frame ends after the last tile
     - R3, second review 1
     - 2,120
     - 162
   * - ``reset``
     - reset of 32 cycles after the 10th beat of a tile with results in flight and 3 credits owed, a configuration offered in the cycle in which ``rst_n`` rises, a new layer, then a reset of 40 cycles after the 7th beat of a tile with 8 credits owed, and a third layer
     - second review 4
     - 635
     - 65
   * - ``workload``
     - K = 32, P = 4, 8 tiles (32 blocks), refill stream never idle, prompt credits
     - R5; the figure ``macs_per_cycle``, which the model gives as 48.0
     - 1,436
     - 192
   * - ``fullrate6``
     - K = 6, P = 4, 8 tiles, prompt credits
     - second review 2; 192 beats in consecutive cycles
     - 344
     - 192
   * - ``latency``
     - 3 tiles at the reset configuration (K = 6, P = 1, shift 0, identity map, no configuration packet), no gaps, then K = 9, P = 2
     - R6; reset values of the configuration
     - 339
     - 42
   * - ``credits``
     - K = 6, P = 2 then K = 10, P = 3, with credit droughts of 250 to 400 cycles and bursts of returns
     - R1, second review 2 and 5
     - 2,832
     - 144

The cases take 25,504 cycles in all. For ``k6``, ``k7``, ``k8`` and ``fullrate6`` the generator checks that at least 90% of the blocks have 48 different PE sums, so a beat from the wrong PE or block is seen at the port.

The credit counter's saturation at 8 cannot be reached with this receiver, because it returns exactly one credit for each beat it has seen and returns every credit before ``rst_n`` rises. The ``credits`` case therefore covers the counter at 0 and its return to 8, not a credit returned at 8.

Case files
----------

A case NAME is five ``$readmemh`` files in ``tests/cases``. Each starts with the comment line ``// generated by model/gen_cases.py`` and then holds one hex value per line, without a prefix.

.. list-table::
   :header-rows: 1

   * - file
     - line
     - fields
   * - ``NAME.stim.hex``
     - one record, 25 digits (100 bits)
     - [99:96] kind (0 refill beat, 1 reset, 2 end of stimulus), [95:80] gap in cycles; beat: [67:66] ``refill_type``, [64] ``refill_last``, [63:0] ``refill_data``; reset: [31:0] minimum low length L (at least 32)
   * - ``NAME.credit.hex``
     - 4 digits
     - credit delay d, used cyclically (beat n uses line n modulo the number of lines)
   * - ``NAME.expect.hex``
     - one result beat, 24 digits
     - [95:64] cycle in which ``result_valid`` is high, [63:0] ``result_data``
   * - ``NAME.accept.hex``
     - one accepted refill beat, 8 digits
     - number of the edge at which it was accepted
   * - ``NAME.meta.hex``
     - 8 lines of 8 digits
     - number of result beats, number of accepted beats, last cycle to simulate, K of the measured layer (0 for none), index of its first result beat, its number of blocks, index A of the refill beat for the latency check (ffffffff for none), index of the result beat that must be seen in cycle accept[A] + 17

The latency beat A carries row 0's last word (beat 3(K - 1)) of the first tile, and the result beat named with it is beat 0 of that tile's first block. The testbench prints ``FIGURE macs_per_cycle`` as 48 x K x (blocks - 1) divided by the cycles between the first beats of the first and last measured blocks.

Timing of the sender and receiver
---------------------------------

Edges are numbered from 1 at the first rising edge of ``clk``, and cycle n is the period after edge n. Inputs are driven 1 ns after an edge and are sampled at the next one. Outputs are sampled at every edge, so the value seen at edge n + 1 is the value in cycle n.

* ``rst_n`` is low from time 0, and the first record is a reset with gap 0.
* A record starts ``gap`` cycles after the previous record completed. A beat completes at its accepting edge e, and a reset completes in the cycle e in which ``rst_n`` rises. The next record starts in cycle e + gap.
* A beat record holds ``refill_valid`` high with its type, last and data from its first cycle until it is accepted. ``refill_valid`` is low between records and during a reset.
* A reset record drives ``rst_n`` low from its first cycle s, and ``rst_n`` rises in cycle max(s + L, c + 1), where c is the cycle of the last credit that the receiver still owes for beats it saw before s.
* The receiver is never reset. Beat n is the n-th cycle a(n) with ``result_valid`` high, and its credit is returned in cycle max(a(n) + 1 + d(n), c(n - 1) + 1), one credit per cycle at most and in order.
* A reset acts in the cycle in which ``rst_n`` falls, so a beat that would be in the result register in that cycle is not seen.
* After the end record the testbench runs to the last cycle in the meta file, which is 32 cycles after the last accepted beat, result beat or credit return, and then compares both lists and their lengths.

Readings of the specification
-----------------------------

The model takes the following readings where the specification leaves a choice. Each keeps the ports cycle-exact and is the simplest one to build.

* A weight beat is a header when the previous beat taken from the buffer, of any type, had ``refill_last`` high, or when no beat was taken since reset. The cases set ``refill_last`` on the last beat of every packet and on every reserved beat.
* Row 0's word is stored when its tile slot is allocated and the slot's row 0 write count is above the step. The read slot alternates 0, 1, 0 from reset like the write slot, and a slot's write counts restart when it is allocated.
* The empty condition counts the SRAM read markers only in the cycle after the read, the step markers up to the multiply registers, the shadow-full flags and every marker of a block's end through the reorder register. A configuration or weight header is therefore taken at the edge after beat 5 of the last block enters the result register.
* ``result_valid`` is cleared at every edge at which no beat enters the result register, stalled or not.
* The registers are held in reset through the edge at which the synchronizer releases (the second after ``rst_n`` rises), so the first functional edge is the third, and a credit returned in a cycle before the release edge is ignored.
* A tile is 3K beats of the K in force when it is written, and the write address of weights wraps at 512 steps.

Revised revision
----------------

The revised revision is not built yet. Its bench adds these cases, run against the model once the model has the two weight banks:

* A layer of K = 128 and P = 4 (512 steps, both banks) followed by an interleaved layer whose weight packet must wait until the block is empty (review R4).
* Layers of K = 32 and P = 4 whose next weight packet goes to the idle bank while the array runs, keeping macs_per_cycle at 48 across the layer switch, on the ECO netlist.
* A running layer of 128 steps in bank 1 followed by a 300-step layer whose header has the both-banks bit set: the packet must wait, and the running layer's results must be unchanged (second review, case 3).

Known gaps
----------

* The receiver of the case format returns exactly one credit per beat, so the saturation of the credit counter at 8 is never exercised.
* Mutants that survive the current draw (signoff mutants, default seed) are judged by reading the RTL. Two are lost resets (``act_store`` row-ready flags and the ``advance_ctrl`` register), whose registers are rewritten from reset state in the first cycle after release, before any stored word can be read, so no port changes. One inverts row 1's term in ``act_store``'s hold case, and rows 0 and 1 are written by the same beat, so row 1 is always ready. No test can tell these apart from the design.
