Partition repair on the routed database
=======================================

The routed partition of ``part-closure-1.rst`` missed setup by 34.6 ps at SS
(27 endpoints in the state update) and hold by 4.5 ps at FF, one port register
missed the port skew and clock slew limits, and 190 pins missed the slew limit on
the scan-enable net. This run writes a repair stage on the routed database
(``make part-repair``) that routes only the nets that the repair changed. The
stage repairs and routes, but its last session does not finish yet, so it is not
in the chain to ``part-final`` and no sign-off ran on a repaired database.

Cause and fix
-------------

Bank clock pins. Each bank hangs on the nearest ungated leaf of the register
tree, and its clock pin takes 25 fF, about as much as the leaf's flops. Bank 3
sat on ``clknet_leaf_244_clk_regs`` beside ``u_drain/out_data[83]``, whose clock
pin then saw 74 to 82 ps of slew at SS (63.7 ps at TT) and arrived 55.3 ps after
the mean of the port registers. The stage gives each bank a sibling of its leaf
buffer (same cell, same input net) at the bank's pin. A first try put a buffer
behind the leaf instead. It delayed the banks, hold at FF fell from -6.9 to
-25.9 ps (TNS -1,806.5 ps), and hold repair then found 750 endpoints within its
margin and inserted 724 buffers. With the sibling, hold at FF was -5.9 ps (TNS
-15.9 ps) before repair, which found 453 endpoints and inserted 433 buffers.

Repair. The stage extracts the routed wires with OpenROAD's own rules, which
gave the same setup slack as sign-off's extraction on this partition (-34.6 ps
at SS, -71.6 ps at 0.943 ns). It then repairs slew and capacitance, setup with an
8 ps margin (threshold swaps and sizing first) and hold with an 8 ps margin at
both corners. Only the new and resized cells are legalized; the decaps around
them are removed to make room.

Routing only the changed nets. On a routed database the detailed router works
through every region again, however few nets changed (``eco.rst``, trial 1). The
routing session (``flow/eco_route.sh``, ``flow/eco_route.tcl``) reads the
patched DEF, turns every net that still has its wires into special wiring with
the same shapes (decoded from the DEF by ``flow/common/def_wires.py``), routes
the rest, and splices their new wiring into the patched DEF. A test on the base
database, with the wires of 285 nets removed, routed them in 11.2 minutes of
router time on 8 threads (664, 69, 40, 11, 10, 10, 0 violations, peak 27.0 GB).

On the repair's 3,363 nets the router's stubborn-tile iterations took the
session past 44 GB and it was killed, on 10 threads and again on 6 (the latter
at 49 GB, after 37 minutes)::

   [INFO DRT-0199]   Number of violations = 51.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.
   Out of memory: Killed process 8699 (openroad.bin) total-vm:49534972kB, anon-rss:48943928kB

The session now routes in two passes: the first stops after the guide-tile
iterations, and if violations are left, the second also releases every net
within 1 um of them and routes to the end. Releasing every net within 0.5 um of
a changed cell in the first pass instead (14,824 nets) made the first iteration
alone take over 20 minutes, so it was stopped.

Results
-------

The edit session (232 to 268 s on 4 threads) reported::

   repair start slow: setup wns -34.6 ps, tns -347.5 ps, hold wns 4.5 ps, tns 0.0 ps
   repair start fast: setup wns 197.8 ps, tns 0.0 ps, hold wns -6.9 ps, tns -85.6 ps
   repair repaired slow: setup wns 8.5 ps, tns 0.0 ps, hold wns 19.1 ps, tns 0.0 ps
   repair repaired fast: setup wns 197.8 ps, tns 0.0 ps, hold wns 8.0 ps, tns 0.0 ps
   repair placed: 460 added, 0 removed, 4 resized, 18 swapped, 3 moved, 585 rewired
   eco: wires of 2903 nets removed for rerouting

These figures are the session's own, with the new nets estimated from placement
and the routed nets from the start extraction. The routing went as follows, on
10 threads:

===========================================  ===========  =====================================  ========  ========
Pass                                         Nets routed  Violations by iteration                Time      Peak
===========================================  ===========  =====================================  ========  ========
1: every routed net held, iterations 0 to 4  3,363        11,247, 1,637, 1,097, ..., 54, 51      1,309 s   28.1 GB
2: nets within 1 um of those 51 released     3,931        32,437 at 80% of iteration 0           stopped   25 GB
2: nets named or touched by the 51           201          3,072, 425, 223, 20, 8, 8, then 2      1,132 s   18.7 GB
                                                          until iteration 60
3: nets named or touched by both reports     205          3,206, 447, 237, 22, 7, 7, 0           734 s     21.2 GB
===========================================  ===========  =====================================  ========  ========

The two violations that pass 2 could not clear were a short and a spacing
violation on M3 against a held clock net of a clock-gate clone, which pass 3
released and routed again. ``flow/eco_route.sh`` now runs these passes itself:
the second pass stops at iteration 20 and keeps its result, and the third
releases the nets of both reports.

The finish was tried two ways. Read back from the spliced DEF, the database
named nets with an escaped slash differently, and the final stage's SPEF then
left over 1,000 nets and pins unannotated (``STA-1650``), so its timing (setup
+89.2 ps at SS, hold -42.1 ps at FF) is not a result. The finish now puts the
routed nets' wiring on the edited database with OpenDB's wire encoder
(``def_wires.py encode``), which took seconds for 3,510 nets. Filling the rows
afterwards did not end: ``filler_placement`` ran over 15 minutes without placing
a cell, three times (with and without the Liberty files, with another prefix),
and the stage's own gap filling also ran 15 minutes without ending. On the same
database, 2,000 fillers created one by one took 10 ms, so the cause is in the
row scan, not in creating cells.

What failed or went unchecked
-----------------------------

No repaired database reached the final stage with trustworthy timing, and no
sign-off ran on one, so the partition's open items stay as they were in
``part-closure-1.rst``. The bank clock buffers' effect on the port register's
skew and slew was not measured by sign-off. The decoded shapes of the held nets
are not compared with the database's own wires; they only guide the router. The
ECO round (``make part-eco``) uses the same routing and finish, and was not run.
