Partition clock tree and routing
================================

The partition with five scan chains (``d8ff5be``, 83,678 synthesized cells)
was placed, given its clock tree and routed with ``flow/part``: ``make
part-place``, then the stages in ``cts.tcl``, ``groute.tcl`` and
``droute.tcl``. Timing is at the slow corner with 5% derates and the
specification's uncertainties, hold at the fast corner, both against 0.980 ns.

=====================  ==========  ==========  ==========  ==========  ===========
Stage                  Setup WNS   Setup TNS   Hold WNS    Overflow    Time
=====================  ==========  ==========  ==========  ==========  ===========
placement (ideal)      -95.4 ps    -2,586 ps   not timed   8           1,056 s
clock tree, repaired   -1.4 ps     -1.4 ps     +2.5 ps                 524 s
global route, before   -162.5 ps               -91.7 ps    0
global route, after    -27.2 ps    -230.2 ps   -71.7 ps    0           3,414 s
=====================  ==========  ==========  ==========  ==========  ===========

Placement
---------

The worst placed path again runs from ``u_update/operand_factor`` into the
multiplier stage ``u_update/chunk_low``. The factor flop is an SDFHx1 driving
9.6 fF through a chain of five fanout buffers (200 ps before the first gate).
The flow kept every scan flop out of repair until then. From the clock tree on,
the scan flops may change drive strength, and the setup repair at the clock tree
closed these paths (-124.2 ps with the tree, +5.1 ps after 277 resizes and 27
buffers).

Clock tree
----------

The tree builder puts the 108 clock gates on a tree of their own, beside the
register tree (``Clock net "clk" for macros has 108 sinks``), so a gated and an
ungated flop share no clock path below the port and get no reconvergence
credit. The four banks were taken off the clock before the tree and hung on the
nearest ungated leaf afterwards (5.4 to 27.6 um from its driver). The flops'
latest arrivals spread over 60 ps at the slow corner. Hold repair inserted 5,212
buffers, and 3,617 of the 6,827 of a trial with a 12 ps margin drove an SI pin:
a scan step from QN to SI keeps only about 13 ps of hold slack at FF with an
ideal clock, so neighbouring flops on different leaves need a buffer. The
margin was cut to 6 ps.

Global route
------------

Pin access took 15 minutes. Global routing needed 21 extra rounds to clear its
overflow, all at the north-west corner of the north-east bank (y = 218.3 um,
x = 98 to 112 um), where vertical nets meet the bank's M1 to M4 obstruction.
Usage is 40.9% in all, M3 60.6%, M6 12.9%. A first attempt with M2 derated
by 35% needed 25 rounds, and its filler step stopped
(``[ERROR DPL-0050] No fillers found for RVTN``) because only LVT fillers were
offered. The stage now saves its database before filling and offers fillers of
every threshold.

With global-route parasitics, hold failed by up to 91.7 ps on scan steps into
the state slots, for example::

   clkbuf_1_0__f_u_slots/g_slot[2].g_word[4].g_pair[11].g_piece.piece_clock/Y
     44.3 fF   slew 10.2 ps
   u_slots/g_slot[2].g_word[4].g_pair[11].g_piece.stored_piece[3]$_DFF_P_/CLK
     slew 357.5 ps   wire 118.9 ps

The flops behind one clock gate of a state slot are spread over up to 80 um,
and the tree builder gave each gate a tree two levels deep whose leaf nets
span that distance (14 sinks, 34.9 fF of wire). On M4 and M5 at about 20 ohm
per um that is a wire of about 100 ps. The placement estimate, which takes the
clock wires at M5's resistance on a Steiner tree, did not show it. Hold repair
could not mend these paths (``RSZ-0064``), because the late capture clock is
the cause.

A second clock tree with register clusters of at most 10 sinks and 20 um
(``-sink_clustering_size 10 -sink_clustering_max_diameter 20``) repaired to
+4.7 ps setup and +2.5 ps hold with 4,813 hold buffers, and its global route
needed 27 extra rounds. Its hold before repair at global route was no better
(-104.9 ps), on the same kind of path::

   clkbuf_1_0__f_u_slots/g_slot[2].g_word[0].g_pair[2].g_piece.piece_clock/Y
     41.7 fF   slew 10.0 ps
   u_slots/g_slot[2].g_word[0].g_pair[2].g_piece.stored_piece[6]$_DFF_P_/CLK
     slew 334.5 ps   wire 111.2 ps

The cluster limits reach the register tree, not the small trees behind the
clock gates, whose leaves still span a gate's whole group. The run was stopped
and the flow kept the first tree. What is left to try is to keep each gate's
flops together, by a clone of the gate for each region of its flops or by a
placement region per slot piece.

Detailed route
--------------

``droute.tcl`` on 8 threads took 70.8 minutes for its first pass and left
41,147 violations, with 29.8 GB in use (peak 31.4 GB)::

   Completing 100% with 33224 violations.
   elapsed time = 01:10:39, memory = 29851.06 (MB).
   [INFO DRT-0199]   Number of violations = 41147.

Thirty minutes into the second pass, 32,170 remained. At 34.3 GB the process
was then killed by the kernel's out-of-memory handler, while the top's flow
and a bench compile ran beside it::

   Out of memory: Killed process 24997 (openroad.bin) total-vm:35182808kB, anon-rss:34293124kB

So the partition has no routed database yet, and neither GDS nor a sign-off
run of its own. At this rate each pass takes an hour or more, and a partition
that routes in the time of a flow run needs far fewer violations after the
first pass. The causes still to be separated are the density of pins in the
lanes and state slots (M2 at 50% and M3 at 61% of their tracks after global
routing), the 5,212 hold buffers of the clock tree, most of them on scan
steps, and the scattered clock-gate groups above. Detailed routing of the
partition must run alone on this machine, or on fewer threads.
