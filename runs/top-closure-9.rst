Top on the signed-off partition's views
=======================================

The partition's droute 5 passed sign-off (``part-closure-8.rst``), so the top
ran from its views for the first time: insertion 311.2 ps at SS in the
partition's own sign-off. The views were written one corner a session, and the
top ran from placement to detailed routing in ``build/top`` at flow commit
``27dcfc8`` (place 300 s, tree 400 s, global route 840 s, on 4 threads).

Groute 25
---------

The tree put six buffers ahead of the top's own tree to meet the partitions'
insertion, and the four partitions' pins came within 1 ps of each other::

   cts: 6 buffers ahead of the tree, flops at 815.7 ps slow and 510.3 ps fast, latest partition 0.9 ps later
   groute: setup at 980 ps (slow), wns -23.1 ps, tns -23.4 ps
   groute: setup at 943 ps (slow), wns -60.1 ps, tns -605.8 ps
   groute: hold at slow, wns 16.7 ps, tns 0.0 ps
   groute: hold at fast, wns 18.3 ps, tns 0.0 ps
   groute: electrical violations in groute_electrical.rpt: 2 lines

Global routing ended without overflow. Two endpoints fail setup, both on the
path from ``u_query_buffer/query_half`` through two BUFx5 of 29 and 67 loads
and three wire buffers to ``u_router/g_port[3].word_data[38]``, 879 ps of data
against a capture clock 109 ps earlier than the launch (62.6 ps of it given back
as reconvergence pessimism)::

   934.3  934.3   clock network delay (propagated)   (launch)
   824.9 1804.9   clock network delay (propagated)   (capture)
    62.6 1837.5   clock reconvergence pessimism
                   -23.1   slack (VIOLATED)

This is the same path that failed sign-off on the routed groute 17
(``top-closure-7.rst``). The output gate's path of groute 24 does not appear.
Hold repair inserted 4,635 buffers at the tree and 11,099 at global route, with
its 20 ps margin.

Droute 5
--------

The first detailed route (10 threads) left 26,439 violations after its first
iteration (36 minutes), 6,736 after its second (63 minutes) and 5,217 after its
third (50 minutes), and was then killed by the kernel at 19.7 GB after 2 h 42 min,
in its fourth iteration at 3,913 violations, when a sign-off run of the
partition's revision beside it took the machine out of memory::

   Out of memory: Killed process 706 (openroad.bin) total-vm:19779956kB, anon-rss:18470208kB

It was started again from the same global route, alone, on 12 threads.

The earlier routed top (groute 17, ``top-closure-6.rst``) needed 17 iterations
and 6,314 s in all; here the second and third iterations alone took 113 minutes
and 16.7 CPU hours. This netlist carries 15,734 hold buffers from the tree stage
and the global route's 20 ps margin, against 2,503 clock loads of the top. A
probe on the global route's database (not kept in the repository) followed each
of the 16,115 cells named for hold repair to the first load that is not another
one; 8,662 chains end on a register's SI pin and 724 on a D pin, spread over the
result stage (1,722), the router (1,636), the four result FIFOs (3,933), the
alignment input (1,066), the bias bank (916) and the query buffer (812)::

   load SDFHx1/SI 8662
   load SDFHx1/D 724
   load INVx1/A 506
   load BUFx2/A 445

So the scan steps take the hold repair. The 20 ps margin was set for steps
between leaves that parted by 134 ps once routed (``top-closure-7.rst``); it
applies to every step, also those on one leaf, whose slack at FF is that of a
register's clock-to-output against its hold time. How many of these chains serve
steps within one leaf was not measured. A margin for the steps that cross leaves
alone, or chains that cross leaves less, is the next change to judge at global
route, by the buffer count and by the router's time per iteration.

The restarted route was stopped in its first iteration, because at this pace
its 17 or so iterations could not end within the session.

Groute 26 and 27: the hold margin
---------------------------------

After the partitions' balance on the same tree, only 94 endpoints failed hold
at FF, by at most 12.5 ps::

   route: after balance, setup wns -49.0 ps (slow), hold wns -12.5 ps (fast), 94 hold endpoints failing at fast

The global route then ran again from groute 25's tree with the hold margin set
by ``TOP_HOLD_MARGIN``, in separate folders, four threads each:

=======================  ===========  ===========  ===========
Figure                   Groute 25    Groute 26    Groute 27
=======================  ===========  ===========  ===========
Hold margin              20 ps        10 ps        5 ps
Hold buffers (2 rounds)  11,099       2,122        866
Setup at SS (980 ps)     -23.1 ps     -27.3 ps     -16.5 ps
Setup at SS (943 ps)     -60.1 ps     -64.3 ps     -53.5 ps
Hold at SS / FF          +16.7/+18.3  +7.6/+7.6    +2.2/+4.9
Overflow                 0            0            0
=======================  ===========  ===========  ===========

The margin is now 10 ps (commit ``dc63c93``). The routed top may still read
hold worse than this estimate, as groute 17 did by 27.7 ps at FF; the swap
stage after routing now swaps registers one threshold slower for that, which it
could not before (``runs/eco.rst``). Groute 26's database went on to detailed
routing in ``build/top``.

Droute 6
--------

Groute 26 went on to detailed routing alone, on 12 threads (``make top-final``,
flow commit ``dc63c93``). Its first iteration took 29 minutes and left 24,813
violations, against 26,439 for groute 25, most of them end-of-line keep-out and
shorts on M2 and spacing on M3 and M4::

   [INFO DRT-0199]   Number of violations = 24813.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       14    560      0   2045      0   1370      0    261      0    282      0     21
   Short                0   1505     49    559      5   1064     43    211     33    491     11     48
   eolKeepOut           0   5070      0    805      0   1629      0    216      0    132      0     12

The second iteration took 49 minutes and left 5,758 (6,736 for groute 25), and
the third stood at 5,281 at 30% when this record was written::

   [INFO DRT-0199]   Number of violations = 5758.
   [INFO DRT-0267] cpu time = 08:38:12, elapsed time = 00:48:40, memory = 15805.07 (MB), peak = 19360.25 (MB)

Groute 13's first iteration took 18.5 minutes on 10 threads
(``top-closure-5.rst``), and groute 17's route went 23,000, 4,728, 4,219 and 977
in its first four iterations and ended after 17 in 6,314 s
(``top-closure-6.rst``). So the hold buffers are not the whole difference; where
the violations gather was not read, since the router writes its report only at
its end.

What failed or went unchecked
-----------------------------

The top was not routed to the router's end or signed off on droute 5's views
when this record was written. Flat timing and the clock checks did not run on
them. The setup path of groute 25 and 26 into the port-3 router words has no
fix yet (-27.3 ps on groute 26). ``query_half`` is one register in the query
buffer that selects the half of the 256-bit query word for the word data of
all four router ports (``attn_load_router.sv``, ``word_data <= query_half ?
query_data[255:128] : query_data[127:0]``), so it drives the select of 512 mux
bits spread along the strip. A copy of the register beside each port would cut
that wire; it is an RTL change, and RTL is frozen at ``2b16922``.
