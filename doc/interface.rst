Huningue-SSA interface
======================

Huningue-SSA has one clock, one reset, a 64-bit refill stream on its west edge, a 64-bit result stream with credit flow control on its east edge, and scan ports on its south edge. Every input is sampled and every output is driven on the rising edge of ``clk``. This note defines what is seen at the ports, fully enough to verify from. The cycle schedule behind it is in the specification, section "Cycle schedule".

Cycles are counted by rising edges of ``clk``. "Edge t" is a rising edge, and "cycle t" is the clock period that follows it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - use
   * - ``clk``
     - in
     - 1
     - S
     - core clock, 75 MHz (13.333 ns), or 83.3 MHz (12.0 ns) in the faster grade, in ``func``, and 25 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - S
     - block reset, active low, asserted asynchronously, released through a two-stage synchronizer
   * - ``refill_valid``
     - in
     - 1
     - W
     - the sender offers a beat
   * - ``refill_ready``
     - out
     - 1
     - W
     - a beat is accepted at an edge where ``refill_valid`` and ``refill_ready`` were both high in the cycle before
   * - ``refill_type``
     - in
     - 2
     - W
     - packet type of the beat (table below)
   * - ``refill_last``
     - in
     - 1
     - W
     - last beat of a packet
   * - ``refill_data``
     - in
     - 64
     - W
     - payload
   * - ``result_valid``
     - out
     - 1
     - E
     - high for exactly one cycle for each result beat
   * - ``result_data``
     - out
     - 64
     - E
     - eight INT8 results in output channel order
   * - ``result_credit``
     - in
     - 1
     - E
     - one credit is returned for each cycle in which it is high
   * - ``scan_en``
     - in
     - 1
     - S
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - S
     - 1 in both test modes; bypasses the reset synchronizer
   * - ``scan_in``
     - in
     - 8
     - S
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - S
     - scan chain outputs, driven low by the RTL and connected when the chains are stitched

``refill_ready``, ``result_valid`` and ``result_data`` come straight from registers. ``result_credit`` is captured in a register before it is used. The refill inputs go to the refill buffer registers through at most one AND gate (the accept term).

Refill stream
-------------

Types
~~~~~

.. list-table::
   :header-rows: 1

   * - ``refill_type``
     - packet
     - length in beats
   * - 0
     - configuration
     - 1
   * - 1
     - weight block
     - 1 + 2 x steps
   * - 2
     - activation tile
     - 3 x K
   * - 3
     - reserved
     - each beat is accepted and dropped

Packets must not interleave, and every beat of a packet has the packet's type. ``refill_last`` must be high on the last beat of every packet and low on every other beat. The block uses it only to find weight headers: a weight beat is a header when it is the first beat taken after reset or follows a taken beat with ``refill_last`` high. Configuration and activation packets have a fixed length (one beat, and 3K beats), and the block counts their beats. A sender that leaves ``refill_last`` low at the end of a configuration or tile misframes the weight packet that follows.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - range
   * - 7:0
     - K, packed channel groups per pixel (words per pixel in a tile)
     - 6 to 128
   * - 15:8
     - P, filter passes (the layer has 8P filters)
     - 1 to 85, with P x K at most 512
   * - 20:16
     - requantization shift
     - 0 to 31
   * - 24
     - ReLU enable
     - 0 or 1
   * - 28
     - weight bank that the layer reads (revised revision, ignored by the base revision)
     - 0 or 1
   * - 29
     - the layer's weights use both banks, required when P x K is above 256 (revised revision, ignored by the base revision)
     - 0 or 1
   * - 55:32
     - output channel map, 3 bits per output byte: byte j of a result beat is filter column ``map[j]`` (bits 34+3j:32+3j)
     - any
   * - others
     - ignored
     -

The map is a gather. It need not be a permutation, so a column may appear in several bytes. K below 6 or above 128, P of 0 and P x K above 512 are not supported and give undefined results.

After reset K is 6, P is 1, the shift is 0, ReLU is off and the map is the identity (``map[j] = j``).

Weight packet
~~~~~~~~~~~~~

A weight packet starts with a header beat, followed by two beats for each weight step. A weight step holds one INT8 weight and one 2-bit channel index for each of the 8 filter columns.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - header
     - 0
     - bank that the packet fills (revised revision, ignored by the base revision)
   * - header
     - 1
     - the packet fills both banks from address 0 (revised revision, ignored by the base revision)
   * - header
     - 15:8
     - start step in the bank, read only when bit 1 is 0 and the bank is idle (revised revision, ignored by the base revision)
   * - header
     - others
     - ignored
   * - step, first beat
     - 8c+7:8c
     - signed weight of filter column c
   * - step, second beat
     - 2c+1:2c
     - channel index of filter column c (which INT8 channel of the activation word it multiplies)
   * - step, second beat
     - 63:16
     - ignored

In the base revision step n of the packet is written to weight step address n. In the revised revision it is written to ``{bank, (start + n) mod 256}`` for a one-bank packet, where start is the start step of a header for an idle bank and 0 otherwise, and to address n mod 512 for a both-banks packet (specification, section "Revised revision"). For a layer, step ``p x K + s`` of its bank holds pass p, group s. A packet ends at its beat with ``refill_last`` high, which must be a second beat. A layer is normally loaded with one weight packet of P x K steps. In the revised revision the weights of a layer for an idle bank may be split into several packets, each with its own start step.

Activation tile
~~~~~~~~~~~~~~~

A tile is 6 pixels (one per array row) by K words. A word is four INT8 channels of one packed group; channel i is bits 8i+7:8i. Beats are step-major: beat ``3s + k`` carries word s of row 2k in bits 31:0 and word s of row 2k+1 in bits 63:32.

Layer order
~~~~~~~~~~~

In the base revision a layer is sent as a configuration packet, its weight packet and then its tiles. The revised revision takes the next layer's weights in the background only when they come before its configuration, in the idle bank (specification, section "Sending order"). Sent in the base order, the header names the bank in use and waits for the empty block, so the layer runs correctly but its weights load in the foreground. A frame is any number of layers. Results leave in tile order, and within a tile in pass order; each block (one tile, one pass) gives 6 result beats, one for each row (pixel) in order 0 to 5.

Result stream
-------------

Result beat r of block (tile, pass p) carries pixel r of the tile. Byte j holds the requantized output of filter column ``map[j]``, that is filter ``8p + map[j]`` of the layer. Requantization of a 24-bit sum x, with shift s:

1. add ``2^(s-1)`` when s is above 0 (round half up), then shift right arithmetically by s,
2. clamp to -128 to 127,
3. if ReLU is on, replace a negative value by 0.

The sum x is ``sum over k of a[r][k][idx] x w[8p+c][k]``, over the K groups k of the tile, where idx is the channel index of the weight. Its magnitude is at most 2^21, so it never overflows 24 bits, and for s of 24 or more the result is 0.

``result_data`` holds the last beat's value while ``result_valid`` is low, and is 0 after reset.

Credits
~~~~~~~

The block holds a credit counter that is 8 after reset. Each result beat takes one credit in the cycle where it enters the result register. A beat is sent only when a credit is available, so at most 8 beats are outstanding. Each cycle with ``result_credit`` high returns one credit; the counter sees it two edges later (one edge into the port register, one into the counter). A credit that reaches the counter at 8, at an edge where no beat enters the result register, is dropped, so the counter never goes above 8.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a refill write and an array read of the same activation word
     - cannot happen. A word is read only at an edge after the edge that wrote it, and a tile slot is written again only after row 5 has read its last word.
   * - two beats of one step for rows 0/1 and 2/3 in consecutive cycles
     - independent SRAMs, no conflict
   * - a credit returned in the cycle in which a beat enters the result register
     - both count: the counter goes down by one for the beat and up by one for the credit two edges after the credit cycle
   * - a configuration packet arrives while a layer is still running
     - it waits at the head of the refill buffer (``refill_ready`` falls once the buffer is full) until both tile slots are free and no result of an earlier block is left in the array or drain pipeline, then it is taken at the next edge
   * - a weight packet arrives while a layer is still running
     - its header waits in the same way; the rest of the packet follows without waiting (base revision)
   * - a tile arrives while both tile slots hold tiles
     - its first beat waits at the head of the buffer until the older slot is freed (row 5 reads its last word)
   * - reset asserted in the middle of a packet
     - the packet is lost; every stored tile, every result in flight and the buffer are cleared. The sender starts again with a configuration packet. The weight store is not cleared, so the steps of every weight packet completed before the reset can be read by a layer configured after it.
   * - reset asserted while the receiver still holds beats
     - the receiver must return its outstanding credits before ``rst_n`` is released; credits during reset are ignored and the counter restarts at 8
   * - a beat offered in the first cycle after reset is released
     - it waits; ``refill_ready`` rises at the third rising edge of ``clk`` after ``rst_n`` rises
   * - more credits returned than beats received
     - the counter saturates at 8

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer. It must stay low for at least 32 cycles of a running ``clk``, and also until the result receiver has freed every entry and returned its last credit. While the synchronized reset is asserted, ``refill_ready`` and ``result_valid`` are low, ``result_data`` is 0, ``result_credit`` is ignored and the SRAM chip selects are inactive.

The internal reset is released at the second rising edge of ``clk`` after ``rst_n`` rises. ``refill_ready`` rises at the third. With ``test_mode`` high the synchronizer is bypassed and ``rst_n`` acts directly.

Scan
----

With ``test_mode`` and ``scan_en`` high, every register of the block except the reset synchronizer's first stage shifts from ``scan_in[i]`` to ``scan_out[i]`` along chain i at 25 MHz. The SRAMs are not on chains. Chain lengths differ by at most one register. Capture uses ``clk``.
