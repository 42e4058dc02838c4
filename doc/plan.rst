===========================
Attention engine plan
===========================

The attention engine (``attn_engine``) runs gated axial attention with pair bias
for the protein-structure inference accelerator, in ASAP7. The base revision
is designed for 1.02 GHz, and timing ECO rounds on the routed base database take
it to 1.06 GHz for the next stepping. The chip carries twelve engines.


What the engine computes
========================

A tile is 16 by 16 alignment positions (row r, column c). The engine runs eight
heads of dimension 32 over it, so every q, k, v and gate vector is 32 INT8
elements and fits one 256-bit beat. In a row pass the query at (r, c) attends to
the 16 keys of row r, and a pair bias per query column, key column and head is
added to each score. In a column pass the query at (r, c) attends to the 16 keys
of column c, without bias. Both passes end with a sigmoid output gate. One lane
array serves both passes, and only the address generators change between row
order and transposed order.

The attended axis spans several tiles. Each query carries a running maximum, a
running sum and a 32-element accumulator from tile to tile. The engine holds
this state only while the query is in flight. The sequencer sends the state
record in with the query and takes the updated record back on the result stream.
The tile header says whether a tile is the first of its axis (the state starts
empty and no record is sent) or the last (the engine divides by the sum, applies
the gate and returns the INT8 output vector instead of the record). The header
also carries a 16-bit key mask, because the last tile of an axis is often partly
padding. A masked key gets weight 0 and cannot set the maximum.

The arithmetic is fixed-point and bit exact, so the reference model, the RTL and
the testbench agree on every bit. It is given in Attention engine interface,
section Arithmetic.


Partitioning and throughput
===========================

One partition (``attn_part``) is placed four times. In each round every copy
takes one head, so partition p runs head p in round 0 and head p + 4 in round 1.
The four copies run in lock step on the same query position. The top
(``attn_engine``) holds what all four share.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells, first estimate
     - Own cells, planned
     - Own cells, first synthesis
     - Macros
   * - Partition
     - ``attn_part``
     - ``u_part0`` to ``u_part3``
     - 26,000 each
     - 80,000 each
     - 83,766 each
     - 4 fakeram_256x128 (K/V banks)
   * - Top
     - ``attn_engine``
     - 1
     - 15,000
     - 42,000
     - about 43,200
     - 1 fakeram_256x128 (pair bias), 2 fakeram7_64x256 (query and gate buffers)

The first estimate was about 119,000 cells for the engine (four partitions of
26,000 and 15,000 in the top). The first synthesis gives about 378,000 cells and
19 macros, and the planned size was corrected from it to 80,000 cells a
partition and 42,000 in the top, 362,000 in all. The sign-off size ceilings are
twice the planned size (160,000 and 84,000 cells). The estimate scaled the
engine with its lanes, but most of a partition's cells do not: the four state
slots hold 3,584 accumulator bits in all, with their write and read selection,
and the value accumulator, the state update and the drain are sized by the
accumulator of a query's state record (896 bits), not by the lane count. Nothing was cut or padded
to meet either figure. Sign-off's size check counts cells without buffers and
tie cells, which gave 77,130 for the routed partition of an earlier RTL
(``runs/signoff-1.rst``) against the planned 80,000, and the check passes on
droute 5 of the frozen RTL (``runs/part-closure-8.rst``).

Each partition has ``LANES`` multiply-accumulate lanes. The legal values are 12
to 20 except 19, and the width is 16. The first synthesis gives 83,766 cells per
partition at 16 lanes and 82,518 at 12, so a narrower array saves little, and
the specification's throughput of 32,768 cycles a tile pass needs at least 16
lanes (12 lanes give 44,032). A query needs 512 lane products per head for the
scores (16 keys of 32 elements) and 512 for the value update, so each half of a
query slot takes ``HALF = ceil(512 / LANES)`` cycles and a slot takes
``2 * HALF`` cycles. A round has 256 query positions and a tile pass has two rounds:

.. list-table:: Throughput by lane count
   :header-rows: 1

   * - LANES
     - HALF (cycles)
     - Slot (cycles)
     - Tile pass (cycles)
   * - 12
     - 43
     - 86
     - 44,032
   * - 16
     - 32
     - 64
     - 32,768
   * - 20
     - 26
     - 52
     - 26,624

At 16 lanes a round takes 256 x 64 = 16,384 cycles and a tile pass 32,768
cycles, which is 32.1 us at 0.980 ns and 30.9 us at 0.943 ns. The next round's
keys and values are written into the banks while the current round runs, so
steady-state tile passes follow each other without a gap.

The load on each stream per query slot is at most the following.

.. list-table:: Stream load per query slot
   :header-rows: 1

   * - Stream
     - Beats
     - Contents
   * - Alignment in
     - 34
     - QUERY header, 4 q, 16 state (4 beats per head), 4 gate, KV header, 8 K/V
   * - Result out
     - 16
     - 4 state beats per head, or 4 output beats on a last tile
   * - Bias in
     - 128 per row tile
     - 128-bit words, about 0.004 per cycle

The 34 alignment beats fit in a 64-cycle slot at 16 lanes and in a 52-cycle slot
at 20 lanes, so the stream does not limit the engine. A round carries at most
256 x 34 = 8,704 alignment beats in 16,384 cycles. Because the stream is faster
than the engine, it runs ahead of the lanes. On a first tile it runs up to 16
queries ahead, as many as the query buffer holds, and a short wait of the stream
costs the engine nothing. On middle and last tiles the state beats of a query
wait for its record slot, and a partition has four, so the stream runs at most
about 4 queries ahead and a wait of the stream delays the pass.

Two cases cost time. After a reset, and at every change between row and column
passes, all 256 K/V packets of the new round (2,304 beats) come before its first
query. At a change of direction they also wait until the last round of the old
direction has finished reading the banks. In the testbench the first tile
pass of the new direction starts about 2,400 to 2,500 cycles later than it
would in steady state (2,478 cycles after a row pass and 2,432 after a column
pass).


Partition units
===============

The partition contains the following units, in data-flow order.

K/V banks
   Four fakeram_256x128 banks hold one round of keys and values, 256 positions
   of 32 bytes each for K and for V, which is 1,024 words of 16 bytes. Word half
   h of position (r, c) lies in bank ``h + 2 * (r[0] ^ c[0])`` at address
   ``{kv, r[3:0], c[3:1]}``. A row's key stream and a column's key stream then
   do not hit one bank twice in a row, so reading one or two consecutive words per
   cycle has no bank conflict and at least two banks are free for writes in every
   cycle. Writes wait in a FIFO (at least 6 entries) for a bank that the lanes do
   not read.

Rotation network
   The lanes take the key or value stream ``LANES`` bytes per cycle at a byte
   offset that advances by ``LANES`` every cycle. Each bank output reaches every
   lane through a bank select into a window of two consecutive words and a byte
   rotator. The q vector and the accumulator rotate by the same offset. Two words
   cover every legal width. A width of 19 would need three, so it is not offered.

Score datapath
   The lane products are summed per key (a window covers at most two keys) to a
   21-bit score, scaled, and added to the pair bias of the key in a row pass.

Online softmax
   The running maximum is updated once per key in a single-cycle compare and
   select loop, because each update depends on the last. After the 16th score one
   pipelined exponent unit takes one argument per cycle, alpha first and then the
   16 weights. The sum is updated and the accumulator carried in is rescaled by
   alpha. All of this finishes within 48 cycles after the last score step.

Value accumulator
   The lanes form the weighted values into 32 accumulators aligned by the
   rotation network. The scores of query n + 1 and the value update of query n
   alternate in halves, so the value update of a query starts ``2 * HALF + 1``
   cycles after its last score step. That is at least 53 cycles for every legal
   width and leaves the softmax its 48 cycles. The state update reads the sums
   one element pair a cycle for 16 cycles after the last value step. From 16
   lanes up the next value phase starts at least 17 cycles after that step and
   restarts no sum before it is read. At 12 to 15 lanes it can start 6 to 14
   cycles after it, so there the partition takes a copy of the 608 sum bits for
   the update when the update starts.

Finish
   On a last tile one reciprocal of the sum and 32 multiplies give the
   normalized 16-bit outputs. Otherwise the updated state record is sent. The
   divider takes 41 cycles, and the sums of two queries come at least HALF + 10
   cycles apart. From 18 lanes up that is less, so each weight buffer has a
   divider of its own there.

State slots
   Four record slots per partition hold the states in flight. One is loading,
   two are in use (query n + 1 in its scores and softmax, query n waiting for and
   in its value update) and one is draining, so loading does not wait for a drain.

Every partition input is registered at the port and every output comes from a
flop. The ``ld`` and ``out`` ports use a registered permission, so no path
crosses the boundary combinationally in either direction.


Top units
=========

Stream input
   Registers under the pins, the packet decoder for the alignment stream, and
   the routing of K/V and state beats to the partitions and of q and gate beats
   to the buffers.

Address generators
   Shared by all partitions. They produce the query position in row or transposed
   order, the key and phase counters, the bank read addresses and the window
   offset (broadcast each cycle on the ``seq_`` bus), the bias addresses and the
   buffer pointers. The line scoreboard for K/V replacement is here too.

Query and gate buffers
   Two fakeram7_64x256, each holding 16 query positions by 4 heads, circular.

Pair-bias bank
   One fakeram_256x128 holds 8 heads by 16 query columns, 128 words per row
   tile, double-buffered by tile. For each query position the four heads' words
   go out one per cycle on a broadcast bus tagged by head. The path from the
   top's bias address register to the partition port flop has a fixed latency of
   at most 6 cycles, because the score pipeline waits on it. The RTL takes 5
   cycles (see Bias path below), and an assertion in the top checks that
   latency.

Output gate and result merge
   The gate applies the sigmoid of the gate element to each output. It works on
   one head at a time, 4 elements per cycle, which matches one element per cycle
   per partition. The result mux merges the four partitions' words into
   the result stream in query order.

Register port
   Request and acknowledge on ``reg_clk``. The register file lives in the core
   domain and each access crosses by a four-phase handshake through synchronizer
   wrappers.

Common wrappers
   SRAMs, clock gates and synchronizers sit behind wrappers in ``rtl/common``
   (``attn_sram_256x128``, ``attn_sram_64x256``, ``attn_clock_gate`` and
   ``attn_sync``).

Bias path
---------

A bias word passes five registers from the bias address register to the
partition's port flop. Cycle 0 is the cycle in which the address register
(``bias_address`` with ``bias_ce``) holds the read.

.. list-table:: Bias path latency
   :header-rows: 1

   * - Cycle
     - Register
     - Placed
   * - 0
     - ``u_bias_bank`` address register
     - beside the bias bank
   * - 1
     - bias bank read data (the macro's output, ``return_valid``)
     - north-west corner
   * - 2
     - ``u_bias_bank`` ``stage_data``
     - beside the bias bank
   * - 3
     - ``u_bias_bank`` ``broadcast_data``
     - in the strip, between the bank and ``u_pair1_stage``
   * - 4
     - ``u_bias_bank/u_pair0_stage`` and ``u_pair1_stage`` (``pb_data``)
     - in the strip, each midway between the two partitions it feeds
   * - 5
     - partition port flop
     - inside the partition

The pair stages keep every run of the broadcast under about 250 um (see Top and
outline). Both pairs of partitions see each word in the same cycle, and the
assertion in ``attn_bias_bank`` checks cycle 4 at both stages and that they
carry the same word.

The sequencer starts the scores of a query only after its bias count has risen.
The count rises 9 cycles after the broadcast register holds the query's last
word (8 settle cycles and the count register). The issue check, the sequencer's
three step registers and the partition's port flop add at least 5 more, so the
first score step of the query is in the partition at least 14 cycles after
cycle 3 of the last word. That word has been in the partition's port flop since
cycle 5 and in its bias buffer since cycle 6, 11 cycles before it can be used.
A bias buffer is written again at least 12 cycles after the last score step of
the query that read it has left the sequencer, so the pair stage only widens
that margin.


Memories
========

.. list-table:: Macros (19 per engine)
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Power (specification's figure)
   * - K/V banks, 4 per partition
     - fakeram_256x128
     - 16
     - 16.72 x 84.00
     - 5 mW each
   * - Pair-bias bank (top)
     - fakeram_256x128
     - 1
     - 16.72 x 84.00
     - 5 mW
   * - Query and gate buffers (top)
     - fakeram7_64x256
     - 2
     - 33.25 x 46.80
     - 6 mW each

The macros draw 97 mW in all, 20 mW in each partition and 17 mW in the top's own
area. Read data is valid in the cycle after the read, and the read data is
undefined after a write or an idle cycle. The macro pins are M4 shapes on one
vertical edge, so the macros are mirrored but not rotated by 90 degrees.


Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
     - Sinks
   * - ``clk``
     - 0.980 ns (1.02 GHz), 0.943 ns (1.06 GHz) after the ECO rounds
     - 10 ns
     - core logic, partitions, all 19 macros
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - register-port side of the handshake

The two modes are functional (func) and scan shift (shift). In shift mode
``test_mode`` and ``scan_en`` are high and both clocks run at 10 ns. The clocks
are asynchronous in both modes. Crossings go through ``attn_sync`` only, and the
buses that cross with a synchronized qualifier are constrained to a data-path
delay of one ``clk`` period.

The top's clock tree drives the four partition clock pins and the top's own
sinks, balanced against each partition's insertion delay from its timing view.
The SRAM clock pins sit on the register tree, not on a tree of their own. Clock
gating is used throughout through ``attn_clock_gate``, an ICGx1_ASAP7_75t_L whose
test enable is ``scan_en``, on register groups of 32 bits or more that load
together.

The clock trees are held to the limits below at both corners. Skew is the
spread of the clock arrivals over the register and SRAM clock pins of one clock,
taken on the late and on the early arrivals, and the larger counts. The plan sets
aside 10% of the core period for it. Skew inside that figure is then repaired
path by path. A scan step from QN of one SDFHx1_ASAP7_75t_L to SI of the next
keeps only 13 ps of hold slack at FF with an ideal clock, so most scan steps
whose flops sit on different leaves get a hold buffer.

Below a partition's clock pin no part of the tree is common to a path that
crosses the boundary, so the 5% derates on its two ends cost 10% of the
partition's insertion delay. That cost is held to 5% of the period, which bounds
the insertion delay to half the period. The spread between the top's registers
on the partition ports and the partitions' registers, which the top sees through
the clock tree path of the partition's Liberty view, is held to 30 ps, the early
input budget in the partition's constraints.

.. list-table:: Clock tree limits
   :header-rows: 1

   * - Quantity
     - Level
     - SS
     - FF
   * - Skew of each clock
     - partition and top
     - 98 ps
     - 98 ps
   * - Insertion delay (latest arrival)
     - partition
     - 490 ps
     - 490 ps
   * - Spread between the top's registers on the partition ports and the
       partitions' registers
     - top
     - 30 ps
     - 30 ps

``tools/check_clocks.tcl`` measures these figures on the routed database of
each level with its extracted parasitics (``make check-clocks``).


Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active
low and both are synchronized on assertion and on release by ``attn_sync``. The
functional flops use synchronous reset, because ASAP7 scan flops have no
asynchronous reset, and there is no asynchronous clear anywhere. Only control
flops that matter after reset have a reset. With ``test_mode`` high the
synchronizers are bypassed and the reset comes straight from the pin.

A core reset closes the stream ports first, then holds ``reg_ack`` low in the
``reg_clk`` domain, and resets the core logic only after that blocked state has
come back into the core domain. So no port accepts a transfer while the logic
behind it is in reset, and a register access is not acknowledged on a result
the reset erased. The sequence, the minimum lengths (64 ``clk`` and 5
``reg_clk`` periods for ``rst_n``, 4 ``reg_clk`` and 8 ``clk`` periods for
``reg_rst_n``) and what happens to a transfer in flight are specified in
Attention engine interface, section Resets.

The reset controller itself has no reset. While ``rst_n`` is low its next state
depends only on the synchronized reset and the synchronized block, and its hold
time is a shift register of ones, so it leaves any power-up state, unknown ones
included, well within the minimum reset length. The four-state simulation checks
this on the netlist.

Each partition takes its ``rst_n`` from a reset register of its own, which the
flow places beside that partition's ``rst_n`` pin. A single register for all
four would have to drive a net across the whole partition row (about 390 um
between the outer ``rst_n`` pins). The four partition registers and the top's
logic reset load the same next level from the controller, so all five assert
and release in the same cycle, as one register did before. Each partition
register is a module instance of its own (``attn_part_reset``), so synthesis
cannot merge the four equal flops into one.

.. list-table:: Core reset registers
   :header-rows: 1

   * - Register
     - Drives
     - Placed
   * - ``u_reset/logic_reset``
     - ``core_reset`` of the top's logic
     - with the reset controller
   * - ``u_reset/u_part0_reset/reset_n`` to ``u_part3_reset/reset_n``
     - ``rst_n`` of ``u_part0`` to ``u_part3``
     - beside the ``rst_n`` pin of that partition

With ``test_mode`` high each partition register is bypassed and the partition
takes ``rst_n`` from the pin, like the top's logic.


Scan
====

The design has full scan. Flops are swapped to scan flops, and chains are
stitched by location with one clock domain per chain. No chain is longer than
about 2,000 flops. Each partition has 5 chains of about 1,960 flops (9,780
flops), the top's core logic has 6 of about 1,690 and the ``reg_clk`` domain has
1, which gives 27 chains at the top. A load takes about 20 us at the 100 MHz
shift clock. The chain mapping is listed in the integration notes.


Floorplan
=========

The floorplan follows the data flow. The three streams enter at the north edge
from the sequencer, the top's strip under the pins feeds the four partitions
below it, and the results return to the same edge. The sizes below come from
the first synthesis. Utilization counts standard cells, taps and macros over
the core area, as OpenROAD and the sign-off tools do.

Partition
---------

The partition core is sized for 53% utilization at the height-to-width ratio
of the first plan (190.08 / 84.24). Flops are counted at the size of their scan
flops, which replace them before placement.

.. list-table:: Partition size (first synthesis)
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Cell area
     - 83,766 cells
     - 9,866.8 um2
   * - Scan flops
     - growth of 9,780 flops
     - 713.0 um2
   * - Macro area
     - 4 x 16.72 x 84.00 um
     - 5,617.9 um2
   * - Core
     - 2,164 sites of 0.054 um by 976 rows of 0.270 um
     - 116.856 x 263.52 um (30,793.9 um2)
   * - Die
     - core with margins of 20 sites and 4 rows (1.08 um)
     - 119.016 x 265.680 um
   * - Utilization
     - cells, scan flops, taps and macros over the core
     - 52.86%

Two banks are stacked on the west edge (MY, pins facing east) and two on the
east edge (R0, pins facing west). Both stacks stand on the south edge and take
the lower 176 um of the 263.52 um core height with their halos. Between them a
column of about 79 um holds the rotation network, the lanes, the score and
value datapaths and the softmax, so every bank pin faces the logic that reads
it. The state slots, the state update and the drain take the full width of
the upper 88 um, under the port band. Their two selection trees read all 3,584
accumulator bits of the slots with different strides and need more wiring than any other part, and
in a first floorplan with the stacks centred in height, squeezed between the
upper banks, they held most of the router's violations (``runs/part-closure-1.rst``).
The bank write data and the read address now run from the port band to the
banks, up to about 260 um, which the partition's own timing covers.
The partition has 496
signal pins, all on the north edge, on M5 at 0.192 um (four tracks). The load,
bias and test pins lie west of the clock pin at the middle of the edge, and the
sequence and result pins east of it. The partition routes on M1 to M6.

Top and outline
---------------

A strip 73.98 um tall along the north edge holds the stream registers under
their pins, the address generators, the two buffers side by side at its center
(66.5 um wide and 46.8 um tall) and the output gate beside the gate buffer. The
bias bank (84 um tall) stands at the north-west corner, in a column 39.312 um wide
that runs down the west edge beside partition 0. That column also holds the
register port, its synchronizers, the reset synchronizers and the clock entry.
The partitions stand in a row under the strip, ports up, 10.152 um apart.

.. list-table:: Outline (top floorplan from the first synthesis)
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Partition row
     - 39.312 + 4 x 119.016 + 3 x 10.152 um, and 0.216 um left east of it by the
       partition's placement grid
     - 545.832 um in a core 546.048 um wide
   * - Height
     - 73.98 + 265.68 um
     - 339.66 um
   * - Outline with core margins of 2.16 um
     -
     - 550.368 x 343.980 um, 1.60:1, long side north
   * - Die area
     - at most 190,000 um2 (sign-off goal)
     - 189,315.6 um2
   * - Channels between partitions
     - specification's limit 12 um
     - 10.152 um
   * - North pins
     - 646 pins at 0.48 um
     - 309.6 um span, 120.4 um from each corner
   * - Top cells and macros
     - 6,021 + 1,404 + 2 x 1,556 um2
     - 10,537 um2
   * - Top utilization
     - 10,537 / (185,471 - 4 x 31,620) um2
     - 18%

The top is sized by the partition row and by the routing over its buffers. The
strip is 73.98 um tall, which leaves 13.5 um of routing rows above and below the
46.8 um buffers, and the west column is widened to 39.312 um to keep the outline
at 1.6:1. A first
floorplan with a 62.64 um strip overflowed global routing above the partitions
and missed 0.980 ns by 260 ps after placement (``runs/top-place.rst``, place 1). Its low utilization leaves room for the buffers and
pipeline stages of the spine, where about 650 stream pins fan out to four
partitions and the results return to the same edge. The top routes on M1 to M7
and crosses the partitions on M7. M8 and M9 carry power only. Each
top-to-partition net goes from flop to flop in one cycle over at most about
250 um, and a bus that runs further gets a pipeline stage in the strip.

The table gives the longest run of each bus between the top and the
partitions. The runs are estimated from the partition pin order and the outline
above, with each register placed where the column says, and are not measured on
a layout. A partition's pins lie 3.6 to 99.9 um from its west edge (load 3.6 to
30.7, bias 31.1 to 56.3, ``rst_n`` at 57.1, sequence 59.9 to 74.5, result 74.9
to 99.9), and the partitions start at x = 41.5 um and repeat every 129.2 um.

.. list-table:: Top-to-partition buses
   :header-rows: 1

   * - Bus
     - Top registers
     - Longest run
     - Stage
   * - ``pb_`` (bias)
     - ``broadcast_data`` between the bank and ``u_pair1_stage``, one pair stage
       midway between partitions 0 and 1 (x about 150 um) and one between 2 and
       3 (x about 408 um)
     - about 220 um, from the bank's ``stage_data`` to ``broadcast_data`` and
       from there to ``u_pair1_stage``. It was about 500 um from the bank to
       ``u_part3`` with one register.
     - one stage, per partition pair
   * - ``rst_n``
     - one reset register per partition, beside its pin
     - a few um from each register to its pin. From a controller in the west
       column the next level travels up to about 470 um to ``u_part3_reset``,
       through a few gates and no partition logic.
     - none, the registers are copies
   * - ``ld_``
     - one word register set per partition (``u_router`` port p), beside the
       partition's load pins
     - about 230 um, from the query buffer's output register at the middle of
       the strip to the word registers of partitions 0 and 3
     - none
   * - ``seq_``
     - one set for all four partitions, at the middle of the row
     - about 230 um, to the sequence pins of ``u_part0`` and ``u_part3``
     - none
   * - ``out_``
     - one result FIFO per partition, beside its result pins
     - about 230 um, from the FIFOs of partitions 0 and 3 to the result stage's
       merge register at the middle of the row
     - none

The ``ld_`` and ``out_`` ports carry a permission that is registered on both
sides and allows for a round trip of two cycles, so a stage in either path would
change the partition's port rule. The ``seq_`` bus is also read by the top
itself (query and line ends), and its run stays under 250 um without a stage.
If a layout shows a longer run, a copy of the ``seq_`` registers per partition
pair would shorten it without adding a cycle.

``tools/check_floorplan.tcl`` checks the partition's utilization and pins
against these rules, and ``tools/check_top.tcl`` the top's outline ratio,
channel widths, partition row and pin order.


Power grid
==========

The supplies are VDD and VSS, 0.63 V at the slow corner. Each partition has its
rails on M1 and straps up to M6, with its supply pins on M6. The top adds M7
connections and the M8 and M9 straps and is fed on M9 at the bump positions that
the chip gives the engine (listed in the integration notes).

The specification's limit is 3% static drop per rail (18.9 mV). The drops of the
two levels add, so the limit is shared out.

.. list-table:: IR budget per rail
   :header-rows: 1

   * - Level
     - Budget
     - Design target at 0.980 ns
     - Check at 0.943 ns with ECO cells
   * - Partition (supply pins to cells)
     - 0.5% (3.15 mV)
     - 0.45%
     - 0.45 x 1.039 x 1.05 = 0.49%
   * - Top (bumps to cells and partition pins)
     - 2.5% (15.75 mV)
     - 2.25%
     - 2.25 x 1.039 x 1.05 = 2.45%

The partition's share covers its measured drop of 0.348% at 0.980 ns and
0.361% at 0.943 ns (``runs/part-closure-8.rst``, ``runs/eco.rst``), and the top
takes the rest.

The grid is frozen for the ECO rounds, but at 0.943 ns the logic draws about 4%
more current (0.980 / 0.943 = 1.039) and the ECO may touch up to 5% of the
instances. The base grid is therefore designed for that workload, which gives the
targets above at the base clock. Each fakeram_256x128 counts 5 mW and each
fakeram7_64x256 6 mW, and the logic power comes from the power report of the
first synthesis. The static IR runs of both revisions' sign-off report the
result.


Timing budgets
==============

Setup is signed off at SS, 0.63 V, 100 C, and hold at SS and at FF, 0.77 V,
0 C.

.. list-table:: Clock budgets
   :header-rows: 1

   * - Item
     - Base revision
     - ECO revision
   * - ``clk`` period
     - 0.980 ns
     - 0.943 ns
   * - Setup uncertainty
     - 30 ps
     - 30 ps
   * - Hold uncertainty
     - 8 ps
     - 8 ps
   * - On-chip variation
     - 5% on cells and nets, 10% on the fakeram views (typical only)
     - same
   * - ``reg_clk`` period
     - 10 ns
     - 10 ns

The data ports follow the specification's limits as fractions of the period.
``aln_ready`` and ``bias_ready`` get 50%, because the sequencer advances its
stream registers on them in the same cycle, and ``res_ready`` gets 40% like the
sequencer's other outputs on the north edge.

.. list-table:: Port budgets in func mode
   :header-rows: 1

   * - Ports
     - External delay
     - Base (ns)
     - ECO (ns)
     - Left inside at base (ns)
   * - ``aln_valid``, ``aln_data``
     - 40% input
     - 0.392
     - 0.377
     - 0.558
   * - ``bias_valid``, ``bias_data``
     - 45% input
     - 0.441
     - 0.424
     - 0.509
   * - ``res_valid``, ``res_data``
     - 40% output
     - 0.392
     - 0.377
     - 0.558
   * - ``aln_ready``, ``bias_ready``
     - 50% output
     - 0.490
     - 0.472
     - 0.460
   * - ``res_ready``
     - 40% input
     - 0.392
     - 0.377
     - 0.558
   * - register port
     - 50% of 10 ns, in and out
     - 5.0
     - 5.0
     - 4.97
   * - ``scan_in``, ``scan_out`` (shift mode)
     - 10% of 10 ns
     - 1.0
     - 1.0
     - 8.97

The inside figure is the period less the external delay and the setup
uncertainty. The scan ports keep 90% inside, because a chain of the top's own
flops can end across the block from its pin. In func mode the core scan inputs
(``scan_in[0]`` to ``scan_in[25]``) have no setup check, because every flop that
they reach samples SI only while ``scan_en`` is high. Flat timing checks this on
the netlists in func mode (``make scan-proof-selftest`` shows the check failing
on planted inputs), and their hold checks stay. Before this exception, the
scan input paths to the far partitions, about 450 um from the west pins, were the
top's worst setup paths at global route (-15.9 ps into ``u_part3`` in groute 21,
``top-closure-7.rst``). Every stream port has its register under the pin, so the inside
path is a short wire and one flop.

The partition boundary is budgeted flop to flop, against the mean clock arrival
at the partition's registers. A partition input is given an external delay of
40% of the period, which leaves 60% inside for the pin-to-flop path. An output is
given 60%, so its flop-to-pin path must end within 40% of the period. The
signed-off external delays are 0.392 ns in and 0.588 ns out at 0.980 ns and
0.377 ns and 0.565 ns at 0.943 ns, with an early input delay of 30 ps.

The top's side of a partition input is the tighter of the two, and the 0.943 ns
revision sets the wire rule, because the floorplan stays frozen for it. A signal
must reach the partition pin 377 ps after the partitions' mean clock arrival. The
spread of 30 ps allowed between the top's port registers and the partitions'
registers (see Clocks and modes) and about 80 ps of clock-to-output of an
SDFHx1_ASAP7_75t_L at SS leave about 270 ps for the wire and its buffers. In
groute 22 the scan input path from the west edge into ``u_part3`` took 296 ps
from its pin over about 450 um through four SLVT buffers
(``runs/top-closure-8.rst``), so the budget covers about 400 um of buffered wire.
The top's rule of at most about 250 um a bus (see Top and outline) stays inside
it. A partition output leaves the top 60% of the period (565 ps at 0.943 ns) for
the wire, the setup uncertainty and the setup time of its register.

The running-maximum loop is a 27-bit compare and select that closes in one
cycle. The bias path to the partition port has a fixed latency of at most 6
cycles (see Top units).

LVT is unrestricted. SLVT is limited to 32% of the cells at every level in both
revisions. The base closure keeps SLVT well below that and reports slack at
0.943 ns on every run, so the ECO rounds have room. The ECO rounds may add,
resize, swap or move at most 5% of the instances in any partition or the top
(counted over the base database's cells without fillers, decaps and taps), and the
RTL, netlist function, floorplan, pins, power grid and clock tree stay frozen.


Timing ECO rounds
=================

The 0.943 ns revision is made in rounds on the routed base databases. A round is a
make stage that starts from the base database of its level, or from the previous
round's, and reads the parasitics that sign-off extracted from that database. The
stage stops if the sign-off report beside those parasitics does not list the
database's digest, so you must sign off the start database before a round.

.. list-table:: ECO targets
   :header-rows: 1

   * - Target
     - Result
   * - ``make part-eco``
     - ``build/part-eco1``: database, netlist, SPEF, SDC and GDS of the partition
       (the signed-off round ran with ``PART_ECO_BUILD=build/part-eco1s``)
   * - ``make top-eco``
     - ``build/top-eco1``: the partition's timing views from its round, then the
       top's database, netlist, SPEF, SDC and GDS
   * - ``make signoff-eco``
     - sign-off of the partition's round, then of the top's
   * - ``make handoff-eco``
     - the revision's views in ``build/handoff/eco``
   * - ``make eco-count-selftest``
     - shows that the change count fails on an over-changed database

A round first moves the cells on the paths within 5 ps of setup one threshold
faster, in rounds against sign-off's parasitics (``flow/common/vt_swap.tcl``),
skipping and then taking back any swap that costs hold, and then the capture
registers of the paths still failing. A swap changes no wire, so the round keeps
the base's routing and runs no routing session. By default both levels stop
there. With ``PART_ECO_EDITS=all`` the partition's round goes on to repair slew
and capacitance, then setup by threshold swaps and sizing, and adds buffers only
where those are not enough. Hold is repaired last,
with 6 ps of margin in the partition and 5 ps in the top. Only added and resized
cells are legalized, because every other cell is locked during detailed placement.
The decaps within 3 um of those cells are removed first to make room, and they are
not placed again. The wires of the nets whose pins changed or moved are removed,
and those nets are routed again in a session of their own
(``flow/eco_route.sh``) that holds every other net as special wiring with the
same shapes, so that the router cannot move them, in up to three passes. Their
new wiring is then put on the edited database (``flow/common/def_wires.py``), and
the stage fails on any routing or antenna violation that is left. SLVT is barred in a round that
starts within 5 points of the 32% limit, and the stage fails above it.

The base partition is routed in detail once. Its global-route stage
(``make part-groute``, ``flow/part/groute.tcl``) routes the worst tenth of the
nets by slack with the layers' resistance in view, and repairs slew (20% margin),
capacitance, setup and hold on that estimate with the extraction's larger
capacitance per um, in rounds that each read the incremental global route of their
own changes. The detailed route (``make part-route``) then runs to the router's
end. Slew is mended on the extraction of the routed wires by the repair stage
(``make part-repair``, ``flow/part/repair.tcl``; ``make top-repair`` at the top):
in the partition every net with a pin over 290 ps is buffered by the resizer, and
the load pins it leaves over the limit go to a new buffer at their centre; at the
top the resizer is left out and each net's slow loads go to a buffer halfway to
its driver, in up to three rounds. The detailed router then routes the changed
nets on the whole database, keeping every other net's wires through its first
three iterations, with the clock tree's non-default rule taken off for the route
(``runs/part-closure-11.rst``); a net whose pin the router finds without access
point is routed from the start in another attempt. Setup is then mended on the
extraction by threshold swaps alone (``make part-swap``, ``flow/part/swap.tcl``),
which move no cell and change no wire. The router does not check corner spacing
against wires held as special wiring (1,819 misses in ``runs/part-closure-5.rst``),
and the ECO round's routing holds other nets in the same way, so it meets the same
limit; sign-off's routing and DRC checks judge its wires.

``tools/eco_count.tcl`` counts the instances that were added, removed, resized,
swapped to another threshold, moved or rewired, against the base database and over all
rounds. Fillers, decaps and taps are counted neither in the changes nor in the
base, and the stage fails when the changes exceed 5% of the base's other
instances. The partition's round changes all four copies alike.

The sign-off configurations ``signoff/attn_part_eco.toml`` and
``signoff/attn_engine_eco.toml`` time func mode at 0.943 ns and compare the result
with the base database. Ports, logic, clock tree, pins, pin order and outline must
stay as they were, and so must the top's supply layers M8 and M9. Placement is not
compared, because the moves are held by the count above.


Longest axis
============

An axis may be at most 512 tiles long, which is 8,192 keys. The state record
keeps a 28-bit accumulator and a 32-bit sum, and both fit without saturation.

A weight p is at most 128 and a value element lies in -128 to 127, so one key
adds at most 128 x 127 = 16,256 and at least -16,384 to an accumulator element.
The rescale by alpha (at most 1.0) with a floor shift never moves an integer
further from zero. Over 8,192 keys the element therefore stays between
-8,192 x 16,384 = -2^27 and 8,192 x 16,256 = 133,169,152, and the signed 28-bit
range is -2^27 to 2^27 - 1. The negative end is reachable exactly, when every
weight is 128 and every value is -128. The sum grows by at most 16 x 128 per
tile, which is 2^20 after 512 tiles, well inside its 32-bit field.
