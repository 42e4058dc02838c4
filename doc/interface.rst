================================
Attention engine interface
================================

The engine takes an alignment stream and a pair-bias stream in and returns a
result stream, all three valid/ready on ``clk``. A request/acknowledge register
port on ``reg_clk`` controls it and reports status. ``LANES`` is 16 unless
stated.


Ports
=====

.. list-table:: ``attn_engine`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - Register-port clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register-port reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - High in scan modes, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 27
     - both
     - Scan chain inputs (mapping in the integration notes)
   * - ``scan_out``
     - out
     - 27
     - both
     - Scan chain outputs
   * - ``aln_valid``
     - in
     - 1
     - ``clk``
     - Alignment beat valid
   * - ``aln_ready``
     - out
     - 1
     - ``clk``
     - Alignment beat taken when ``aln_valid`` is high
   * - ``aln_data``
     - in
     - 256
     - ``clk``
     - Alignment beat
   * - ``bias_valid``
     - in
     - 1
     - ``clk``
     - Bias word valid
   * - ``bias_ready``
     - out
     - 1
     - ``clk``
     - Bias word taken when ``bias_valid`` is high
   * - ``bias_data``
     - in
     - 128
     - ``clk``
     - Bias word
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - Result beat valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - Result beat taken when ``res_valid`` is high
   * - ``res_data``
     - out
     - 256
     - ``clk``
     - Result beat
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Access request
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Access acknowledge
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - Byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read

A stream beat is transferred in a ``clk`` cycle in which valid and ready are
both high. The sender must hold valid and data until the beat is taken. The
engine can drive ``aln_ready`` and ``bias_ready`` low in any cycle, including in
the middle of a packet, and you must not rely on where it stalls. Once
``res_valid`` is high it stays high, with ``res_data`` unchanged, until the beat
is taken, except when a core reset withdraws it.

Every input is sampled on the rising edge of its own clock into input registers
that are clock-gated, so it must be stable around that edge within the port
budgets. A testbench must change its inputs away from the edge, because a value
that changes on the edge can be taken one cycle late.

Every vector (q, k, v, gate and output) is 32 signed INT8 elements, with element
e in bits [8e+7:8e] of the beat.


Alignment stream
================

Packets
-------

Every packet opens with a header beat whose bits [3:0] give the kind. Header
bits that a kind does not use are sent as 0 and ignored.

.. list-table:: Packets
   :header-rows: 1

   * - Kind
     - Packet
     - Beats after the header
   * - 1
     - TILE
     - None
   * - 2
     - QUERY
     - 4 q (heads 0 to 3 of the round), then 16 state beats unless the tile is
       first, then 4 gate beats (heads 0 to 3) if the tile is last
   * - 3
     - KV
     - 8 beats in the order K h0, K h1, K h2, K h3, V h0, V h1, V h2, V h3

.. list-table:: Header fields
   :header-rows: 1

   * - Kind
     - Bits
     - Field
   * - TILE
     - [4]
     - ``dir``, 0 row pass, 1 column pass
   * - TILE
     - [5]
     - ``first``, first tile of the axis (no state beats follow a query header)
   * - TILE
     - [6]
     - ``last``, last tile of the axis (gate beats follow, results are outputs)
   * - TILE
     - [31:16]
     - Key mask, bit j = 1 marks key j as padding
   * - KV
     - [4]
     - ``dir`` of the pass that will read the data
   * - KV
     - [11:8]
     - ``line``
   * - KV
     - [15:12]
     - ``pos``, the key index along the line

A QUERY packet is therefore 5 beats on a first tile, 21 on a middle tile, 25 on
a last tile and 9 on a tile that is both first and last. The 16 state beats come
in the order S0h0, S0h1, S0h2, S0h3, S1h0 and so on to S3h3, where SbhH is beat
b of the state record of head H. Head H of round 0 is head H of the model and
head H of round 1 is head H + 4.

Tiles, rounds and query order
-----------------------------

A TILE header opens a tile pass of two rounds of 256 queries, 512 QUERY packets
in all. Round 0 runs heads 0 to 3 and round 1 runs heads 4 to 7 on the same 256
positions. Within a round the queries come in line-major order. A line is a row
in a row pass and a column in a column pass, and query n (0 to 255) of a round
is the position (r, c) with n = 16r + c in a row pass and n = 16c + r in a
column pass. In a row pass key j of the line is the position (r, j), and in a
column pass it is (j, c). A row pass uses the pair bias and a column pass does
not.

The next tile's TILE header comes right before its first QUERY packet. K/V
packets for its round 0 may already have come during the previous tile's
round 1.

Replacement order
-----------------

The banks hold one round of keys and values. A KV packet carries the K and V
vectors of one position, in the four heads of the round that will read them.
The ``dir`` bit of its header places them, whatever pass is open. With ``dir`` 0
the position is (r, c) = (line, pos), and with ``dir`` 1 it is (pos, line).

The sequencer keeps the following order, so that loading costs no
throughput.

* During a round, the K/V of the next round's line l travel as one KV packet
  after each of the 16 QUERY packets of line l + 2, with ``pos`` equal to the
  index of that query in its line. The K/V of the next round's lines 14 and 15
  follow the QUERY packets of lines 0 and 1 of that next round.
* The first round after a core reset, and the first round after a change of
  pass direction, has all its 256 KV packets before its first QUERY packet. At a
  change of direction they come after the last QUERY packet of the old
  direction.

The engine keeps a KV pointer (line, pos). It is (0, 0) after a core reset, runs
through the 256 positions in line-major order, wraps, and advances with every KV
packet. It keeps a state per line, FREE or LOADED, and all lines are FREE after
a core reset. A line becomes LOADED when the KV packet taken at pointer position
15 of the line is written or dropped. It becomes FREE 4 cycles after the last
value step of the 16th query of that line in the round that reads it. The scores
of a query start only when its line is LOADED.

Decoder rules
-------------

.. list-table:: Decoder outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - TILE header, no tile pass open
     - Opens a tile pass with the header's ``dir``, ``first``, ``last`` and mask.
   * - QUERY header, tile pass open
     - The packet is taken for the next query position. Its length follows the
       open tile's ``first`` and ``last``. The pass closes after its 512th
       QUERY packet.
   * - KV header in order, same ``dir`` as the last KV packet written
     - The packet waits (``aln_ready`` low) until the line at the pointer is
       FREE, then its 8 beats are written and the pointer advances.
   * - KV header in order, ``dir`` differs from the last KV packet written
     - The packet waits until all 16 lines are FREE (STATUS.DRAIN is high while
       it waits), then it is written as above.
   * - KV header whose (``line``, ``pos``) differs from the pointer
     - The packet also waits until the line at the pointer is FREE, whatever
       its ``dir``. Its 8 beats are then taken and dropped, ERROR.KV_ORDER is
       set and the pointer advances. The position at the pointer keeps its old
       data and counts as written, so the line still becomes LOADED and the
       stream does not hang.
   * - TILE header while the open pass still expects QUERY packets
     - The beat is dropped and ERROR.SEQ is set. The open pass continues.
   * - QUERY header with no tile pass open, including one after the 512th
       QUERY packet of a pass and before the next TILE header
     - The header beat is dropped and ERROR.SEQ is set. The next beat is
       decoded as a header.
   * - Kind 0 or 4 to 15
     - The beat is dropped and ERROR.KIND is set.
   * - CONTROL.HOLD = 1
     - ``aln_ready`` and ``bias_ready`` stay low. Every packet already taken in
       full is processed and its results keep flowing, except the QUERY
       packets of a row pass whose bias block is incomplete. The first score
       step of that pass waits for the whole block, so those queries finish
       after HOLD is cleared.

The ``dir`` of a KV packet is compared with that of the last KV packet written,
and a dropped packet does not count. The first KV packet after a core reset has
no predecessor and is written without a drain.

A QUERY packet also waits while its entry in the query or gate buffer (16
positions) is still in use, and state beats wait until their record slot has
drained. These waits are only back-pressure and change no result.

The engine does not check that a KV packet's ``dir`` matches the pass that
reads it, nor the three rules below, which the replacement order keeps.

* A QUERY packet must come after the K/V of its line.
* Every line that is loaded must be read by later QUERY packets.
* A KV packet must come after the last QUERY packet of the line that it
  overwrites, and at a change of direction after the last QUERY packet of the
  old direction. An earlier KV packet waits for its line to become FREE, which
  needs the QUERY packet behind it.

A stream that breaks them gives undefined results for the affected queries and
can stall until a core reset, without an error flag.


Bias stream
===========

A row tile pass takes one block of 128 bias words, and a column pass takes none.
Word i of a block is head ``i >> 4`` (0 to 7) and query column ``c = i & 15``.
Byte j of the word is the bias of key column j, a signed INT8 value in natural
log units with 3 fraction bits. Blocks are taken by row tile passes in the order
they arrive.

The engine holds two blocks. ``bias_ready`` is high while the buffer being
filled is free. A row tile pass uses the next complete block, and its first
score step waits until all 128 words have arrived. The buffer is freed when the
last score step of that tile pass is done, so the bias stream can run up to two
blocks ahead of the row pass that is running. The order of bias words against
alignment beats is free, but you must drive the two streams independently. A
sender that waits on one stream while it holds back the other can stop for good,
because a third block waits for the last score step of the row pass two blocks
earlier, and a row pass waits for its own block.


Arithmetic
==========

The arithmetic is fixed-point and bit exact for each query and head. In the
table ``>>>`` is an arithmetic shift right (a floor), ``>>`` is a shift of a
non-negative value, ``round`` rounds to nearest with halves up, and
``sat16`` and ``sat8`` saturate to the signed 16-bit and 8-bit ranges. Apart
from these and the limit on ``R``, nothing saturates or rounds.

.. list-table:: Arithmetic per key j = 0 to 15 and element e = 0 to 31
   :header-rows: 1

   * - Quantity
     - Definition
     - Format
   * - Raw score
     - ``S_j = sum over e of q[e] * k_j[e]``
     - 21-bit signed, -520,192 to 524,288
   * - Scaled score
     - ``t_j = (S_j * 16714 + B_j * 11819) >>> 8``, the sum before the shift
       fits 35 bits signed
     - 27-bit signed, log2 units with 8 fraction bits
   * - Bias
     - ``B_j`` is the bias byte of key j in a row pass, 0 in a column pass
     - signed INT8
   * - Masked key
     - ``t_j = T_MIN = -2^26`` when mask bit j is 1
     -
   * - Maximum
     - ``m = max(m_old, t_0, ..., t_15)``
     - 27-bit signed
   * - Exponent of ``d <= 0``
     - ``I = d >>> 8``, ``F = d & 255``, ``E(d) = 0`` if ``I < -15``, else
       ``EXP_TABLE[F] >> -I``
     - ``d`` 28-bit signed, ``E`` Q1.15, 0 to 32,768
   * - Exponent table
     - ``EXP_TABLE[F] = round(2^(F/256) * 32768)``, F = 0 to 255
     - 16-bit unsigned, 32,768 to 65,359
   * - Rescale factor
     - ``alpha = E(m_old - m)``
     - Q1.15
   * - Weight
     - ``p_j = 0`` when mask bit j is 1, else ``E(t_j - m) >> 8``
     - Q1.7, 0 to 128
   * - Sum
     - ``sum = ((sum_old * alpha) >> 15) + p_0 + ... + p_15``
     - 32-bit unsigned
   * - Accumulator
     - ``acc[e] = ((acc_old[e] * alpha) >>> 15) + sum over j of p_j * v_j[e]``
     - 28-bit signed
   * - Reciprocal (last tile)
     - ``R = min(floor(2^40 / sum), 2^34 - 1)``
     - 34-bit unsigned
   * - Finish (last tile)
     - ``o[e] = 0`` when ``sum == 0``, else ``sat16((acc[e] * R) >>> 32)``
     - Q8.8, 16-bit signed
   * - Gate (last tile)
     - ``out[e] = sat8((o[e] * SIG_TABLE[g[e]]) >>> 23)``
     - signed INT8
   * - Sigmoid table
     - ``SIG_TABLE[g] = round(32768 / (1 + exp(-g / 16)))``, g = -128 to 127
     - 16-bit unsigned Q0.15, 11 to 32,756

Here q is the query vector of the head from the QUERY packet, and ``k_j`` and
``v_j`` are the K and V vectors of key j of the query's line. ``B_j`` is byte j
of the bias word of the head and the query column. The gate element g comes
from the gate beat of the head and has 4 fraction bits. The constants are
16714 = round(2^16 log2(e) / sqrt(32)) and 11819 = round(2^16 log2(e) / 8).

On a first tile ``m_old = T_MIN``, ``sum_old = 0`` and every ``acc_old[e] = 0``.
Otherwise the three come from the state record of the QUERY packet. A masked key
cannot set the maximum and always has weight 0. A fully masked tile therefore
leaves the state unchanged, and an axis whose keys are all masked ends with
``sum = 0`` and an output of 0. Whenever any key of the axis is unmasked the sum
is at least 128, so the limit on ``R`` acts only for a sum of 1 to 64, which
only a record that the engine did not write can carry. An axis is at most 512
tiles long, and within that length the sum stays at most 2^20 and the accumulator
fits 28 bits without saturation.

The ``sat16`` of the finish can act in an ordinary stream, because the floors in
the rescale can push ``acc / sum`` slightly past the range that exact arithmetic
would give. The ``sat8`` of the gate never acts, because ``SIG_TABLE`` is at
most 32,756, so the shifted product lies between -128 and 127. Note that the
floor turns a small negative ``o[e]`` into -1.

The tables are written by ``tools/gen_tables.py`` into ``rtl/gen``.


State record
============

The state record of one query and head is 1,024 bits, sent as 4 beats. Beat b
holds bits [256b+255:256b].

.. list-table:: State record
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [28e+27:28e], e = 0 to 31
     - ``acc[e]``
     - 28-bit signed
   * - [927:896]
     - ``sum``
     - 32-bit unsigned
   * - [959:928]
     - ``m``
     - 27-bit signed, sign-extended to 32 bits on output
   * - [1023:960]
     - unused
     - 0 on output, ignored on input

On input the engine takes ``m`` from bits [954:928] and ignores bits [959:955]
and [1023:960]. The arithmetic is defined only for records that the engine
wrote itself, so you must return each record unchanged with the next tile of
its axis.


Result stream
=============

The engine returns results for every QUERY packet in the order in which the
packets arrived, without headers.

.. list-table:: Results per QUERY packet
   :header-rows: 1

   * - Tile
     - Beats
     - Order and content
   * - Not last
     - 16
     - S0h0, S0h1, S0h2, S0h3, S1h0 and so on to S3h3, the updated state
       records in the layout above
   * - Last
     - 4
     - The output vectors of heads 0 to 3 of the round, byte e = ``out[e]``

A tile pass thus returns 8,192 beats, or 2,048 on a last tile. The stream can
deliver up to 2 beats every 3 cycles, well above the 16 beats per query slot
that it needs.

Within the results of one QUERY packet, each beat after the first follows the
beat before it within a fixed number of cycles, as long as ``res_ready`` stays
high from the cycle in which that beat is taken. The table counts from that
cycle, so 1 means the next beat is offered in the following cycle.

.. list-table:: Next beat of a query while ``res_ready`` stays high
   :header-rows: 1

   * - Tile
     - Next beat offered
   * - Not last
     - 1 or 2 cycles after the state beat before it is taken
   * - Last
     - At most 14 cycles after the output beat before it is taken

The engine holds at most two beats ready for the port and starts a beat only
when one of the two places is free, which gives the 2 beats in 3 cycles. On a
last tile the gate takes 8 cycles per head and 6 more to deliver the vector, so
a head that can start only when the beat before it is taken, as after a stall,
is offered 14 cycles after that.

The latency from a QUERY packet to its results is not fixed, and on a last tile
the finish and the gate add about 46 cycles. You should therefore time a tile
pass with TILE_CYCLES. Distances between results at the port match it only
between tile passes that return the same kind of result.


Registers
=========

The register file is in the core domain. The word address is ``reg_addr[15:2]``
and bits [1:0] are ignored.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x41540000 + LANES
     - Identification, 0x41540010 at 16 lanes
   * - 0x04
     - CONTROL
     - RW
     - 0
     - Bit 0 HOLD
   * - 0x08
     - STATUS
     - RO
     - 0
     - Bit 0 BUSY, bit 1 DRAIN (a KV packet of a new direction waits for all
       lines), bit 2 DIR (direction of the open tile pass, or of the last one
       when none is open)
   * - 0x0C
     - ERROR
     - RW1C
     - 0
     - Bit 0 KIND, bit 1 SEQ, bit 2 KV_ORDER
   * - 0x10
     - TILE_CYCLES
     - RO
     - 0
     - Cycles from the first score step of a tile pass to the first score step
       of the next, captured at the second
   * - 0x14
     - STALL_CYCLES
     - RO
     - 0
     - Cycles with ``res_valid`` high and ``res_ready`` low, saturating at
       0xFFFFFFFF
   * - 0x18
     - TILE_COUNT
     - RO
     - 0
     - Tile passes whose first score step was issued, wrapping at 2^32
   * - 0x1C
     - SCRATCH
     - RW
     - 0
     - 32 bits with no effect on the engine

Bits that the table does not name read 0 and ignore writes. Other addresses
read 0 and ignore writes, as do writes to RO registers. No read has a side
effect. STATUS.BUSY is high while a tile pass is open, while the decoder is
inside a packet, or while a query that has been taken has not yet returned all
its result beats. The count behind TILE_CYCLES saturates at 0xFFFFFFFF. An
ERROR bit is set when the decoder takes the offending header, which is at the
latest when the second beat after that header is transferred. A write of 1 to an
ERROR bit clears it and a write of 0 has no effect. Only a core reset clears the
counters.

An access is carried out in one ``clk`` cycle. A read returns the value at the
start of that cycle, before any update in the same cycle, and the engine holds
the 32 bits until the access is acknowledged. So a counter read while it counts
gives one consistent value. When the decoder sets an ERROR bit in the cycle in
which a write clears it, the set wins and the bit reads 1. After ``reg_ack``
rises for a write that sets HOLD, no beat is taken on either input stream until
a write clears HOLD. The cycle in which an access falls between the
stream beats is free, because the clocks are asynchronous.


Register port handshake
=======================

The port is a four-phase handshake on ``reg_clk``.

#. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` valid,
   and hold all four stable while ``reg_req`` is high.
#. The engine carries out the access in the core domain and then raises
   ``reg_ack``. After a read ``reg_rdata`` is valid while ``reg_ack`` is high.
   After a write ``reg_rdata`` carries no meaning.
#. You drop ``reg_req``.
#. The engine drops ``reg_ack``. You may raise the next request only after you
   have seen ``reg_ack`` low.

``reg_ack`` comes about 4 to 6 ``reg_clk`` periods after ``reg_req`` (estimate),
and you must not rely on a fixed latency. Every access is carried out and
acknowledged once, and the resets below keep that rule.


Resets
======

Both resets are active low and may be asserted at any time, without regard to
either clock. Each is synchronized on assertion and on release by two flops in
its own domain. Both clocks must run during either reset. The rules below hold
with ``test_mode`` low. With ``test_mode`` high the reset comes straight from the
pin, for scan only.

No port accepts a transfer while the logic behind it is in reset. The stream
ports close before the core logic enters reset and open one cycle after it
leaves, and ``reg_ack`` stays low while either side of the register port is in
reset. At the ports this gives the windows below, where edges are counted from
the first edge that samples the pin at its new level. The signals are sampled low
at every edge of a window.

.. list-table:: Port windows at a reset
   :header-rows: 1

   * - Reset
     - Signals held low
     - Window
   * - ``rst_n``
     - ``aln_ready``, ``bias_ready``, ``res_valid``
     - From the 5th ``clk`` edge after ``rst_n`` falls through the 3rd ``clk``
       edge after it rises
   * - ``rst_n``
     - ``reg_ack``
     - From the 7th ``reg_clk`` edge after ``rst_n`` falls for as long as
       ``rst_n`` is low. With a ``clk`` period T above 1 ns, from ``reg_clk``
       edge 7 + ceil(4T / R), where R is the ``reg_clk`` period.
   * - ``reg_rst_n``
     - ``reg_ack``
     - From the 5th ``reg_clk`` edge after ``reg_rst_n`` falls through the 1st
       ``reg_clk`` edge after it rises

Core reset
----------

.. list-table:: Core reset sequence (``rst_n``)
   :header-rows: 1

   * - Step
     - Event
     - Bound
   * - 1
     - ``rst_n`` low is seen in the ``clk`` domain.
     - At most 3 ``clk`` periods after the pin falls
   * - 2
     - ``aln_ready``, ``bias_ready`` and ``res_valid`` go low, and the core
       signals that it is going down.
     - The next ``clk`` cycle
   * - 3
     - The ``reg_clk`` domain holds ``reg_ack`` low and returns the blocked
       state to the core.
     - At most 4 ``reg_clk`` periods after step 2
   * - 4
     - The core logic enters reset (register file, decoder, address generators,
       buffers and scoreboard, and the partitions).
     - At most 4 ``clk`` periods after step 3, and at least 1 cycle after step 2
   * - 5
     - ``rst_n`` high is seen and the core logic leaves reset.
     - At most 4 ``clk`` periods after the pin rises, when ``rst_n`` was low
       for its minimum length
   * - 6
     - The stream ports open.
     - 1 ``clk`` cycle after step 5
   * - 7
     - The ``reg_clk`` domain sees the core up and the core acknowledge low,
       and lifts the block.
     - At most 4 ``reg_clk`` periods after step 5

``rst_n`` must stay low for at least 64 ``clk`` periods and at least 5
``reg_clk`` periods, whichever is longer. At 0.980 ns that is 62.7 ns and at
0.943 ns 60.4 ns, so the 64 ``clk`` periods govern.

Steps 1 to 4 take at most 8 ``clk`` and 4 ``reg_clk`` periods, 47.8 ns at
0.980 ns and 47.5 ns at 0.943 ns. The core logic then stays in reset for at
least 16 ``clk`` cycles (15.1 ns at 0.943 ns). That is longer than one
``reg_clk`` period, so the ``reg_clk`` domain samples the core acknowledge low
at least once before it lifts the block, and a core acknowledge from before the
reset cannot acknowledge an access after it. The control flops of every
pipeline, including the partitions, reset in one cycle. The partition reset
registers switch with the top's logic reset, and the logic inside a partition
follows at most 2 cycles later through its port flop. The 5 ``reg_clk`` periods cover the 4 periods of step 3 with one
to spare.

Register-port reset
-------------------

``reg_rst_n`` resets the ``reg_clk`` side of the handshake and, through a
synchronizer, the core side of it. It does not touch the register file or the
streams. ``reg_ack`` is low and ``reg_req`` is ignored from the cycle in which
the reset is seen (at most 3 ``reg_clk`` periods after the pin falls). After
the release the port takes a new request once it has seen the core side idle. A
request held high across the release is taken as a new request, carried out once
and acknowledged.

``reg_rst_n`` must stay low for at least 4 ``reg_clk`` periods and 8 ``clk``
periods. The ``reg_clk`` side needs 3 periods to see the reset and 1 to clear
its flops. The core side needs 3 ``clk`` periods to see the reset level and 1
to clear its side, and the 8 ``clk`` periods keep the same again in reserve for
a ``clk`` slower than ``reg_clk``.

Transfers in flight
-------------------

.. list-table:: Outcomes at a reset
   :header-rows: 1

   * - Reset
     - In flight
     - Outcome
   * - ``rst_n``
     - Alignment or bias beats taken before the ports closed
     - Lost, with every tile pass, query and block held in the core.
   * - ``rst_n``
     - Result beat offered and not yet taken
     - Withdrawn. ``res_valid`` falls in step 2 without ``res_ready``.
   * - ``rst_n``
     - Register access not acknowledged when the ``reg_clk`` domain blocks
       (step 3)
     - Carried out after the core leaves reset, again if it was carried out
       before, then acknowledged. A read returns the value after reset and a
       write takes effect after reset.
   * - ``rst_n``
     - Register access acknowledged before step 3, which can be up to about
       44 ns after ``rst_n`` falls (3 ``clk`` periods, 1 cycle and 4
       ``reg_clk`` periods)
     - Complete and not repeated, even if ``reg_req`` stays high. ``reg_ack``
       falls at step 3, and the write's effect is reset with the register
       file.
   * - ``rst_n``
     - Access raised in the first ``reg_clk`` cycle after the reset ends
     - Acknowledged after step 7, carried out once after the reset.
   * - ``reg_rst_n``
     - Register access
     - Carried out once or not at all, never twice. ``reg_ack`` goes low.
   * - ``reg_rst_n``
     - Access raised in the first ``reg_clk`` cycle after the reset ends
     - Carried out once and acknowledged.
   * - ``reg_rst_n``
     - Stream traffic
     - Unaffected.
   * - Both
     - Anything
     - Each reset completes its own sequence in any order of assertion and
       release. The core logic enters reset only after ``reg_ack`` is held low.

No access is carried out once the core has seen ``rst_n`` low. A write whose
acknowledge comes before ``rst_n`` rises has therefore been cleared by the
reset, and a write acknowledged after ``rst_n`` rises has taken effect.

After a core reset the registers, the KV pointer and the line states are at
their reset values, no tile pass is open and both bias buffers are empty, so the
sequencer starts again with a first round that carries all its KV packets ahead
of its queries. A reset does not clear the K/V banks, so a result that reads a
position not written since the reset is undefined.


Partition ports
===============

The four ``attn_part`` copies are internal. Their ports are listed here because
they are the boundary of the partition's own sign-off and testbench. Every input
is registered at the port except the static and test inputs (``part_id``,
``test_mode``, ``scan_en`` and ``scan_in``), and every output comes from a flop.
At the ``ld`` and ``out`` ports ready is a registered permission. A word may be
sent in cycle t only if ready was high in cycle t - 2 at the port, and the
receiver drops ready while it still has room for 4 more words. After ``rst_n``
rises, the partition takes steps and bias words from the first cycle, and load
words by the permission rule.

.. list-table:: ``attn_part`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - Clock, and synchronous active-low reset already synchronized by the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - Scan controls, ``scan_en`` is the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5 each
     - Scan chains (``scan_out`` is 0 in RTL)
   * - ``part_id``
     - in
     - 2
     - Tied at the top to the partition index, the head in the round
   * - ``ld_valid``, ``ld_kind``, ``ld_addr``, ``ld_data``
     - in
     - 1, 2, 10, 128
     - Load word
   * - ``ld_ready``
     - out
     - 1
     - Load permission
   * - ``pb_valid``, ``pb_head``, ``pb_sel``, ``pb_data``
     - in
     - 1, 2, 1, 128
     - Bias word, taken into bias buffer ``pb_sel`` when ``pb_head`` equals
       ``part_id``
   * - ``seq_valid``, ``seq_pv``, ``seq_first``, ``seq_last``, ``seq_slot``,
       ``seq_sel``
     - in
     - 1, 1, 1, 1, 2, 1
     - Lane step, its phase (0 score, 1 value), first and last step of the
       phase, record slot, and q and bias buffer
   * - ``seq_offset``, ``seq_rd_en``, ``seq_rd_addr``, ``seq_win_bank``
     - in
     - 9, 4, 32, 6
     - Byte offset of lane 0, bank reads (address of bank b in [8b+7:8b]),
       bank of window word i in [2i+1:2i]
   * - ``seq_mask``, ``seq_bias_en``, ``seq_init``, ``seq_finish``
     - in
     - 16, 1, 1, 1
     - Key mask, bias on, first tile, last tile. The key mask and first tile
       are taken at the first step of the score phase, last tile at the last
       step of the value phase.
   * - ``out_valid``, ``out_kind``, ``out_data``
     - out
     - 1, 1, 128
     - Result word, kind 0 record word, kind 1 output word
   * - ``out_ready``
     - in
     - 1
     - Result permission

.. list-table:: Load kinds
   :header-rows: 1

   * - ``ld_kind``
     - Word
     - ``ld_addr``
   * - 0
     - K/V half word of position (r, c), written to bank
       ``half + 2 * (r[0] ^ c[0])`` at ``{kv, r, c[3:1]}``
     - ``{kv, r[3:0], c[3:0], half}``
   * - 1
     - State record word
     - ``[4:0] = {slot[1:0], word[2:0]}``
   * - 2
     - Half of the q vector
     - ``[1:0] = {sel, half}``
   * - 3
     - Reserved, ignored
     -

While ``seq_valid`` is low the other ``seq_`` fields are ignored, ``seq_rd_en``
included, so no bank is read and no bank write waits. The partition also ignores
``seq_win_bank[5:4]`` (and ``[3:2]`` at 16 lanes, where the window is one word),
the address of a bank that is not enabled and the ``ld_addr`` bits that a load
kind does not name.

A phase of one query is ``HALF`` consecutive steps. Step k has ``seq_offset =
k * LANES``, and lane i works on byte ``b = seq_offset + i`` of the 512-byte
stream of the line's 16 vectors when b < 512, which is element ``b & 31`` of key
``b >> 5``. Stream word w is half ``w & 1`` of key ``w >> 1``. Bank data arrive
one cycle after the registered step reaches the SRAM pins, and a step can read a
K/V word sent 20 or more cycles before it. The top issues the value phase of a
query at least 48 cycles after the last step of its score phase, keeps the last
value steps of two queries at least 48 cycles apart, starts a score phase at
least 11 cycles after the last step of the one before, and issues the value
phase of query n before the score phase of query n + 2. The last rule is needed
because the weights are held in two buffers by slot parity, and the softmax of
query n + 2 would overwrite those of query n. The top writes a q or bias buffer
only outside the window from the first score step that uses it to 8 cycles after
the last one. It issues the scores of query n (slot n mod 4) only after every
output word of query n - 4 has been received and the state words of query n have
been sent.

After the last value step the partition sends the record words 0 to 7 of the
slot (kind 0) from 30 cycles after that step, or on a last tile 4 output words
(kind 1) from 62 cycles after it. Output word i holds ``o[8i]`` to ``o[8i+7]``
at 16 bits each, with ``o[8i]`` in bits [15:0]. The slot takes new state words
once its last word has been sent. The top combines record words 2b and 2b + 1 of
partition H into result beat SbhH.
