Partition rebuilt after the value-sum mend
==========================================

The state update read the value sums of a finished value phase pair by pair on
counts 0 to 15 after its last step, from the accumulator's live registers. The
port rules let the next value phase start 48 - (HALF - 1) cycles after that
step, 6 cycles at 12 lanes, and its first steps restarted elements before they
were read, so the earlier query lost the upper elements of its record or output.
The build folder of every earlier database was lost with its machine, so the
partition was rebuilt from the RTL in any case.

First mend: a copy at every width
---------------------------------

Commit ``802703b`` took a copy of the 608 sum bits at the update's start at
every width. ``make part-gds`` from an empty folder (synthesis 207 s, placement
981 s, clock tree 599 s and global route 4,006 s, slowed by bench and mutant runs
beside it) gave::

   cts 0.980 ns: setup wns -5.5 ps, tns -5.5 ps, hold wns 3.7 ps
   route: before repair, setup wns -51.7 ps, tns -1009.2 ps, hold wns -10.3 ps
   [INFO RSZ-0038] Inserted 1160 buffers in 659 nets.
   [INFO RSZ-0032] Inserted 1779 hold buffers.
   route: repair round 2, setup wns 0.5 ps, tns 0.0 ps, hold wns 12.0 ps

A CI run beside the detailed route failed on the floorplan check of its own
placement::

   FAIL  scan_length            longest chain 2078 flops (at most 2000)

The 608 flops grew each of the five chains from about 1,957 to 2,078 flops, over
the plan's bound of about 2,000, and the global route needed 1,779 hold buffers
against 621 in ``part-closure-8.rst``. The detailed route was stopped in its
first iteration.

Second mend: a copy below 16 lanes
----------------------------------

The copy is needed only where the next value phase can start within the 16 read
cycles. From 16 lanes up that gap is at least 17 cycles (17 at 16 lanes, 23 at
20), and the first step that restarts an element comes after its read. Commit
``a9e3123`` builds the copy only below 16 lanes, so the shipped partition reads
the live sums as before. At the default of 16 lanes Yosys proves the new
``attn_state_update`` equivalent to the one of the signed-off RTL (``8cecb6a``),
with ``read_slang`` of both, ``proc``, ``memory``, ``equiv_make``, ``equiv_simple
-seq 2``, ``equiv_induct`` and ``equiv_status -assert``::

   Found 1835 $equiv cells in equiv:
     Of those cells 1835 are proven and 0 are unproven.
     Equivalence successfully proven!

The same script fails on a copy whose live read is inverted in one bit (1
unproven cell). Synthesis of the two commits still gives different netlists,
83,488 and 83,674 cells, because ABC maps the state update differently, so the
partition is laid out and signed off again.

The partition bench at other widths
-----------------------------------

The partition bench, made to take the lane count as a parameter, showed a second
fault of the same kind at 18 and 20 lanes, on commit ``a9e3123``::

   spacing at 18 lanes: 36 of 180 pairs fail, all output words of last tiles
   spacing at 20 lanes: 58 of 180 pairs fail; workload fails with seeds 3, 6, 7 and 8
   ERROR query 2 (slot 2, column line 15 pos 3, last tile), output words 0 1 2 3 differ: o[0] -18176/0 ...

The reciprocal divider takes 41 cycles and a new sum restarts it. Two score
phases end at least HALF + 10 cycles apart, under 41 from 18 lanes up, so the
next query's sum cut short the division of a last-tile query. A copy of the RTL
with display probes showed the restart in 171 of 180 pairs at 18 lanes, 180 at 20
and none at 16. Commit ``abfecf3`` gives the odd weight buffer a divider of its own
from 18 lanes up, whose queries alternate with the even buffer's. Below that the
one divider and its instance are as before, so the 16-lane logic does not change
and the layout run from ``a9e3123`` stands for it; the sign-off's equivalence
check judges the current RTL against that run's netlist. ``make bench-lanes`` now
runs both tests at 12, 16 and 20 lanes, and both pass at 12, 16, 18 and 20 lanes
(``workload`` at 20 lanes also with seeds 3, 6, 7 and 8).

Rebuild from ``a9e3123``
------------------------

``make part-gds`` from an empty folder, beside bench and mutant runs on up to 3
cores: synthesis 235 s, floorplan, grid and scan 177 s, placement 845 s, clock
tree 641 s::

   placed 0.980 ns: wns -96.8 ps, tns -2253.9 ps
   placed: 87882 instances, utilization 54.23% of 30779.7 um2
   cts: before repair, setup wns -131.4 ps, hold wns -45.4 ps
   [INFO RSZ-0032] Inserted 2301 hold buffers.
   cts 0.980 ns: setup wns -3.0 ps, tns -3.0 ps, hold wns 4.3 ps

The global route took 4,459 s on 4 threads and ended 9.1 ps short of setup
after four repair rounds::

   route: before repair, setup wns -50.3 ps, tns -1822.0 ps, hold wns -14.4 ps
   route: repair round 1, setup wns -60.4 ps, tns -448.6 ps, hold wns 8.3 ps
   route: repair round 2, setup wns -9.7 ps, tns -44.9 ps, hold wns 8.3 ps
   route: repair round 4, setup wns -9.1 ps, tns -28.4 ps, hold wns 8.3 ps

Every failing path runs through the state update's multiplier, from
``u_update/operand_element[0][33]`` to ``u_update/chunk_high[0][67]``: 843 ps of
SLVT logic, launched at 368.1 ps of clock and captured at 317.3 ps::

   1270.6   data arrival time
   1261.5   data required time
     -9.1   slack (VIOLATED)

Droute 5 started from +6.1 ps at its global route, and its extraction read
30.7 ps less. From -9.1 ps the swap stage could not be counted on, and the
partition's sign-off could not have ended within the session, so the detailed
route was stopped in its first iteration. Its netlist differs from droute 5's
only in the state update, where ABC mapped the same logic differently.

Third form: the copy beside the update
--------------------------------------

To keep the shipped state update's netlist, the copy moved into ``attn_part``,
which hands the update either the held sums or the live ones, and
``attn_state_update.sv`` is again the file of the signed-off RTL. Synthesis then
maps the state update exactly as for ``8cecb6a``, but the whole partition still
differs in the exponent table (704 cells against 730) and the rotation network
(3,542 against 3,543), 83,645 cells in all, though their sources are unchanged.
The 12-, 16- and 20-lane partition benches and the engine bench pass on it, and
with the copy left out at 12 lanes ``spacing`` fails 147 of 183 pairs and
``workload`` fails with seed 2.

Rebuild from ``2b9a9c3``
------------------------

``make part-groute`` from an empty folder, with a CI run beside it for its first
half hour: synthesis 216 s, placement 704 s, clock tree 357 s, global route
3,584 s::

   placed 0.980 ns: wns -14.6 ps, tns -18.0 ps
   placed: 87477 instances, utilization 54.16% of 30793.9 um2
   cts: before repair, setup wns -72.2 ps, hold wns -50.7 ps
   cts 0.980 ns: setup wns 5.5 ps, tns 0.0 ps, hold wns 2.8 ps
   route: before repair, setup wns -56.9 ps, tns -1549.2 ps, hold wns -4.5 ps
   [INFO RSZ-0038] Inserted 1086 buffers in 617 nets.
   route: repair round 2, setup wns 8.4 ps, tns 0.0 ps, hold wns 6.2 ps

The global route has no overflow (M3 at 57.4% of its tracks, M2 at 50.7%), and
the electrical report on its estimate lists no pin over a limit. Setup at global
route is 2.3 ps above droute 5's (+6.1 ps), so the detailed route can start from
this database. It was not started, because it and the sign-off could not end
within the session.

Droute 6
--------

Groute 9 went on to detailed routing in the next session (``make part-gds`` from a worktree
of commit ``42c2467``, 12 threads held to twelve cores, first beside the top's early run of
``top-closure-11.rst`` and a CI run on the other three). Each iteration took about 1.7 times
as long as droute 5's, for about as many violations. Ten violations (M2 and M3 spacing, one
V3 cut spacing) stood through three iterations with the wire length unchanged, and the eighth
iteration cleared them. The route ended with 0 violations after 6 h 6 min (57.3 CPU hours,
peak 38.1 GB), 22,418 s for the stage with the fillers::

   [INFO DRT-0267] cpu time = 57:17:25, elapsed time = 06:06:11, memory = 31169.98 (MB), peak = 38146.35 (MB)
   route: 0 violations after detailed routing, 0 antenna violations
   supply: every pin on VDD or VSS, both grids connected

=========  ==========  ==========  ==========================
Iteration  Violations  Time        Peak memory (cumulative)
=========  ==========  ==========  ==========================
0          33,074      52.8 min    33.5 GB
1          6,072       88.0 min    37.0 GB
2          4,786       70.5 min    37.0 GB
3          259         44.5 min    37.0 GB
4          50          9.7 min     37.0 GB
5          11          66.7 min    38.1 GB
6          10          4.2 min     38.1 GB
7          10          4.0 min     38.1 GB
8          0           25.7 min    38.1 GB
=========  ==========  ==========  ==========================

Swaps and the final stage
-------------------------

The swap and final stages then ran at commit ``0b3f7f0``, where both read the extraction
with ``-corner`` for each loaded corner. The first swap stage of this database had started
at ``42c2467``, which read it once for both corners, and was stopped after its first report;
the two readings of the same extraction differ at FF::

   swap start fast: setup wns 193.3 ps, tns 0.0 ps, hold wns -1.2 ps, tns -1.8 ps   (one read_spef)
   swap start fast: setup wns 192.9 ps, tns 0.0 ps, hold wns -0.5 ps, tns -0.5 ps   (one a corner)

The extraction read setup 47.2 ps under the global route's estimate (-38.8 ps at SS). The
swap stage (613 s with its extraction) swapped 299 cells, 293 for setup, 3 for hold and 3
slew drivers, and the final stage (247 s) reads::

   swap: 0 added, 0 removed, 0 resized, 299 swapped, 0 moved, 0 rewired
   final slow 0.980 ns: setup wns 7.4 ps, tns 0.0 ps, hold wns 13.8 ps, tns 0.0 ps
   final fast 0.980 ns: setup wns 193.4 ps, tns 0.0 ps, hold wns 2.1 ps, tns 0.0 ps
   final slow 0.943 ns: setup wns -29.6 ps, tns -1795.0 ps
   final: 209505 cells, LVT 63015, RVT 104318, SLVT 42172 (20.1%)

The final stage's own extraction lists 17 pins over the 320 ps slew limit
(``final_electrical.rpt``, up to 347.4 ps): the SE pins of the clock-gate clones of two
state-slot pieces (``g_slot[2]`` and ``g_slot[3]``, ``g_word[2].g_pair[5]``) and ten B pins
in ``u_slots``. A second slew round found no driver left to swap, and the swap stage adds no
buffer.

``make check-part`` on ``final.odb``::

   FAIL  utilization            60.96% (target 53%, allowed 52% to 56%)
   PASS  scan_chains            5 chains of 1956 1956 1956 1956 1956 flops
   PASS  slvt_share             20.4% SLVT of 95615 cells (LVT 26513, RVT 49561, SLVT 19541, other 0; at most 32%)

Every other item passed. ``make scan-shift-part`` on ``final.v`` shifted all five chains
straight (1,956 flops each, 105 bits compared a chain, 0 differ; ``SCAN PASS``, 219 s).

Sign-off
--------

``signoff run signoff/attn_part.toml -j 11 --record`` (commit ``eb71d97``, 2,703 s beside the
top's run at low priority)::

   FAIL  electrical   7 of 13 items passed, 332 s
         fail slew/func/SS: 17 pins over; worst u_slots/g_slot[2].g_word[2].g_pair[5].g_piece.u_gate/u_icg_clone18/SE 0.3474 ns (at most 0.32)
         fail slew/func/FF: 11 pins over; worst u_slots/g_slot[2].g_word[2].g_pair[5].g_piece.u_gate/u_icg_clone18/SE 0.3449 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 347 s
   PASS  ir           2 of 2 items passed, 2659 s
   SIGNOFF FAIL attn_part (not signed off): 26 passed; failed: electrical

The shift mode and TT fail on the same pins. The IR drop is 0.287% on VDD and 0.321% on VSS
(at most 0.5%). The slew is nearly the same at FF as at SS, so wire and load, not cell speed,
set it: two of the ten B pins checked hang on ``u_slots/net9712``, one SLVT BUFx6f driving 26
loads over about 51 by 50 um, which no threshold swap can speed further. The global route's
repair saw no pin over the limit on its estimate. Mending it needs buffers, either by an ECO
with routing or by a slew margin in the global route's repair and a new detailed route.

What failed or went unchecked
-----------------------------

The partition of the current RTL fails sign-off on slew alone, and its ECO revision has not
run; the top was not routed on its new RTL (``4b670a7``). The equivalence proof above covers the
state update of ``a9e3123``; for the current commit that file is the signed-off
one. The glue in ``attn_part`` that selects the divider and the sums was not
proved apart from the sign-off's own equivalence check, which has not run on a
layout of it. Why ABC maps unchanged modules differently was not looked into.
