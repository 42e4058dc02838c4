Partition repair: extraction apart, slow nets split, a second repair
=====================================================================

This run takes the repair stage of ``part-closure-3.rst`` through routing and the
final stage, runs the partition's sign-off on the result, and fixes what that
run showed. Everything starts from the routed partition of
``part-closure-1.rst`` (``build/part/routed.odb``).

First repaired database and its sign-off
----------------------------------------

The stage's routing now has a fourth pass (``flow/eco_route.sh``, commit
``9a30e9e``). The third pass of ``part-closure-3.rst`` stayed at one M2 spacing
violation between ``u_slots/...g_pair[13].g_piece.piece_clock`` and
``u_update/_07166_``, a net that only that pass named and that was held. The
fourth pass releases the nets that any earlier pass named, and the neighbours
within 1 um of the third pass's violations. Released around the violations of
every pass, 1 um took 3,911 nets, more than the first pass; that try was stopped
and the margin kept to the third pass. The passes, on 10 threads:

==================================  ============  =========  =========
Pass                                Violations    Time       Peak
==================================  ============  =========  =========
1: 3,371 nets, iterations 0 to 5    50            1,433 s    28.6 GB
2: 182 nets released                5             957 s      25.0 GB
3: 145 nets released                1             746 s      18.8 GB
4: 243 nets released                0             782 s      24.6 GB
==================================  ============  =========  =========

The fourth pass was run with ``ECO_FIRST_PASS=4`` on the files of the first
three, then the finish session and ``make part-gds``. The final stage's
extraction gave::

   final slow 0.980 ns: setup wns -4.5 ps, tns -11.5 ps, hold wns 17.7 ps, tns 0.0 ps
   final fast 0.980 ns: setup wns 197.1 ps, tns 0.0 ps, hold wns -7.4 ps, tns -43.2 ps
   final slow 0.943 ns: setup wns -41.5 ps, tns -1497.1 ps
   final: 229045 cells, LVT 69771, RVT 113806, SLVT 45468 (19.9%)

``signoff run signoff/attn_part.toml -j 10 --record`` on that database (its
figures are now in ``signoff.csv``) ended in SIGNOFF FAIL:

=============  ==============================================================================
Check          Result
=============  ==============================================================================
slack          setup -4.5 ps at SS on 4 endpoints (``u_update/slot[1]`` to
               ``operand_element[0][29]``); hold -4.1 ps at FF on 9 endpoints, all into
               ``u_banks/g_bank[3].u_bank/u_mem``
electrical     134 pins over the slew limit at SS, worst 491 ps against 320 ps, 109 of them
               ``SE`` pins of the state slots' clock-gate clones
lvs            one M2 wire of the database missing from the GDS, at (9.114, 206.397) um
routing        Min_Area M2 17,021, Corner_Spacing M3 6,820, M4 2,096, M2 1,127 and more
drc, clocks    failed (not read further, since routing explains the drawing)
equiv, rtl,    passed, as did placement, size, structure, grid, design, coverage, bench,
mutants        macros, parasitics, corners and crossings
=============  ==============================================================================

Causes
------

Routing and LVS. The edit session extracted the routed database to time it.
OpenROAD's extraction writes every net's wire again in its own order, and drops
the router's patches on the way: net ``_0010_`` had two ``RECT`` patches (M2 at
(49.869, 142.173) um, M3 at (48.897, 142.137) um) in ``routed.odb`` and none in
the repaired database, where sign-off reports Min_Area M2 at that very point.
``u_softmax/_00715_`` kept a 3 nm M2 stub with a zero extension that the DEF
and the GDS then drew differently. The final stage already writes its database
before extracting, for this reason. The repair stage now extracts in a session
of its own that saves nothing (``REPAIR_PHASE=extract``), and the edit session
reads that SPEF.

Slew. The scan enable of the clock-gate clones reaches 72 ``SE`` pins over a 44
by 48 um window from one BUFx16f (``wire12549``, itself placed by
``repair_design``). Routed on M2 and M3 the net has 46.6 fF of wire and 162 ps
of wire delay to the far pin; the resizer's estimate saw no miss, so neither
repair stage touched it. ``eco_split_slow_nets`` (``flow/eco.tcl``) now takes
every net whose timed slew fails after extraction, halves its loads at the
median of the longer side until each group has at most 12 pins within 30 um, and
gives each group a BUFx4f at its centre. On the first repair it split 19 nets
with 103 buffers, before ``repair_design``.

Setup and hold. The first repair times the nets that it changes from placement,
and the leaf nets that lost a bank's clock pin keep their old extraction, so the
bank buffers' real wires (14.7 ps of wire into ``bank_clkbuf_3``) were not seen.
A second repair (``repaired.odb`` to ``repaired2.odb``, the same script with
``REPAIR_IN``, ``REPAIR_OUT`` and ``REPAIR_WORK``) starts from the first one's
result with every net extracted, and ``final.tcl`` reads its database. On the
database above its edit session reached +4.4 ps setup and +8.0 ps hold with 139
cells added; that run was stopped for the fixes above.

Second chain, with the fixes
----------------------------

``make part-gds`` from ``routed.odb`` with commit ``87e0efe``: the extraction
took 58 s and the edit session 400 s, and its repair reached the same figures as
before (+4.9 ps setup, +8.0 ps hold by its own extraction after three rounds)
with 547 cells added and the wires of 3,547 nets removed. Routing, by
iteration:

==================================  ==========================================================  =========  =========
Pass                                Violations by iteration                                     Time       Peak
==================================  ==========================================================  =========  =========
1: 4,094 nets, iterations 0 to 5    13,931, 2,298, 1,518, 271, 96, 83                           2,082 s    30.1 GB
2: 269 nets released                4,883, 731, 481, 91, 65, 58, 57, 57, 27 (3 times),          1,551 s    34.6 GB
                                    22 (5 times), 47, 44, 44, 36
3: 321 nets released                5,719, 953, 634, 149, 74, 73, 73, then 2 from iteration 7   2,331 s    25.9 GB
4: 402 nets released                6,608, 1,273, 927, 194, 108, 58, 28, 28, 14 (6 times), 23,  2,906 s    25.8 GB
                                    18, 16, 16
==================================  ==========================================================  =========  =========

Pass 2 is worse than in the first chain, and 25 of its 36 violations are on
``clknet_1_0_0_clk``, a clock trunk net with a non-default rule. No violation of
pass 1 named it; its wire touched one of their boxes, so pass 2 released it and
rerouted it, with double spacing, through the crowded window it shares with the
split buffers. The fourth pass ended with 16 violations (9 end-of-line keep-out,
6 spacing, 1 short), on ``u_drain/net10138``, ``u_slots/net10216``, the clock
port's net ``clk`` (which has the tree's non-default rule) and the split
buffer's net ``repair_split_94`` among others, so the stage stopped without a
database. ``def_wires.py hold`` now releases a net with a non-default rule only
when a violation names it: on pass 1's report it then releases 265 nets instead
of 269, and ``clknet_1_0_0_clk`` stays held. A third chain with that change
(commit ``cc8a1ca``) repeated the edit session's figures and pass 1 (83
violations, 2,248 s, 30.4 GB); its pass 2 released those 265 nets and was
running when this record was last written.

What failed or went unchecked
-----------------------------

The second chain's routing failed in its fourth pass, so neither fix has been
through sign-off, and ``build/part`` holds no repaired database of this flow. The first chain's DRC and clocks failures
were not read in detail; they are taken to follow from the lost patches. The
split buffers' places are only legalized, with no look at pin access beyond the
router's. Four mutants survive in the partition, as before.
