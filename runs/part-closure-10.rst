Partition slew repair on the routed database
============================================

Sign-off of droute 6 (``part-closure-9.rst``) failed on slew alone: 17 pins at SS over the
320 ps limit, up to 347.4 ps. Both nets behind them are long: ``net12647``, the SE net of the
clock-gate clones of ``g_slot[2]`` and ``g_slot[3]`` (``g_word[2].g_pair[5]``), 21 loads on a
BUFx16f over about 59 by 47 um, and ``u_slots/net9712``, 26 gate inputs on an SLVT BUFx6f. The
extraction gives ``net12647`` 42.4 fF and 8.27 kOhm of wire; its driver's own output slew is
about 24 ps, so the wire sets the slew at the far pins, and no threshold swap mends it.

The repair stage
----------------

``flow/part/repair.tcl`` runs between the route and the swap stages (``make part-repair``;
the swap stage now reads ``repaired.odb``). It extracts ``routed.odb``, times the extraction
at both corners, and on every net with a pin over 290 ps (30 ps under the limit) runs
``repair_design`` with the routing hidden from the resizer; the load pins still over the
limit after that go to a new buffer at their centre (``eco_split_slow_loads``). The new cells
are placed in the gaps, the wires of the changed nets removed, and ``flow/eco_route.sh`` routes
those nets with every other net held as special wiring, in passes until no violation is left.
The shared steps are ``eco_slew_edit`` and ``eco_slew_finish`` in ``flow/eco.tcl``; the top has
the same stage (``flow/top/repair.tcl``).

Three ways of routing were tried on droute 6, all on 4 threads beside the top's detailed route
(12 threads):

1. A detailed route of the whole database in the repair session, which keeps the wires of
   every net that has them and routes the others (on a routed ``gcd`` block of the flow's
   examples, 8 nets whose wires had been removed were routed to 0 violations in four
   iterations, and four other nets moved). On the partition, pin access took 7 min 55 s and
   the first iteration reached 10% in 6 minutes with 0 violations while the session grew from
   7.3 GB to 22.0 GB; it was stopped before the machine ran out of memory.
2. The ECO route with the 17,525 nets within 3 um of the nets to route kept as regular nets
   (so that the router would check corner spacing against them). Its first iteration reached
   3,458 violations at 60% after 24 minutes at 19.4 GB and was stopped. The option was removed.
3. The ECO route as the ECO rounds use it (every other net held as special wiring). This is
   the stage.

Repair 1 (commit ``63108a6``): ``repair_design`` alone::

   repair: 34 pins over 290 ps on the extraction
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 5 nets.
   repair placed: 4 added, 0 removed, 0 resized, 0 swapped, 0 moved, 37 rewired
   eco route pass 1: 311.96 s, 9222916 kB     (8 nets, 8 violations left after 6 iterations)
   eco route pass 2: 727.99 s, 18006688 kB    (18 nets, 0 violations)
   final slow 0.980 ns: setup wns 5.3 ps, tns 0.0 ps, hold wns 13.8 ps, tns 0.0 ps
   final fast 0.980 ns: setup wns 193.5 ps, tns 0.0 ps, hold wns 2.1 ps, tns 0.0 ps

The final stage's extraction then listed 8 pins over the limit, all SE pins on ``net12647``
(up to 342.7 ps): the gate inputs were mended, and the resizer, which decides by its own
estimate of a net's wire, had left the SE net as it was. The first try of this run had also
removed the wires of 79 nets, among them the clock nets of the rewired clock gates, because
``eco_destroy_wires`` took every net of a rewired cell; it now takes the nets on the changed
pins alone (4 nets). ``vt_swap_slew`` had never found the drivers of pins on instances with a
bus index in their names (the database escapes the index), which is why the swap stage had
swapped none of them; it now goes through the timer.

Repair 2 (commit ``37eff87``, ``make part-gds`` from ``routed.odb``): the split added::

   repair: 13 loads of net12647 over the limit moved to a new BUFx6f_ASAP7_75t_L at (91.4, 215.0) um
   repair placed: 5 added, 0 removed, 0 resized, 0 swapped, 0 moved, 50 rewired
   eco: wires of 5 nets removed for rerouting
   repair: 10 nets to route
   eco route pass 1: 310.63 s, 9664416 kB     (10 nets, 11 violations left after 6 iterations)
   eco route pass 2: 621.29 s, 18058952 kB    (24 nets, 0 violations)
   eco: wiring of 30 routed nets put on the database
   swap start slow: setup wns -36.8 ps, tns -388.5 ps, hold wns 13.8 ps, tns 0.0 ps
   swap: 0 added, 0 removed, 0 resized, 297 swapped, 0 moved, 0 rewired
   final slow 0.980 ns: setup wns 5.3 ps, tns 0.0 ps, hold wns 13.8 ps, tns 0.0 ps
   final fast 0.980 ns: setup wns 193.5 ps, tns 0.0 ps, hold wns 2.1 ps, tns 0.0 ps
   final slow 0.943 ns: setup wns -31.7 ps, tns -2023.6 ps
   final: 209707 cells, LVT 63094, RVT 104416, SLVT 42197 (20.1%)

The swap stage's extraction and the final stage's list no pin over the slew limit. Stage
times: extraction 41 s, edit 202 s, ECO route 932 s, swap 356 s (with its extraction), final
154 s. The edit phase of the procedures in ``flow/eco.tcl`` (commit ``9d88abe``) wrote the same
patched DEF, database and report, byte for byte, as repair 1's script, before the split was
added.

=======================  ================  ==================
Figure                   droute 6          Repair 2
=======================  ================  ==================
Setup at SS (0.980 ns)   +7.4 ps           +5.3 ps
Hold at FF               +2.1 ps           +2.1 ps
Pins over slew limit     17 (sign-off)     0 (final stage)
Cells added              0                 5 buffers
Nets rerouted            0                 30 (ECO route)
Threshold swaps          299               297
=======================  ================  ==================

The project's own checks on repair 2 (``final.odb`` and ``final.v``)::

   FAIL  utilization            60.96% (target 53%, allowed 52% to 56%)
   PASS  scan_chains            5 chains of 1956 1956 1956 1956 1956 flops
   PASS  slvt_share             20.4% SLVT of 95620 cells (LVT 26532, RVT 49556, SLVT 19532, other 0; at most 32%)
   PASS  skew_clk_slow            9784 pins, arrival 267.3 to 370.7 ps, skew 62.1 ps (late 62.1, early 57.5), at most 98 ps
   PASS  skew_clk_fast            9784 pins, arrival 163.5 to 231.3 ps, skew 41.6 ps (late 41.6, early 39.1), at most 98 ps
   SCAN PASS                      (make scan-shift-part, five chains)

Every other item of ``make check-part`` passed; the utilization is the open item of droute 6.

Sign-off of repair 2
--------------------

``signoff run signoff/attn_part.toml -j 4 --record`` (commit ``37eff87``, 2,694 s, beside the
top's detailed route)::

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row attn_part:electrical: remove the row
   FAIL  routing      4 of 6 items passed
         fail rules/Corner_Spacing/M2: 11 ... net12461 and net12647 at 93.594 192.411 um, net12573 and net18431 at 85.488 218.601 um and 8 more
         fail rules/Corner_Spacing/M3: 35 ... clknet_leaf_198_clk and net18431 at 91.431 231.257 um and 32 more
   FAIL  drc          3 of 5 items passed
         fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm'
         fail rule/M3.S.6: 8 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL attn_part (not signed off): 24 passed; failed: routing, drc, electrical

Slew passes at every corner and mode (worst 288.8 ps at SS, on a clock gate's ENA pin), so
the pending row for it is removed. Setup is +5.3 ps at SS and hold +2.1 ps at FF; IR drop is
0.287% on VDD and 0.321% on VSS. Every corner-spacing miss has one of the ECO-routed nets on
one side (``net12647``, ``net18431``, ``u_slots/net18427`` and the others of the 30) and a held
neighbour on the other: the held-wiring ECO route's known blind spot. The stage now routes the
changed nets with the detailed router on the whole database (``eco_slew_route``, commit
``e990576``), where every net is a regular net.

Repair 3: the detailed route on the whole database
--------------------------------------------------

``make part-gds`` from ``routed.odb`` at commit ``e990576`` (10 threads for the route phase,
alone on the machine after the top's route had ended): the edit phase (185 s) gave the same
10 nets to route as repair 2, and pin access and the global route of those nets took about
3 minutes. The router's first iteration kept every other net's wires and took 42.5 minutes at
a peak of 34.4 GB::

   [INFO DRT-0199]   Number of violations = 5335.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing     1686   3311      0     50      0      5      0      2      0      0
   Short                0     45      3     66      0      8      1     11      2      3
   eolKeepOut           0     21      0     42      0     18      0      6      0      0

The count rose in two batches of workers (1,994 at 30%, 3,353 at 60%), as the second trial's
did at the same points, and is nearly all M1 and M2 spacing: far more than the 10 new nets can
make, so the router also reads the kept wires of the region against each other or against the
cells' pins differently from the route that drew them. Which shapes they are was not read.
The second iteration reached 30% at 5,267 violations after 10.8 minutes; then a CI dry run
started beside it, and the kernel stopped the route for memory at 35.7 GB. Nothing was
written.

A probe session outside the repository then ran the same route on the same patched database
alone, on 12 threads, to the end of the first iteration (``-droute_end_iter 0``), and wrote
the router's violations: 5,298, of which 4,252 name VDD or VSS against a signal net (metal
spacing on M1 and M2, for example ``VSS`` and ``clknet_0_u_buffers/g_query[2].query_clock`` at
(26.15, 98.79) um on M1), spread from x 21 to 117 um and y 63 to 261 um, far beyond the
repaired region. About 300 name one of the repair's nets. So the router, reading the routed
wires back from the database, finds them too close to the supply shapes where the route that
drew them found nothing; the 10 new nets are a small part of the count. The same probe on
``routed.odb`` itself, with no repair and no net to route, read 1,907 violations at 30% of its
first iteration (1,986 on the patched database at the same point) and was stopped there. So
the whole-database route reads droute 6's own wires as violating, against the supply shapes,
where the route that drew them ended at 0 and sign-off's routing check passes; a repair routed
this way starts by rerouting thousands of nets that sign-off does not fault. Why the reading
differs (what the router holds in its own session that the database does not give back) was
not found.

What failed or went unchecked
-----------------------------

The ECO route holds every other net as special wiring, and the router checks no corner
spacing against such wiring (``runs/eco.rst``); only sign-off's routing and DRC checks judge
the 30 rerouted nets. The top was laid out on views of droute 6 before the repair.
