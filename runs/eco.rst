ECO rounds at 0.943 ns
======================

The rounds of the 0.943 ns revision start from the routed base database of each
level. The partition's base is droute 5 of ``part-closure-8.rst``, which passed
sign-off at 0.980 ns, and the top's is droute 8 of ``top-closure-10.rst``. Trials 1 to 4 tested
the round's script on earlier routed databases of the partition, and round 1
below is the first on the signed-off base.

Trial 1, partition
------------------

``make part-eco ECO_THREADS=12`` at flow commit ``27dc0b3`` started from the
routed partition of ``part-closure-1.rst`` (``build/part/final.odb``), with the
parasitics that its sign-off run extracted. Repair and placement went as
planned::

   eco start slow: setup wns -71.6 ps, tns -3233.6 ps, hold wns 7.9 ps, tns 0.0 ps
   eco start fast: setup wns 180.7 ps, tns 0.0 ps, hold wns -6.6 ps, tns -85.0 ps
   eco repaired slow: setup wns 5.0 ps, tns 0.0 ps, hold wns 14.2 ps, tns 0.0 ps
   eco repaired fast: setup wns 180.7 ps, tns 0.0 ps, hold wns 6.0 ps, tns 0.0 ps
   eco: 3348 decaps removed within 3.0 by 0.2 um of 341 cells
   eco placed: 258 added, 0 removed, 83 resized, 193 swapped, 39 moved, 478 rewired
   eco: wires of 1678 nets removed for rerouting

======================  ==============  ==============
Figure                  Start           Repaired
======================  ==============  ==============
Setup WNS / TNS at SS   -71.6 / -3,234  +5.0 / 0 ps
Hold WNS at SS          +7.9 ps         +14.2 ps
Hold WNS at FF          -6.6 ps         +6.0 ps
Changed cells           0               573 (0.6%)
SLVT share              20.7%           not reached
======================  ==============  ==============

The changed count is the round's own (258 added, 83 resized, 193 swapped, 39
moved); ``tools/eco_count.tcl`` did not run, because the stage did not finish.

Detailed routing then worked on the whole partition, not on the 1,678 nets
alone. Its first iteration took 40.7 minutes on 12 threads with a peak of
38.9 GB, and left 14,426 violations::

   [INFO DRT-0267] cpu time = 07:48:48, elapsed time = 00:40:43, memory = 35464.36 (MB), peak = 38880.05 (MB)
       Completing 10% with 14426 violations.

The base route took almost three more hours after its first iteration, so the
trial was stopped in the router's second iteration. Nothing was
written, and no sign-off ran.

What failed or went unchecked
-----------------------------

The round's routing is not an ECO route at this size: the router revisits every
region and finds violations far from the changed cells. The 3,348 decaps taken
out around the changed cells may add to them. The next trial will keep the
decaps (placing new cells into filler gaps only), and will route only the
changed nets, with every other net held as special wiring. The SPEF read also left the clock nets behind the
clock-gate clones unannotated (``STA-1648`` on names with escaped brackets), so
their wires were estimated in this trial.

Threshold swaps first (test build)
----------------------------------

The round now runs ``flow/common/vt_swap.tcl`` before any other repair, at
0.943 ns against sign-off's parasitics (commit ``d123d54``). A swap changes no
wire, so a round of swaps alone needs no routing, and the round's routing, which
holds every other net as special wiring, cannot see corner spacing
(``part-closure-5.rst``). Tried in a separate build on the second repaired
database (the one signed off in ``part-closure-5.rst``, not passing), with
clock-network cells left alone::

   eco start slow: setup wns -89.9 ps, tns -4325.4 ps, hold wns 16.7 ps, tns 0.0 ps
   eco swap round 1, 656 cells swapped slow: setup wns -35.7 ps, tns -497.8 ps, hold wns 16.7 ps
   eco swap round 2, 205 cells swapped slow: setup wns -28.1 ps, tns -172.0 ps, hold wns 16.7 ps
   eco swap round 8, 6 cells swapped slow: setup wns -28.1 ps, tns -109.3 ps, hold wns 16.7 ps

Hold at FF stayed at +2.1 ps. After eight rounds (1,022 swaps, 1.1% of the
cells) the worst path was left at -28.1 ps with no cell on it that could be
swapped, so swaps alone do not reach 0.943 ns there, and the round goes on to
sizing and buffering, whose routing is still the special-wiring ECO route. The
session was stopped for memory in round 9, beside the partition's detailed
route; nothing was written. An earlier try that also swapped clock buffers
reached -9.5 ps, which the frozen clock tree does not allow.

Swaps, then the resizer, on the swapped partition (trial 3)
-----------------------------------------------------------

``make part-eco`` in a separate build (``PART_ECO_BUILD``) at flow commit
``45548e5`` started from the final database of ``part-closure-6.rst`` (the one
whose sign-off ended in SIGNOFF OPEN on slew alone), with that run's
parasitics::

   eco start slow: setup wns -22.7 ps, tns -277.8 ps, hold wns 19.6 ps, tns 0.0 ps
   eco start fast: setup wns 174.4 ps, tns 0.0 ps, hold wns 6.5 ps, tns 0.0 ps
   eco: 19249 of 93283 cells SLVT (20.6%)
   eco swap round 1, 261 cells swapped slow: setup wns -7.1 ps, tns -16.0 ps, hold wns 19.6 ps, tns 0.0 ps
   eco swap round 2, 15 cells swapped slow: setup wns -5.4 ps, tns -12.6 ps, hold wns 19.6 ps, tns 0.0 ps
   eco swap round 3, 15 cells swapped slow: setup wns -1.1 ps, tns -1.1 ps, hold wns 19.6 ps, tns 0.0 ps
   eco swap round 8, 0 cells swapped slow: setup wns -1.1 ps, tns -1.1 ps, hold wns 19.6 ps, tns 0.0 ps
   eco swap: 355 cells swapped

(The session's log file stops after round 2, since the session ended before it
was flushed; these lines are from its standard output.) Swaps alone took 0.943 ns
setup from -22.7 to -1.1 ps with 355 cells (0.4% of the instances), hold at FF
staying at +6.5 ps. The round then called ``repair_timing`` for the rest, and the
session ended with signal 11 in the global router's callback
(``grt::GlobalRouter::addDirtyNet`` from ``odb::dbITerm::disconnect`` in a pin
swap). A second try in a scratch copy of the scripts, with ``-skip_pin_swap``,
``-sequence sizeup`` and the routing layers set, ended the same way from
``odb::dbInst::swapMaster`` in a resize. On this routed database every move of
the resizer that edits the netlist goes through the global router's
incremental callback and ends the session, while the swaps of
``flow/common/vt_swap.tcl`` (``replace_cell``) do not. Trial 1 ran the resizer
on the first routed partition without this; which property of the rerouted
database sets it off was not found. A third try, with a full ``global_route`` ahead of
the resizer (so that the router holds the nets when its callback fires), was
stopped for memory beside the partition's detailed route before it reached the
resizer.

So a round on the rerouted base can, for now, only swap thresholds; a miss left
after the swaps stops the stage at the resizer. Nothing was written, and no
sign-off ran.

Cause of the crash, on a small routed block
-------------------------------------------

The crash was reproduced on the flow's ``gcd`` example for ASAP7, routed with
the partition's global-route and detailed-route scripts and opened in an ECO
session that follows ``flow/part/eco_1.tcl`` at a clock tight enough for the
resizer to work (probe scripts outside the repository)::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)

``repair_timing`` switches the parasitics source to detailed routing when
``design_is_routed`` says that every net is routed, and the resizer then edits
through the global router's incremental callback, which has no nets in a
session that never ran ``global_route``. With one net left unwired, or after
``repair_design`` had added buffers with unwired nets, the same session did not
crash, which fits trial 1. A full or incremental ``global_route`` ahead of the
resizer stopped the crash too, but the router then removed the wires of every
net that the resizer touched, threshold swaps included.

The round now overrides ``design_is_routed`` to answer no around its repairs
(``flow/part/eco_1.tcl``), so the resizer estimates the nets it edits from
placement and removes no wire, and each round reads sign-off's parasitics back.
On the small block that took setup from -70.7 to +18.2 ps with 20 resizes, 12
pin swaps and 20 hold buffers, with every unchanged net keeping its wires. It
has not yet run on the partition. The override rests on the tool's Tcl
procedure; a version that moves the check into C++ would bypass it silently.

The resizer after the swaps, on the rebuilt partition (trial 4)
---------------------------------------------------------------

``make part-eco`` at flow commit ``400d6f2`` in a separate build, on 3 cores
beside the partition's next detailed route, from the database that
``part-closure-8.rst`` signed off as droute 4 (SIGNOFF OPEN on one net's slew),
with that run's parasitics::

   eco start slow: setup wns -29.3 ps, tns -366.8 ps, hold wns 8.9 ps, tns 0.0 ps
   eco start fast: setup wns 182.1 ps, tns 0.0 ps, hold wns 1.9 ps, tns 0.0 ps
   eco swap round 4, 7 cells swapped slow: setup wns -0.4 ps, tns -0.4 ps, hold wns 8.9 ps, tns 0.0 ps
   eco swap: 236 cells swapped
   eco: repair after the swaps
   [INFO RSZ-0032] Inserted 49 hold buffers.
   eco round 1 slow: setup wns 6.6 ps, tns 0.0 ps, hold wns 20.2 ps, tns 0.0 ps
   eco round 1 fast: setup wns 182.1 ps, tns 0.0 ps, hold wns 5.6 ps, tns 0.0 ps
   eco placed: 52 added, 0 removed, 6 resized, 277 swapped, 1 moved, 66 rewired

With the routing hidden from ``repair_timing``, the resizer ran to its end on
the partition: one round took 0.943 ns from -0.4 ps after the swaps to +6.6 ps
at SS, with hold at +5.6 ps at FF, changing 336 cells (0.4% of the instances).
The changed cells were legalized (655 decaps taken out around 58 of them) and
the wires of 202 nets removed, 254 nets to route. The ECO route's first pass,
with 92,516 nets held as special wiring, reached 191 violations at 40% of its
first iteration and was stopped by the kernel at 12.6 GB, 6 minutes in, when
the machine ran out of memory beside the partition's detailed route (the round
ran with the lowest priority for that case). Nothing was written; the count and
sign-off did not run.

=======================  =============  =============
Figure                   Start          After round 1
=======================  =============  =============
Setup at SS (0.943 ns)   -29.3 ps       +6.6 ps
Setup TNS                -366.8 ps      0.0 ps
Hold at FF               +1.9 ps        +5.6 ps
Cells changed            0              336
=======================  =============  =============

The figures after the round are the round's own timing against sign-off's
parasitics of the base, with the changed nets estimated from placement.

Round 1 of the partition, on the signed-off base
------------------------------------------------

``make part-eco`` at flow commit ``27dcfc8`` from droute 5 (``build/part/final.odb``)
with the parasitics of its sign-off run. The first attempt read sign-off's SPEF as
before and reported::

   Found 4162 unannotated drivers.
   Found 1080 partially unannotated drivers.

Every earlier trial had read the same way. Sign-off writes its SPEF with ``|`` as
the divider and spells every slash bare, both the hierarchy's and those inside the
names that the tree builder gave its buffers and nets after the gated clock nets
(``clkbuf_0_u_banks\/entry_clock\[5\]_clone15`` in the database). The reader found
neither, so the clock tree behind every gated clock was timed without its wires. The
round now reads a copy with ``/`` as the divider and those 6,480 names escaped (commit
``27dcfc8``); only the 921 dummy clock loads, which have no output net, and the
unread ``test_mode`` stay unannotated. The start then read -26.0 ps at SS, the
figure that the base's own final stage reads at 0.943 ns.

The round swapped 398 cells, then the resizer added 21 cells, resized 8 and moved 3,
and the ECO route took the 154 changed nets to 0 violations::

   eco start slow: setup wns -26.0 ps, tns -372.3 ps, hold wns 15.4 ps, tns 0.0 ps
   eco swap round 8, 0 cells swapped slow: setup wns -1.4 ps, tns -1.4 ps, hold wns 15.4 ps, tns 0.0 ps
   eco repaired slow: setup wns 5.5 ps, tns 0.0 ps, hold wns 19.7 ps, tns 0.0 ps
   eco placed: 21 added, 0 removed, 8 resized, 491 swapped, 3 moved, 35 rewired
   eco final slow: setup wns -12.2 ps, tns -40.4 ps, hold wns 19.4 ps, tns 0.0 ps
   eco_count: 520 instances changed, 0.55% of the base's 94753 (at most 5%)

Sign-off (``signoff run signoff/attn_part_eco.toml -D build=build/part-eco1 --record``)
ended in SIGNOFF FAIL, with 24 checks passing (equivalence, frozen, LVS, electrical,
clocks, bench and gate-level simulation among them)::

   FAIL  slack        fail setup/func/SS: -0.012187 ns (at least 0), u_update/operand_element[0][7]$_DFF_P_/QN
                      to u_update/chunk_low[0][29]$_DFF_P_/D; 7 of 21559 endpoints miss, by 0.04036 ns in all
   FAIL  routing      fail rules/Corner_Spacing/M2: 5 ... fail rules/Corner_Spacing/M3: 20
   FAIL  drc          fail rule/M2.S.6: 2 ... fail rule/M3.S.6: 6 ('Min. corner-to-corner spacing')
   FAIL  power        fail period/clk: the workload test=workload,seed=1 runs clk at 0.98 ns, and the
                      mode func signs it off at 0.943 ns

The setup miss is one net that the round judged on its placement estimate. The
resizer put ``u_update/rebuffer17624`` on the output of ``place11691`` (BUFx12f), and
the ECO route drew that net with 49.8 ps of wire delay and 149.7 ps of slew at SS.
The corner-spacing misses are the ones that ``part-closure-5.rst`` found: the ECO
route holds every other net as special wiring, and the router checks no corner
spacing against special wiring. The power check needs the workload at the revision's
period, which the configuration now passes to the bench (``+period_ns=0.943``).

=======================  ===============  ==============================
Figure                   Base (droute 5)  Round 1
=======================  ===============  ==============================
Setup at SS (0.943 ns)   -26.0 ps         -12.2 ps
Setup TNS                -372.3 ps        -40.4 ps
Hold at FF               +3.1 ps          +4.2 ps
Cells changed            0                520 (0.55%)
Routing and DRC          pass             25 and 8 corner-spacing misses
=======================  ===============  ==============================

Round 1 again, swaps only
-------------------------

A round that changes no wire cannot draw a net past its estimate, and needs no ECO
route. ``make part-eco PART_ECO_BUILD=build/part-eco1s PART_ECO_EDITS=swaps`` at flow
commit ``24a15b7`` stops the round after its threshold swaps. The swaps stopped at
-1.4 ps again, on ``u_update/operand_element[0][0]`` to ``chunk_high[0][34]``, with
every data cell of the path SLVT and the capture register ``SDFHx1_ASAP7_75t_L``
(23.5 ps of setup time). The swaps take only the cells that drive a path, so the
round now also swaps the capture registers of the paths still failing, where their
inputs keep the hold margin and the paths they launch meet hold::

   eco swap round 8, 0 cells swapped slow: setup wns -1.4 ps, tns -1.4 ps, hold wns 15.4 ps, tns 0.0 ps
   eco: 1 capture registers swapped, 0 taken back for hold
   eco capture swaps slow: setup wns 1.3 ps, tns 0.0 ps, hold wns 15.4 ps, tns 0.0 ps
   eco capture swaps fast: setup wns 174.9 ps, tns 0.0 ps, hold wns 2.6 ps, tns 0.0 ps
   eco placed: 0 added, 0 removed, 0 resized, 398 swapped, 0 moved, 0 rewired
   eco final slow: setup wns 1.3 ps, tns 0.0 ps, hold wns 15.4 ps, tns 0.0 ps
   eco_count: 398 instances changed, 0.42% of the base's 94753 (at most 5%)

The first two tries of the register swap found no register: the lookup took the
timer's name, and the database spells bus indices escaped
(``u_update/chunk_high\[0\]\[34\]$_DFF_P_``), so ``findInst`` returned nothing. The
round now converts through ``sta::sta_to_db_inst``. The same lookup in
``flow/common/vt_swap.tcl`` misses every cell whose name holds a bus index, which is
nearly every register, so the swap stages of both levels and the rounds have never
swapped a register. That file is left as it is here, because the partition's swap
stage reads it and the signed-off base was built with it.

Sign-off's first run on this round (flow commit ``24a15b7``, 398 swaps) passed
every timing item but one port::

   FAIL  slack   fail output_setup/func/SS: -0.002387 ns (at least 0), u_drain/out_data[80]$_DFFE_PP_/QN
                 to out_data[80]; 1 of 136 endpoints miss, by 0.002387 ns in all

The port delays count from the mean clock arrival at the registers, which the SDC
takes when it is read. The round had read it on the placement estimate, before the
parasitics, and saw no miss there (its worst path read +1.3 ps). The round and its
final report now read the SDC again after the parasitics (commit ``7ae837d``); the
swaps then took the port path too, 417 cells in all. That run was stopped and the
round rebuilt; sign-off of the rebuilt round
(``signoff run signoff/attn_part_eco.toml -D build=build/part-eco1s --record``)::

   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        3 of 3 items passed
   figures: ... power_mw=68.387 period_ns=0.943 setup_slack_ns=0.001345 hold_slack_ns=0.002551 ...
   SIGNOFF PASS attn_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=======================  =================  ==============================
Figure                   Base (droute 5)    Round 1, swaps only
=======================  =================  ==============================
Setup at SS (0.943 ns)   -26.0 ps           +1.3 ps
Setup TNS                -372.3 ps          0
Hold at SS / FF          +15.4 / +3.1 ps    +15.4 / +2.6 ps
Cells changed            0                  417 threshold swaps (0.44%)
Wires changed            none               none
SLVT share               20.4%              20.7%
Static IR drop           0.348% at 0.980    0.361% at 0.943 (0.5% share)
Power (workload)         66.6 mW at 0.980   68.4 mW at 0.943
Sign-off                 PASS at 0.980      PASS at 0.943
=======================  =================  ==============================

The round is counted by ``tools/eco_count.tcl`` against the base (417 of 94,753
instances, all threshold swaps), and sign-off's frozen check keeps the ports,
logic, clock tree, pins, pin order and outline of the base. Hold at FF is +2.6 ps,
below the round's own 6 ps margin, which was meant for flat timing.

Round 1, top
------------

The top's base is droute 8 of ``top-closure-10.rst`` after its swap and final
stages. Its round (``flow/top/eco_1.tcl``, the same threshold swaps as the
partition's round, on the partition's revised views) ran from a checkout of
commit ``77b9c3c``, with the parasitics of a sign-off run limited to extraction
(``signoff run signoff/attn_engine.toml --only parasitics --out
build/signoff/attn_engine-pex``, the same database). It took 5.3 minutes at
5.4 GB::

   eco start slow: setup wns -15.6 ps, tns -125.5 ps, hold wns 14.1 ps, tns 0.0 ps
   eco start fast: setup wns 231.2 ps, tns 0.0 ps, hold wns 2.3 ps, tns 0.0 ps
   eco swap round 1, 104 cells swapped slow: setup wns -3.6 ps, tns -3.7 ps, hold wns 14.1 ps, tns 0.0 ps
   eco swap round 2, 17 cells swapped slow: setup wns 7.7 ps, tns 0.0 ps, hold wns 14.1 ps, tns 0.0 ps
   eco capture: 0 capture registers swapped, 0 taken back for hold
   eco: 0 added, 0 removed, 0 resized, 121 swapped, 0 moved, 0 rewired
   eco: 11026 of 57540 cells SLVT (19.2%, at most 32%)
   eco_count: 121 instances changed, 0.21% of the base's 57547 (at most 5%)
   eco_count: PASS

=======================  =================  ==============================
Figure                   Base (droute 8)    Round 1, swaps only
=======================  =================  ==============================
Setup at SS (0.943 ns)   -15.6 ps           +7.7 ps
Setup TNS                -125.5 ps          0
Hold at SS / FF          +14.1 / +2.3 ps    +14.1 / +2.3 ps
Cells changed            0                  121 threshold swaps (0.21%)
Wires changed            none               none
SLVT share               19.1%              19.2%
=======================  =================  ==============================

Its sign-off run (``signoff run signoff/attn_engine_eco.toml -j 6 -D
build=build/top-eco1 -D part_build=build/part-eco1s --record``, commit
``77b9c3c``, 63 minutes beside the base's run) read::

   SIGNOFF FAIL attn_engine_eco (not signed off): 28 passed; failed: crossings, electrical
   setup/func/SS 0.007717 ns, hold/func/FF 0.002268 ns
   port_skew/func/SS/clk 0.033703 ns (at most 0.04715)
   drop/VDD 2.4211 % (at most 2.5), drop/VSS 2.4034 %
   total 316.2 mW on the run +test=workload +seed=1 +period_ns=0.943, mode func, corner TT
   frozen: ports, logic, clock_tree, pins, pin_order, outline, V7 to M9: 0 changes
   levels: attn_part build/signoff/part-eco1s-release/report.json says PASS
   goals: period_ns 0.943 (at most 0.943), die_area_um2 1.8932e+05 (at most 1.9e+05)

The two failures are the base's: the same 29 pins over the slew limit, which
threshold swaps cannot mend, and the partitions' scan inputs as an unlisted
crossing, which the configuration lists now (the run read it before the entry).

What failed or went unchecked
-----------------------------

Round 1 with the resizer and the ECO route (``build/part-eco1``) stays a failed
trial: its ECO route cannot see corner spacing against held wires. The swaps-only
round has 1.3 ps of setup margin at SS; the next round that needs more than
threshold swaps needs an ECO route that checks corner spacing against the held
nets. The project's own scan shift and four-state runs did not run on either
round's netlist, whose connections the swaps leave as they were.
