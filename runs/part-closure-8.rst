Partition routed once, from the clock-tree netlist
==================================================

The build folder with every earlier partition database was lost with its
machine, and the reroute of ``part-closure-7.rst`` ended without a database.
This run rebuilds the partition from the RTL with the flow that routes in
detail once (``part-closure-7.rst``, One detailed route): the global-route stage
repairs the clock-tree netlist on its estimate, and the detailed route runs to
the router's end on 12 threads.

Front of the flow
-----------------

``make part-gds`` at commit ``1532e11``, from an empty build folder. Synthesis,
floorplan, grid, scan and placement took 157, 13, 56, 32 and 374 s, and the
clock tree 186 s. The tree stage came out as in ``part-closure-6.rst``::

   cts: before repair, setup wns -75.4 ps, hold wns -36.6 ps
   [INFO RSZ-0032] Inserted 2266 hold buffers.
   cts 0.980 ns: setup wns 5.6 ps, tns 0.0 ps, hold wns 4.5 ps

Global route and repair
-----------------------

The global-route stage took 1,057 s on 4 threads::

   route: before repair, setup wns -60.2 ps, tns -1325.7 ps, hold wns -8.2 ps
   [INFO RSZ-0034] Found 76 slew violations.
   [INFO RSZ-0038] Inserted 108 buffers in 63 nets.
   [INFO RSZ-0051] Resized 223 instances: 43 up, 0 up match, 0 down, 180 VT
   [INFO RSZ-0032] Inserted 650 hold buffers.
   route: repair round 1, setup wns -49.0 ps, tns -257.7 ps, hold wns 7.6 ps
   route: repair round 2, setup wns 10.4 ps, tns 0.0 ps, hold wns 8.0 ps
   route: 52968 fillers taken out for routing

No pin is over the slew or capacitance limit on the estimate after the repair
(``route_electrical.rpt`` is empty; 596 lines before it). The global route has
no overflow; M3 carries 57.7% of its tracks, M2 50.6% and M6 12.1%, and the
wire length is 889,703 um.

Detailed route
--------------

The detailed route ran on 12 threads to the router's end, 2 h 42 min in the
router (9,960 s for the stage), with the top's previews beside it on 3 cores::

   route: 0 violations after detailed routing

=========  ==========  ==========  ==========================
Iteration  Violations  Time        Peak memory (cumulative)
=========  ==========  ==========  ==========================
0          31,929      28.7 min    31.7 GB
1          5,868       51.5 min    36.3 GB
2          4,518       44.9 min    36.3 GB
3          194         27.3 min    36.3 GB
4          11          6.2 min     36.3 GB
5          0           3.0 min     36.3 GB
=========  ==========  ==========  ==========================

Swaps and the final stage
-------------------------

The extraction read 41.1 ps less setup than the global route's estimate
(``part-closure-6.rst``: 8.9 ps), and 10.8 ps less hold at FF. The swap stage
(273 s) mended setup with 136 swaps, but not the last hold path::

   swap start slow: setup wns -30.7 ps, tns -131.7 ps, hold wns 5.5 ps, tns 0.0 ps
   swap start fast: setup wns 199.1 ps, tns 0.0 ps, hold wns -2.8 ps, tns -16.5 ps
   swap: 0 added, 0 removed, 0 resized, 153 swapped, 0 moved, 0 rewired
   final slow 0.980 ns: setup wns 7.7 ps, tns 0.0 ps, hold wns 5.5 ps, tns 0.0 ps
   final fast 0.980 ns: setup wns 199.1 ps, tns 0.0 ps, hold wns -0.5 ps, tns -0.5 ps
   final slow 0.943 ns: setup wns -29.3 ps, tns -366.8 ps
   final: 207864 cells, LVT 62691, RVT 102910, SLVT 42263 (20.3%)

The hold path left at -0.5 ps is a scan step from ``u_update/operand_element[0][42]``
straight into the SI pin of ``u_banks/g_entry[2].stored_data[91]``, a flop behind
a clock-gate clone, with no cell between them that a swap could slow.

Sign-off
--------

``signoff run signoff/attn_part.toml -j 6 --record`` on that database (flow at
commit ``668f465``, the partition's flow as at ``1532e11``) passed slack at
every corner and mode (sign-off's hold does not show the -0.5 ps of the flow's
own extraction), LVS, clocks, equivalence, bench and the rest that ran before
electrical, which failed on 36 pins at SS and 39 at FF::

   fail slew/func/SS: 36 pins over; worst u_update/_29444_/C 0.3467 ns (at most 0.32)
   fail slew/func/FF: 39 pins over; worst u_update/_29444_/C 0.3549 ns (at most 0.32)

Every one is a load of ``u_update/net11449``: a BUFx10 (SLVT) drives 66
OA211x2 inputs spread over 22 by 43 um, 37.4 fF of wire and 20 to 25 fF of pins.
The global route's estimate, with the 20% margin, had found no pin over the
limit (``route_electrical.rpt`` was empty). The swap stage swapped 2 drivers,
but this one is already SLVT, and its slew is the wire's.
The run took 1,601 s and ended in SIGNOFF OPEN: 26 checks passed, among them
routing, DRC, LVS, IR, slack, clocks, equivalence, gate-level simulation and
mutants, and electrical stayed open (figures in ``signoff.csv``).

Second global route
-------------------

The global-route stage now sets a fanout limit of 32 for its repair, so that
no net of more loads is left to the wire's slew, and repairs hold with 12 ps
instead of 8 ps (commit ``8d7b1a1``). The limit is the flow's own and holds in
that session only; sign-off's limits are unchanged. From the same clock-tree
database (1,531 s)::

   route: before repair, setup wns -60.2 ps, tns -1325.7 ps, hold wns -8.2 ps
   [INFO RSZ-0034] Found 67 slew violations.
   [INFO RSZ-0035] Found 582 fanout violations.
   [INFO RSZ-0038] Inserted 1099 buffers in 620 nets.
   [INFO RSZ-0032] Inserted 621 hold buffers.
   route: repair round 1, setup wns 6.1 ps, tns 0.0 ps, hold wns 11.7 ps
   route: 53366 fillers taken out for routing

Its detailed route followed on 12 threads, with a CI run and ECO trial 4
(``eco.rst``) beside it on 3 cores, 2 h 51 min in the router (10,525 s for the
stage)::

   route: 0 violations after detailed routing

=========  ==========  ==========  ==========================
Iteration  Violations  Time        Peak memory (cumulative)
=========  ==========  ==========  ==========================
0          33,139      31.3 min    32.1 GB
1          5,747       53.9 min    36.6 GB
2          4,812       47.8 min    36.6 GB
3          184         28.8 min    36.6 GB
4          11          5.1 min     36.6 GB
5          2           2.6 min     36.6 GB
6          2           0.4 min     36.6 GB
7          0           1.1 min     36.6 GB
=========  ==========  ==========  ==========================

The extraction read setup 66.8 ps under the estimate this time, and 412 swaps
(259 s) met it. Hold at FF stayed positive::

   swap start slow: setup wns -60.7 ps, tns -792.3 ps, hold wns 15.4 ps, tns 0.0 ps
   swap start fast: setup wns 192.9 ps, tns 0.0 ps, hold wns 0.9 ps, tns 0.0 ps
   final slow 0.980 ns: setup wns 11.0 ps, tns 0.0 ps, hold wns 15.4 ps, tns 0.0 ps
   final fast 0.980 ns: setup wns 192.9 ps, tns 0.0 ps, hold wns 1.3 ps, tns 0.0 ps
   final slow 0.943 ns: setup wns -26.0 ps, tns -376.2 ps
   final: 209409 cells, LVT 62971, RVT 104436, SLVT 42002 (20.1%)

The final stage's own extraction finds no pin over the slew, capacitance or
fanout limits (``final_electrical.rpt`` is empty; droute 4's listed 36). The
project's clock checks pass at both corners (skew 63.9 ps at SS and 42.3 ps at
FF, insertion 372.9 and 233.1 ps), and the floorplan check fails on
utilization alone, at 60.63% (52 to 56% allowed), up from 59.99%.

.. image:: part-closure-8.png
   :width: 240
   :alt: droute 5 of the partition after detailed routing

*Droute 5 of the partition: the four banks along the east and west edges of the
lower part, the state slots, update and drain under the north port band.*

=======================  ==========  ==========
Figure                   Droute 4    Droute 5
=======================  ==========  ==========
Buffers for fanout       0           1,099
Router's time            2 h 42 min  2 h 51 min
Setup at SS, own         +7.7 ps     +11.0 ps
Hold at FF, own          -0.5 ps     +1.3 ps
Pins over slew, own      36          0
Utilization              59.99%      60.63%
SLVT                     20.3%       20.1%
=======================  ==========  ==========

Sign-off of droute 5
--------------------

The first run on droute 5 failed electrical only on its pending row, since no
pin was over a limit any more; it was stopped, the row removed (commit
``b0629f3``), and ``signoff run signoff/attn_part.toml -j 10 --record`` ran
again (1,414 s)::

   PASS  electrical   13 of 13 items passed, 206 s
   PASS  slack        36 of 36 items passed, 210 s
   PASS  ir           2 of 2 items passed, 1414 s
   SIGNOFF PASS attn_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +11.0 ps at SS and hold +3.1 ps, IR drop 0.348% (0.5% allowed), clock
skew 58.9 ps and insertion 311.2 ps at SS, port-register skew 37.0 ps, power
66.6 mW; the figures are in ``signoff.csv``.

What failed or went unchecked
-----------------------------

The project's floorplan check fails on utilization (60.63%, 52 to 56%
allowed). The four-state simulation of the netlist did not run on droute 5,
because it needs a top netlist on the same views. The estimate read setup
41.1 ps (droute 4) and 66.8 ps (droute 5) above the extraction, against 8.9 ps
in ``part-closure-6.rst``; the swap stage made up the difference both times,
but the cause was not looked for.

Scan shift on droute 5
----------------------

``make scan-shift-part`` on droute 5's netlist first failed on chain 0, because
the bench took a false marker in the chain's unloaded contents. With the marker
search keeping the best-matching place (commit ``49df06e``) all five chains
shift straight through::

   scan: chain 0: 1956 flops traced, marker after 1956 shifts, straight, 105 bits compared, 0 differ
   scan: chain 4: 1956 flops traced, marker after 1956 shifts, straight, 105 bits compared, 0 differ
   scan: 5 chains checked, 0 errors
   SCAN PASS
