Top slew repair, swaps and final stage on droute 9
==================================================

Droute 9 (``top-closure-11.rst``) is the top routed on views of the partition's droute 6.
The partition's repair 4 (``part-closure-11.rst``) keeps the abstract byte for byte and
changes the Liberty timing, so the views were written again from its ``final.odb`` and
``final.spef`` (``make top-views``, one corner a session), and the top's repair, swap and final
stages ran on droute 9 with them. The top's layout up to droute 9 was not redone on the new
views: make was told to take ``1_synth.v`` to ``5_route.odb`` as they are (``-o``).

Repair
------

``make top-final`` at commit ``e0f4a8a`` (extraction and edit on 4 threads, the route on 10,
beside the partition's sign-off run). The edit phase::

   repair start slow: setup wns -15.4 ps, tns -63.4 ps, hold wns 8.3 ps, tns 0.0 ps
   repair start fast: setup wns 248.2 ps, tns 0.0 ps, hold wns -9.9 ps, tns -297.0 ps
   repair: 654 pins over 290 ps on the extraction
   [INFO RSZ-0038] Inserted 457 buffers in 256 nets.
   repair: 6 buffers split loads that repair_design left over the limit
   eco: 95 cells legalized, mean displacement 37.36 um
   eco: 254 cells legalized, mean displacement 18.13 um
   eco: 43 cells legalized, mean displacement 59.31 um
   eco: 72 cells legalized, mean displacement 38.67 um
   repair placed: 463 added, 0 removed, 1 resized, 0 swapped, 0 moved, 393 rewired
   repair: 720 nets to route

Of the 654 pins over 290 ps, 59 are over the 320 ps limit, up to 388.7 ps, nearly all on the
select nets of the second result FIFO (``g_result[1].u_fifo``). The resizer puts wire
buffers along each net's Steiner tree, and 72 of them stood up to 8 um inside a partition's
north edge, where the rows are cut: the legalization searched 12 rows (3.2 um) around a cell,
so the first try stopped. Its last round now reaches 200 rows (commit ``e0f4a8a``). The cells
moved 18 to 59 um on average in each round, since the strip is full where the repair puts
them, and 9,889 decaps were cleared around them; the rows were filled again with fillers.

The route of the 720 nets on the whole database (``eco_slew_route``, with the clock nets'
rule taken off as in the partition) reached 353 violations after its second iteration and
stopped in its third with::

   [ERROR DRT-1231] Pin g_result\[0\].u_fifo/g_entry\[1\].high\[67\]$_DFF_P_/SI does not have access point

a scan flop's SI pin on ``net15045``, which the repair had not changed. The router stops this
way when it rips up a kept net near a violation and finds none of the pin's access points
inside the worker. The route phase now writes such a net to ``5_repair_no_access.txt`` and
fails with a retry message, and the stage runs the phase again (up to four times), with those
nets' wires removed so that they are routed from the start (commit ``c9076c6``). Here the
second attempt was run by hand with the same command and ``net15045`` in that file, since the
first attempt had already named it, and the stage went on from its database
(``-o build/top/5_repaired.odb``)::

   repair: non-default rule taken off 2234 nets for the route
   repair: wires of 1 nets removed, whose pins found no access point before
   repair: 0 violations after detailed routing, 0 antenna violations, 0 nets without wires

   iteration  violations  time
   0          13,098      13.1 min
   1             360      12.6 min
   2             164       1.9 min
   3               2       1.0 min
   4 to 39         2       0.0 to 0.1 min each
   40, 41          1
   42              0       0.1 min

The phase took 2,100 s at a peak of 18.2 GB; the first attempt 1,477 s to its stop.

Swaps and final stage after the resizer's repair::

   swap start slow: setup wns -127.4 ps, tns -676.0 ps, hold wns 2.0 ps, tns 0.0 ps
   swap start fast: setup wns 216.5 ps, tns 0.0 ps, hold wns -13.5 ps, tns -628.7 ps
   swap: 87 cells swapped
   swap: 293 cells swapped for hold
   swap slew round 1, 103 drivers swapped slow: setup wns -19.0 ps, tns -19.0 ps, hold wns 2.0 ps, tns 0.0 ps
   swap slew round 1, 103 drivers swapped fast: setup wns 246.7 ps, tns 0.0 ps, hold wns -4.4 ps, tns -23.1 ps
   final: setup at 980 ps (slow), wns -19.0 ps, tns -19.0 ps
   final: electrical violations in final_electrical.rpt: 157 lines

The repair made the slew worse: 157 pins over 320 ps at SS in the final stage's list, against
59 before it, the worst at the inputs of the resizer's own wire buffers (``wire19018/A`` at
2,109 ps) and the SE pins of the first result FIFO's clock-gate clones (1,382 ps). The wire
buffers were placed on the nets' Steiner trees and then moved 18 to 59 um on average to rows
with room, so the wires between them are no longer those the resizer sized them for. The
final stage was stopped before its GDS and nothing of this try is kept but its reports.

Buffers at the loads' centre
----------------------------

The top's repair now leaves the resizer out and splits the loads over the target in up to
three rounds (``eco_slew_edit`` with ``use_resizer 0``, commit ``ad562c6``). The first try put
440 buffers, each for one partition input, at the partition's centre, since the centre was
taken from the instance's box; it was stopped in the edit phase. With a block's load taken at
its pin and single loads left out (commit ``ffddf22``), the edit phase split 204 nets, and
the list after it (on the placement estimate for the changed nets) showed the new buffers' own
inputs at 336 to 415 ps: the driver's long wire to the buffer stayed. That try was stopped
before its route.

Buffers halfway to the driver
-----------------------------

Each split buffer now stands halfway between the net's driver and the centre of its loads over
the target, as a repeater, and a later round repeats the wire in front of it (commit
``73be86b``)::

   repair: 654 pins over 290 ps on the extraction
   repair: 256 buffers split loads that repair_design left over the limit
   repair: 40 buffers split loads that repair_design left over the limit
   repair: 0 buffers split loads that repair_design left over the limit
   eco: 156 cells legalized, mean displacement 29.53 um
   eco: 104 cells legalized, mean displacement 1.50 um
   eco: 30 cells legalized, mean displacement 171.56 um
   eco: 6 cells legalized, mean displacement 86.41 um
   repair placed: 296 added, 0 removed, 0 resized, 0 swapped, 0 moved, 184 rewired
   repair: 552 nets to route

No pin is over 290 ps on the estimate after the second round, before legalization. The 36
cells of the last two rounds of legalization moved 86 to 172 um on average: their halfway
points lie over a partition, away from any row with room.

The stage (``make top-final`` at commit ``73be86b``) then routed the 552 nets on the whole
database in three attempts: the first stopped in its third iteration on the same SI pin as
before (``net15045``), the second on a scan flop's SE pin in the output gate
(``u_result/u_output_gate/partial_low[2][17]``, ``net9844``), and the third, with both nets'
wires removed, routed to 0 violations::

   attempt  iterations (violations)                 time
   1        14,107; 343; stopped on DRT-1231        1,508 s
   2        13,906; 389; stopped on DRT-1231        1,562 s
   3        14,203; 342; 128; 0                     2,064 s, 18.3 GB

Swaps and final stage after the halfway split::

   swap start slow: setup wns -185.0 ps, tns -755.7 ps, hold wns 6.0 ps, tns 0.0 ps
   swap start fast: setup wns 116.8 ps, tns 0.0 ps, hold wns -11.8 ps, tns -460.8 ps
   swap: 72 cells swapped
   swap hold round 1, 279 cells swapped fast: setup wns 134.3 ps, tns 0.0 ps, hold wns -2.7 ps, tns -9.7 ps
   swap: 138 drivers swapped for slew
   swap: 0 added, 0 removed, 0 resized, 482 swapped, 0 moved, 0 rewired
   final: setup at 980 ps (slow), wns -125.2 ps, tns -283.3 ps
   final: setup at 943 ps (slow), wns -162.2 ps, tns -638.4 ps
   final: hold at slow, wns 6.0 ps, tns 0.0 ps
   final: hold at fast, wns -2.7 ps, tns -9.7 ps
   final: electrical violations in final_electrical.rpt: 46 lines

The final stage lists 46 pins over the 320 ps limit (59 before the repair), but setup is now
-125.2 ps at SS. The worst path runs from the pair-bias stage's ``pb_data[73]`` register to
``u_part3/pb_data[73]``, through ``split_slew18709``, which drives 91.3 fF with a slew of
1,496 ps at the partition's pin and 498 ps of wire: one of the 36 halfway buffers whose
point lay over a partition and that the legalization moved 86 to 172 um to a row with room.
The worst slews are of the same kind (``u_router/g_port[1].held_data[174]`` at 742 ps, the
inputs of ``split_slew18866`` and others). The flow's own drop analysis in the final stage read
3.04% on the worst rail.

.. image:: top-closure-12.png
   :width: 480
   :alt: the top after the repair, swaps and final stage

The final stage's picture (``build/top/reports/final.png``): the strip with the pair-bias bank
and the two buffers along the north edge, the four partitions below it.

Sign-off of slew repair 2
-------------------------

``signoff run signoff/attn_engine.toml -j 8 --record`` (commit ``3d3d149``, started when the
final stage ended; the partition's views and GDS of repair 4; the slack and clock rows were
added to ``signoff/pending`` after it)::

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 46 pins over; worst u_router/g_port[1].held_data[174]$_DFF_P_/D 0.7423 ns (at most 0.32) [open: ...]
   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.12522 ns (at least 0), u_bias_bank/u_pair1_stage/pb_data[73]$_DFF_P_/QN to u_part3/pb_data[73]; 5 of 24145 endpoints miss, by 0.2833 ns in all
         fail hold/func/FF: -0.002706 ns (at least 0), u_bias_bank/bias_wdata[13]$_DFF_P_/QN to u_bias/u_mem/wd_in[13]; 5 of 24158 endpoints miss, by 0.009284 ns in all
         fail hold/shift/FF: -0.002706 ns (at least 0), the same path
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.052028 ns (at most 0.049), u_bias_input/spare_data[70]$_DFF_P_/CLK at 0.793, mean 0.8451; 48 of 1039 port registers over
         fail slew/func/TT: 70.039 ps (at most 60), u_reset/u_part2_reset/reset_n$_DFF_P_/CLK; 1 of 10484 pins over
         fail slew/shift/TT: the same pin
   PASS  crossings    9 of 9 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 392 of the die's 1960 windows; --seed draws others
   PASS  equiv, gatesim, lvs, routing, ir (2.37% VDD, 2.35% VSS), power, macros, sdc, exceptions, constrained
   SIGNOFF FAIL attn_engine (not signed off): 26 passed; failed: slack, clocks; open: electrical

The run took 3,911 s, most of it in DRC.
Sign-off reads the same setup, hold and slew as the final stage. The crossings check, which
failed on droute 8 on the partitions' scan inputs, now passes with them listed.

The project's own checks on the same databases (``build/top/final.*`` with the partition's
``final.v`` and ``final.spef``)::

   check-top              pass (outline, partition row, channels 10.152 um, pins, SLVT 19.9%, M7)
   check-clocks-top-slow  FAIL skew_clk_slow 136.0 ps (at most 98), boundary_spread_slow 152.2 ps (at most 30)
   check-clocks-top-fast  FAIL skew_clk_fast 106.7 ps, boundary_spread_fast 98.3 ps
   flat-timing-func-slow  FAIL setup -369.4 ps into the partitions, hold -17.2 ps; scan proof passes
   flat-timing-func-fast  FAIL setup -31.1 ps into the partitions, hold -13.9 ps; scan proof passes
   flat-timing-shift-slow pass (hold +2.5 ps)
   flat-timing-shift-fast FAIL hold -6.7 ps
   scan-shift-top         SCAN PASS, 27 chains, 0 errors
   fourstate              FOURSTATE PASS (RTL and netlists)

The worst flat setup path enters ``u_part3`` through the net with the 1,496 ps slew, whose
slow edge the partition's first buffers carry on (725 ps in one of its hold buffers); the
top's view-based timing counts that pin's slew only at the view's arc.

Halfway points moved off the blocks
-----------------------------------

A halfway point over a block or macro now moves towards the driver until it is 2 um clear
(commit ``2fcad09``; ``make top-final`` from droute 9 with the same views)::

   repair: 256 buffers split loads that repair_design left over the limit
   repair: 94 buffers split loads that repair_design left over the limit
   repair: 58 buffers split loads that repair_design left over the limit
   eco: 380 cells legalized, mean displacement 32.12 um
   eco: 27 cells legalized, mean displacement 128.17 um
   repair placed: 408 added, 0 removed, 0 resized, 0 swapped, 0 moved, 184 rewired
   repair: 664 nets to route

Most buffers stood in a band 2 um above the partitions' north edge (y 269.1 to 269.9 um),
where the rows were already full. The route stopped twice on DRT-1231 (``net9844``, then
``net15045``) and routed to 0 violations in its third attempt, and the swap stage started at::

   swap start slow: setup wns -301.5 ps, tns -5680.9 ps, hold wns 5.6 ps, tns 0.0 ps
   swap start fast: setup wns 33.0 ps, tns 0.0 ps, hold wns -13.6 ps, tns -555.7 ps

worse than the halfway split before it (-185.0 ps), so the stage was stopped there. The
build folder keeps this try's ``5_repaired.odb``; ``5_2_swapped.odb`` and the final files are
still those of slew repair 2, which the sign-off run above read.

What failed or went unchecked
-----------------------------

The top is not signed off. Its slew repair needs room that the strip does not have where the
nets need it, and a buffer point over a partition is legalized far away; the next try should
move such points to the block's edge, or reserve rows beside the partitions' pins, or move
the slew margin into the global-route stage and route again. The top's layout up to droute 9
stands on views of droute 6. Neither the top's ECO round nor its revision's sign-off ran on
the current RTL.
