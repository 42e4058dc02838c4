=====================
Design review
=====================

The plan was reviewed before any design work, by reading it against the
requirements. Each finding comes with a case that fails. For every finding the
plan was fixed or the reason for no fix is given, and no requirement was eased.
The first round gave R1 to R11, and a second round on the fixed plan gave S1 to
S5. A third round, on the changes after the first layouts (banks on the
partition's south edge, a reset register for each partition, a bias stage for
each pair of partitions, the corrected sizes and IR shares, and the ECO rounds),
gave T1 to T6.

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Middle row tile at 16 lanes. The next round's K/V of a line came as one
       block of 128 beats between two lines of queries, so 160 beats had to pass
       in 128 cycles and a tile pass took at least 33,792 cycles instead of
       32,768.
     - Serious
     - The K/V of line l travel as one packet after each of the 16 queries of
       line l + 2. A slot now carries at most 34 beats in 64 cycles.
     - ``+test=workload``, TILE_CYCLES of 32,768 on middle and last tiles of
       both passes
   * - R2
     - With three record slots, two are always in use and one drains, so the
       next record waits for the drain. On a last tile a query then takes about
       96 cycles.
     - Serious
     - Four record slots, one loading, two in use and one draining.
     - ``+test=workload`` on a last tile at full rate, ``+test=stalls`` with the
       result stream stopped and released
   * - R3
     - A row pass followed by a column pass. Column 0's K/V waited for all
       lines while rows 2 to 15 queued behind it, a deadlock. Taking it early
       would overwrite keys that rows 1 to 15 still read.
     - Serious
     - At a change of direction all K/V of the new round follow the last query
       of the old direction, and the banks drain once (about 2,400 to 2,500
       cycles in the testbench).
     - ``+test=direction``, row then column then row tiles, with the switch
       cycle count
   * - R4
     - q = k = 32 elements of -128 gives a score sum of 2^19, which wraps in 20
       bits to the lowest score.
     - Serious
     - 21-bit score before scaling.
     - ``+test=arith``, extreme q and k against the model
   * - R5
     - 17 exponentials per query at one per 4 cycles take 68 cycles of a
       64-cycle slot (34,816 cycles per tile pass), and a 20-lane slot is only
       52 cycles.
     - Serious
     - One pipelined exponent unit that takes one argument per cycle, alpha
       first.
     - ``+test=workload`` cycle count at the chosen lane count
   * - R6
     - A column pass over 100 sequences. The 12 padded rows of the last tile
       each add a weight to the sum, and every output of the column comes out
       about 11% low.
     - Serious
     - A 16-bit key mask in the tile header. A masked key gets the lowest score
       and weight 0.
     - ``+test=arith``, partial row and column tiles against the model
   * - R7
     - The grid is frozen for the 1.06 GHz revision, whose logic draws about 4%
       more. A partition at 0.99% and a top at 1.95% at the base clock would
       pass their 1.0% and 2.0% budgets there and fail them after the ECO.
     - Serious
     - The base grid is designed for the 0.943 ns workload with the ECO cells.
       The shares are now 0.5% for the partition and 2.5% for the top, with
       targets of 0.45% and 2.25% at the base clock.
     - Static IR of the sign-off runs. Partition 0.348% (``part-closure-8``) and
       0.361% at 0.943 ns (``eco.rst``). The top is open.
   * - R8
     - A core reset alone during a register write. The acknowledge pulse was
       shorter than a ``reg_clk`` period, so depending on a race the port
       acknowledged a write that the reset had erased, or repeated it.
     - Serious
     - ``reg_ack`` is held low while the core is in reset, an access in flight
       is carried out again after the reset and only then acknowledged, and no
       read has a side effect (completed by S3 and S4).
     - ``+test=resets``, a core reset in each cycle of a register transfer and
       an access in the first cycle after each reset, ``+test=errors``
   * - R9
     - The partition row was 22 + 4 x 86 + 3 x 10 = 396 um in a 394 um outline.
       The area formula gives 15,996 um2, not 16,300, and 86 x 190 um is 51.9%
       utilization.
     - Serious
     - The partition core was sized so that the row fits. Sized again from the
       first synthesis, it is 116.856 x 263.52 um, in a row of 545.832 um.
     - ``make check-top`` on channel widths and outline ratio, ``make
       check-part`` on utilization (open at 60.63% on droute 5)
   * - R10
     - A K/V packet for a line that the order does not allow yet waited for
       that line forever, and the stream hung without an error.
     - Minor
     - A packet whose place in the stream is wrong is dropped, sets
       ERROR.KV_ORDER and still counts as written (refined by S1).
     - ``+test=errors``
   * - R11
     - At 19 lanes and offset 95 the lanes need bytes 95 to 113, three words,
       but the window holds two.
     - Minor
     - 19 lanes is not a legal width, so the three-word window is not built.
     - No run, the width is not offered


Second round
============

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - First tile after reset with ``aln_valid`` always high. The stream runs
       ahead, and K/V beats in their correct place reached a line whose queries
       were still reading it. They were dropped.
     - Serious
     - A correctly ordered K/V packet waits until its line is free. Only a
       packet whose place in the stream is wrong is dropped.
     - ``+test=workload``: the first row tile runs with ``aln_valid`` never
       low, K/V packets wait for their lines (173 cycles of waiting in the bench
       figure ``drain_wait_cycles``) and every result matches
   * - S2
     - The three-beat state record left 22 or 23 bits for the accumulator,
       which overflows after 8 or 16 tiles of a long axis.
     - Serious
     - A four-beat record with a 28-bit accumulator, and a stated longest axis
       of 512 tiles (8,192 keys) for which it fits.
     - ``+test=arith`` with the accumulator near its limit
   * - S3
     - A core reset during a register access. A stale acknowledge in the
       ``reg_clk`` synchronizer could acknowledge an access that the reset had
       corrupted.
     - Serious
     - ``reg_ack`` is blocked in the ``reg_clk`` domain first, and the core
       logic resets only after the blocked state has come back into the core
       domain.
     - ``+test=resets``
   * - S4
     - The reset was asserted asynchronously into flops with synchronous reset
       and into ports that were still live.
     - Serious
     - Reset assertion is synchronized as well. The ports close first and the
       logic resets at least one cycle later.
     - ``+test=resets``
   * - S5
     - A fully masked first tile gave every masked key the weight exp(0) = 1.
     - Serious
     - The weight is forced to 0 from the mask bit, and the output is 0 when
       the final sum is 0.
     - ``+test=arith``

Third round
===========

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The next reset level runs from the controller in the west column to
       ``u_part3``'s reset register, up to about 470 um in one cycle, against the rule
       of about 250 um a cycle, and the top's own logic reset spans as far.
     - Serious
     - None in the RTL. The rule is for buses, and this is one net to each
       register, buffered along its length. At the global route of commit
       ``7838875`` it kept 175.0 ps into ``u_part3``'s register and 43.2 ps from
       that register into the partition. In groute 23 the worst setup path
       starts at ``u_reset/logic_reset``, set by the top's own clock skew
       (``top-closure-8``).
     - Sign-off ``slack`` once the top is routed
   * - T2
     - The plan still described the banks as centred in height, and with the
       stacks on the south edge the write data and read address run up to
       about 260 um from the port band to the lower banks.
     - Moderate
     - The floorplan section describes the south stacks and the units under
       the port band. At the global route of commit ``7838875`` the worst path
       into a bank kept 34.5 ps (write data of the south-west bank), and the
       partition's worst paths lay in the state update.
     - Partition sign-off ``slack`` (passes on droute 5, ``part-closure-8``)
   * - T3
     - The bus table leaves out the run from the alignment pin registers to the
       word registers beside each partition's load pins, about 330 um.
     - Moderate
     - None in the RTL at the time. This run is now the top's worst setup path.
       One half-select register of the query buffer selects 512 mux bits of
       the four ports' router words, and its path into the port-3 words
       misses by 27.3 ps at groute 26 (``top-closure-9``). Each router port
       now counts its own query halves in a register of its own, so the
       select nets stay within the port. The top has not been laid out on this
       RTL yet, and the item stays open until its sign-off.
     - Sign-off ``slack`` of the top
   * - T4
     - The ECO limit of 5% had no stated denominator, and a literal count over
       all instances would admit about twice the changes.
     - Moderate
     - The count leaves fillers, decaps and taps out of both the changes and
       the base, as the plan now says.
     - ``make eco-count-selftest``
   * - T5
     - Flattened synthesis merges the four equal reset registers into one.
     - Minor
     - Each register is in an instance of its own, and synthesis keeps the
       hierarchy. Placement stops when a partition has no reset register.
     - ``flow/top/place.tcl``
   * - T6
     - The partition row did not add up to the stated 546.048 um, the
       integration notes gave an older size, and the planned sizes lie below the
       first synthesis without a stated basis.
     - Minor
     - The row is 545.832 um in a core 546.048 um wide. The notes give the LEF
       outline, and the plan says that the size check counts cells without
       buffers and tie cells.
     - ``make check-top``
