Top on the rebuilt partition's clock-tree views, and the scan inputs in func
============================================================================

While the rebuilt partition (``part-closure-8.rst``) was in detailed routing,
the top ran from placement to global route in a separate build, on views
written from that partition's clock-tree database (insertion 402.1 ps rising at
SS and 287.2 ps at FF). These are previews: the top's tree is balanced against
the routed partition's views in the real run, so their figures only show what
binds.

Groute 22: the scan inputs
--------------------------

At commit ``1532e11`` (place 337 s, tree 557 s, global route 900 s, on 3
cores)::

   groute: setup at 980 ps (slow), wns -64.0 ps, tns -88.0 ps
   groute: hold at slow, wns 13.0 ps, tns 0.0 ps
   groute: hold at fast, wns 7.7 ps, tns 0.0 ps

Three of the five failing endpoints were scan inputs into the far partitions
(``scan_in[15]`` into ``u_part3`` at -64.0 ps, ``scan_in[18]`` at -7.8 ps,
``scan_in[10]`` into ``u_part2`` at -5.1 ps). The path launches from the top's
mean register arrival (1,036.9 ps) plus 10% of the period, and runs about
450 um through four SLVT buffers to a partition clocked at 490.5 ps plus its
own insertion::

   196.5   65.1 1431.1 v u_part3/scan_in[0] (attn_part)
                      -73.4 1367.1   library setup time
                             -64.0   slack (VIOLATED)

In func mode this path carries nothing. The scan flops' SI setup arcs in the
ASAP7 Liberty include one without a ``when`` condition, so case analysis on
``scan_en`` leaves the check in place, but a flop with SE at 0 samples D. The
top's SDC now takes setup off the core scan inputs outside shift (commit
``668f465``), keeping their hold checks. Flat timing proves the exception on
the netlists: every endpoint of ``scan_in[0]`` to ``scan_in[25]`` must be an SI
pin whose SE the func case analysis holds at 0, and ``make
scan-proof-selftest`` shows that proof fail on planted inputs (one into a D
pin, one into an SI pin with a free SE, one into an output)::

   scan_inputs_selftest: scan_in[0] 1 endpoints, 0 misses, as planted
     scan_in[1] reaches data_pin/D with SE at 0
     scan_in[2] reaches free_enable/SI with SE at X
     scan_in[3] reaches the port scan_out
   scan_inputs_selftest: PASS, the proof failed on each bad input and passed the good one

Groute 23: with the exception
-----------------------------

At commit ``668f465``, from placement again::

   groute: setup at 980 ps (slow), wns -10.2 ps, tns -23.8 ps
   groute: hold at slow, wns 16.5 ps, tns 0.0 ps
   groute: hold at fast, wns 3.4 ps, tns 0.0 ps
   groute: electrical violations in groute_electrical.rpt: 6 lines

The worst path now runs from ``u_reset/logic_reset`` through its buffer tree to
``u_result/stall``, whose clock arrives 179.6 ps before the launch flop's
(906.5 against 1,086.1 ps), so hold repair put six buffers (185 ps) ahead of its
D pin. The six slew misses are on buffers of the same kind of high-fanout
nets (worst ``place8422/Y`` at 347.5 ps against 320 ps).

=======================  ==========  ==========  ==========
Figure                   Groute 22   Groute 23   Groute 24
=======================  ==========  ==========  ==========
Partition views          tree        tree        routed
Setup at SS (980 ps)     -64.0 ps    -10.2 ps    -100.7 ps
Setup TNS                -88.0 ps    -23.8 ps    -505.4 ps
Hold at FF               +7.7 ps     +3.4 ps     -16.7 ps
Slew misses (estimate)   5           6           0
=======================  ==========  ==========  ==========

Groute 24: on the routed partition's views
------------------------------------------

At commit ``8d7b1a1``, with views of the rebuilt partition's first routed
database (``part-closure-8.rst``, droute 4), whose insertion is 320.4 ps rising
at SS and 207.7 ps at FF, 82 ps and 80 ps less than the tree's estimate::

   groute: worst skew 256.7 ps, partitions' insertion included
   groute: setup at 980 ps (slow), wns -100.7 ps, tns -505.4 ps
   groute: hold at slow, wns 8.9 ps, tns 0.0 ps
   groute: hold at fast, wns -16.7 ps, tns -356.1 ps
   groute: electrical violations in groute_electrical.rpt: 0 lines

The partitions came out within 7.2 ps of the top's flops after balancing. The
worst setup paths are inside the top's output gate, from
``u_result/u_output_gate/lookup_sigmoid[20]`` to ``partial_low[1][23]``: the
launch flop is clocked at 977.7 ps and the capture flop at 808.9 ps, so 168.8 ps
of the top's own skew runs against a 24-cell path. The top's mean register
arrival at SS fell from 977.9 ps (groute 23) to 872.6 ps with the shorter
insertion of the partitions. A probe on the tree-stage database, with
placement parasitics (not kept in the repository), read the same path at
-89.7 ps: the data path alone takes 946.4 ps from the launch clock pin, more
than the 911.3 ps that the period leaves after uncertainty and setup, through a
BUFx16f whose wire takes 105.9 ps and 24 SLVT cells. The two clock pins part
at the ninth level of the top's tree, about 700 ps from the port, so the
unshared branches carry about 200 and 150 ps under 5% OCV, and the capture leaf is
about 58 ps earlier than the launch leaf at nominal delay. The path was not
among the failing ones in groute 23, so its placement or repair differed
between the runs.

What was not checked
--------------------

None of the previews was routed in detail or signed off, and groute 22 and 23
did not use the routed partition's views. The skew between the top's own leaves that sets the reset
path is the one that the top's clock check reports (185.2 ps at SS on the routed
groute 17, ``top-closure-7.rst``); it has no fix yet.
