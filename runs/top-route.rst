Top clock tree and routing
==========================

The first top runs through the new stages (``flow/top/cts.tcl``,
``route.tcl``, ``final.tcl``) used partition views written from a placed
partition, which carry no clock insertion delay, on the netlist synthesized
before the 27-chain SDC. Timing is at the slow corner for setup and the fast
corner for hold, against 0.980 ns.

================================  ==========  ==========  ===============================
Stage                             Setup WNS   Hold WNS    Note
================================  ==========  ==========  ===============================
placement (ideal)                 -755 ps                 scan port 19 still on reg_clk
clock tree, repaired              -9.5 ps     -5.7 ps     7,713 hold buffers
global route, first               not timed   not timed   overflow after 50 rounds, stopped
global route, second              -111.8 ps   -83.1 ps    0 overflow
after setup repair                +0.4 ps                 hold repair stopped after 37 min
================================  ==========  ==========  ===============================

Clock tree
----------

The tree builder balances the flops behind the top's clock gates
against the free flops coarsely. The clock arrivals at the top's registers
spread from 479 ps to 666 ps at the slow corner (187 ps), and 268.7 ps with
the clock gates' own pins. The partition clock pins arrive at 551 to 577 ps
slow and 364 to 382 ps fast, within about 15 ps of the top's registers. Run
without its own balancing, the builder clocked the gated flops about 145 ps
after their neighbours, and hold repair on the scan steps ran out of buffers
(``RSZ-0060``). Dummy loads are left out, because with two corners loaded the
builder picked a fast-corner inverter that has no layout master (``CTS-0118``).

The SRAMs are taken off the clock before the tree and each gets a leaf buffer
of its own beside its clock pin, fed from the net above the nearest ungated
leaf. Hung directly on that leaf's wire, the bias bank was 100 um from the
driver and its clock came 86 ps late.

Routing
-------

With every layer derated by the platform's 25%, global routing still
overflowed on M2, M4 and M6 around the strip's buffers after 50 rounds. With
10% on the horizontal layers, which carry the streams across the strip, it
routed without overflow in three minutes. The hold repair after global
routing then found 3,620 violating endpoints and rerouted the nets of every
buffer it added incrementally. It had printed no progress after 37 minutes
and was stopped. Hold is now repaired at the clock tree and on the routed
database only.

Clock tree against the partition's insertion delay
--------------------------------------------------

With views written from the globally routed partition, which carry a clock
insertion delay of 398.6 ps (slow) and 287.0 ps (fast) from the partition pin,
the tree stage balances the partitions by hand: the four partition pins get a
buffered branch of their own from the clock port, the top's own tree is
delayed at its root until its flops arrive with the latest partition, and the
earlier partitions get delay buffers in front of their pins. Its first run
stopped on ``[ERROR EST-0104] inconsistent parasitics state`` in
``repair_clock_nets``, because the new branch had no estimate, and then read no
arrival at the partition pins until the timing was updated. Both are fixed.

::

   cts: 12 buffers ahead of the tree, flops at 862.1 ps, latest partition at 867.0 ps
   cts: slow clk, mean register arrival 873.4 ps
   cts: slow u_part2/clk arrival 433.3 ps, with the view's insertion 849.3 ps
   cts: fast clk, mean register arrival 542.9 ps
   cts: fast u_part3/clk arrival 312.8 ps, with the view's insertion 611.3 ps
   cts: setup at 980 ps (slow), wns -43.0 ps, tns -75.7 ps
   cts: hold at fast, wns -7.3 ps, tns -542.2 ps

At the slow corner the partitions' flops now arrive within 24 ps of the top's,
but at the fast corner they arrive 36 to 68 ps after them, because the
balancing is done at the slow corner and the partition's own tree shrinks less
from slow to fast than the top's delay chain does. The top's insertion of
873 ps costs 5% on each side of every path whose clock paths part at the port.
The stage took 43 minutes, most of it in the balancing loop, which times the
design again after each delay buffer.

Global route on the balanced tree
---------------------------------

Global routing cleared its overflow in 9.7 minutes. With global-route
parasitics, before and after the setup repair::

   route: after global route, setup wns -131.6 ps (slow), hold wns -133.0 ps (fast)
   groute: setup at 980 ps (slow), wns -140.2 ps, tns -660.8 ps
   groute: setup at 943 ps (slow), wns -177.2 ps, tns -2364.3 ps
   groute: hold at fast, wns -132.1 ps, tns -125034.0 ps

Hold misses on thousands of endpoints by up to 132 ps, the same size as the
partition's misses that were traced to long leaf nets behind clock gates, and
the setup repair did not gain against the rerouted wires. Detailed routing was
started from this database.

Detailed route
--------------

The first pass of detailed routing on 4 threads took 92 minutes and left
25,160 violations (peak 16.9 GB)::

   Completing 100% with 18792 violations.
   [INFO DRT-0199]   Number of violations = 25160.

Its later passes had not ended when the session stopped, so the top has no
routed database, GDS or sign-off run yet. Like the partition, the top needs a
first pass with far fewer violations before its detailed route fits a flow run.
