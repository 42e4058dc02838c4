Partition slew repair 4: the whole-database route without the clock rule
========================================================================

Repair 3 (``part-closure-10.rst``) routed the 10 changed nets with the detailed router on the
whole database, and the router's first iteration read 5,298 violations, most of them far from
the repair and naming VDD or VSS. The same reading on ``routed.odb`` with nothing repaired
gave 1,907 at 30% of the first iteration, so the router was reading droute 6's own wires as
violating.

The cause
---------

The probe's report of that first iteration (``-droute_end_iter 0`` on the patched database,
12 threads) was read by the pair of nets that each violation names:

=============================================  ===========
Violation names                                Violations
=============================================  ===========
VDD or VSS and a clock net                     4,233
a clock net and another net or a cell          781
VDD or VSS and a signal net                    19
other nets (the repair's nets among them)      265
=============================================  ===========

Nearly every one is metal spacing on M1 or M2 (1,686 and 3,308) between a clock net's vias
down to a cell pin and the rails. The clock nets carry the tree's non-default rule (double
spacing, on 2,242 nets). Read back from the database, every shape of such a net is checked at
the rule's spacing, the pin vias on M1 and M2 too, which the route that drew them had left at
the default spacing to the rails. Sign-off's routing check holds such nets to the LEF's
spacing ("nets with a non-default rule were held to the LEF's spacing, not to that rule's" in
its notes), so those wires are legal to it.

The stage now takes the rule off the clock nets for the route and puts it back after it
(``eco_slew_route`` in ``flow/eco.tcl``, commit ``6e18d62``). The router then checks the clock
wires at the default spacing, as sign-off does. Away from the pins the clock wires keep the
spacing they were drawn with, unless the router moves a neighbour in to the default spacing.

Repair 4
--------

``make part-gds -o build/part/routed.odb`` at commit ``6e18d62`` (10 threads for the route
phase, alone on the machine) from droute 6. The edit phase gave the same 5 buffers and 10 nets
to route as repairs 2 and 3::

   repair start slow: setup wns -38.8 ps, tns -393.5 ps, hold wns 13.8 ps, tns 0.0 ps
   repair start fast: setup wns 192.9 ps, tns 0.0 ps, hold wns -0.5 ps, tns -0.5 ps
   repair: 34 pins over 290 ps on the extraction
   repair: 13 loads of net12647 over the limit moved to a new BUFx6f_ASAP7_75t_L at (91.4, 215.0) um
   repair placed: 5 added, 0 removed, 0 resized, 0 swapped, 0 moved, 50 rewired
   repair: 10 nets to route
   repair: non-default rule taken off 2242 nets for the route
   repair: 0 violations after detailed routing, 0 antenna violations, 0 nets without wires

The router's iterations (the first three keep every net that has wires)::

   iteration  violations  time      memory
   0          293         7.6 min   32.8 GB
   1           23         6.9 min   33.1 GB
   2           16         0.2 min   33.1 GB
   3            0         0.2 min   33.1 GB

The route phase took 1,255 s in all, against 42.5 minutes for the first iteration alone in
repair 3. The swap and final stages then gave::

   swap start slow: setup wns -38.6 ps, tns -392.8 ps, hold wns 13.6 ps, tns 0.0 ps
   swap: 293 cells swapped
   swap: 3 cells swapped for hold
   final slow 0.980 ns: setup wns 7.7 ps, tns 0.0 ps, hold wns 13.6 ps, tns 0.0 ps
   final fast 0.980 ns: setup wns 193.5 ps, tns 0.0 ps, hold wns 2.0 ps, tns 0.0 ps
   final slow 0.943 ns: setup wns -29.3 ps, tns -1762.4 ps
   final: 209707 cells, LVT 63081, RVT 104423, SLVT 42203 (20.1%)

Stage times: extraction 49 s, edit 220 s, route 1,255 s, swap 527 s (with its extraction 64 s),
final 235 s.

.. image:: part-closure-11.png
   :width: 300
   :alt: the partition after repair 4

The final stage's picture of repair 4 (``build/part/reports/final.png``, scaled down): the four
K/V banks along the west and east edges, the logic between and above them, and the pins on
the north edge (supply grid not drawn).

=======================  ================  ================  ================
Figure                   droute 6          Repair 2          Repair 4
=======================  ================  ================  ================
Setup at SS (0.980 ns)   +7.4 ps           +5.3 ps           +7.7 ps
Hold at FF               +2.1 ps           +2.1 ps           +2.0 ps
Cells added              0                 5 buffers         5 buffers
Nets rerouted            0                 30 (ECO route)    whole database
Threshold swaps          299               297               296
=======================  ================  ================  ================

Sign-off of repair 4
--------------------

``signoff run signoff/attn_part.toml -j 5 --record`` (commit ``e0f4a8a``, whose procedures differ
from ``6e18d62`` only in a legalization round that repair 4 did not reach; 2,489 s, beside the
top's repair stage)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   FAIL  routing      5 of 6 items passed
         fail pending/*: nothing fails under the pending row attn_part:routing: remove the row
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row attn_part:drc: remove the row
         note: the deck ran on 65 of the die's 324 windows; --seed draws others
   SIGNOFF FAIL attn_part (not signed off): 25 passed; failed: routing, drc

Every check passes on the design: the two failures are the pending rows of repair 2's
corner-spacing misses, which nothing meets any more. Setup is +7.7 ps at SS and hold +2.0 ps
at FF (+13.6 ps at SS), IR drop 0.321% (2.25 mV), power 66.8 mW. The two rows are removed.

With the rows removed (commit ``b88da94``), ``signoff run signoff/attn_part.toml -j 5
--record`` (2,801 s, beside the top's repair stage) gave::

   PASS  electrical   13 of 13 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS attn_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with the same figures in ``runs/signoff.csv``. The DRC deck ran on 65 of the die's 324
windows, and LVS traced the GDS's metal and vias to the cells' pins without a device deck, as
in every partition sign-off run (``signoff-release.rst``).

The project's own checks on repair 4 (``final.odb``, ``final.v`` and ``final.spef``)::

   FAIL  utilization            60.96% (target 53%, allowed 52% to 56%)
   PASS  slvt_share             20.4% SLVT of 95620 cells (LVT 26519, RVT 49563, SLVT 19538, other 0; at most 32%)
   PASS  skew_clk_slow            9784 pins, arrival 267.8 to 370.7 ps, skew 62.3 ps (late 62.3, early 57.0), at most 98 ps
   PASS  skew_clk_fast            9784 pins, arrival 163.8 to 231.3 ps, skew 41.2 ps (late 41.2, early 38.8), at most 98 ps
   SCAN PASS                      (make scan-shift-part, five chains of 1956 flops, 0 bits differ)

Every other item of ``make check-part`` passed; the utilization stays open (``signoff/pending``).

ECO round on repair 4
---------------------

``make part-eco`` at commit ``e0f4a8a`` from ``final.odb`` and the first sign-off run's
parasitics, swaps alone (``PART_ECO_EDITS=swaps``)::

   eco start slow: setup wns -29.3 ps, tns -1762.4 ps, hold wns 13.6 ps, tns 0.0 ps
   eco swap round 1, 364 cells swapped slow: setup wns -28.9 ps, tns -148.3 ps, hold wns 13.6 ps, tns 0.0 ps
   eco swap round 6, 0 cells swapped slow: setup wns -28.9 ps, tns -121.9 ps, hold wns 13.6 ps, tns 0.0 ps
   eco swap: 396 cells swapped
   Signal 11 received
    2# sta::Path::vertex(sta::StaState const*) const in /usr/local/bin/openroad.bin

The swaps leave the worst paths at 0.943 ns where they were: the enables of the clock-gate
clones in the state slots (``load_valid`` and ``u_update/done_slot[0]`` into
``u_slots/.../u_gate/u_icg_clone13`` and others, -29.3 ps in the final stage's report) and the
state update's ``chunk_high`` registers. The capture swaps that follow read the timer's paths
while swapping, and the session crashed; they now list the endpoints first (commit
``310de0f``). Run again at commit ``2d9ceb5``::

   eco swap: 396 cells swapped
   eco capture: 8 capture registers swapped, 0 taken back for hold
   eco capture swaps slow: setup wns -26.1 ps, tns -97.1 ps, hold wns 13.6 ps, tns 0.0 ps
   eco: swaps alone, no routing
   eco final slow: setup wns -26.1 ps, tns -97.1 ps, hold wns 13.6 ps, tns 0.0 ps
   eco final fast: setup wns 182.9 ps, tns 0.0 ps, hold wns 2.0 ps, tns 0.0 ps
   eco_count: by kind: added 0, removed 0, resized 0, vt_swapped 402, moved 0, rewired 0
   eco_count: 402 instances changed, 0.42% of the base's 95624 (at most 5%)

So swaps alone leave the partition 26.1 ps short of 0.943 ns, on the clock-gate enables, and
the revision's sign-off was not run on this round (its slack check would fail). The round's
resizer and route (``PART_ECO_EDITS=all``) have not been tried on repair 4.

What failed or went unchecked
-----------------------------

The route checks the clock wires at the default spacing, not at the tree's rule, so a net
that the router moved may stand at the default spacing beside a clock wire; sign-off, which
holds such nets to the LEF's spacing, passes them. ``repaired.odb`` was later removed from the
build folder by a make run whose content stamps had changed (the swap stage's database
``swapped.odb`` and the final files remain), so a later ``make part-gds`` redoes the repair.
