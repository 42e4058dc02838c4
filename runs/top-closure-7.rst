Top sign-off of the routed groute 17, and the estimate behind it
================================================================

``top-closure-6.rst`` routed the top's groute 17 in detail to no violation, in a
separate build, and nothing after routing ran on it. Here that database went
through the flow's final stage and sign-off, and the causes of its misses were
read from its extraction.

Final stage and sign-off
------------------------

The routed database was copied into ``build/top`` and ``make top-final -o
build/top/5_route.odb -o build/part/final.gds`` (flow at commit ``45548e5``) ran
the final stage alone, on the partition views that groute 17 was built with. Its
own extraction read::

   final: setup at 980 ps (slow), wns -29.4 ps, tns -178.1 ps
   final: setup at 943 ps (slow), wns -66.4 ps, tns -1782.8 ps
   final: hold at slow, wns 0.2 ps, tns 0.0 ps
   final: hold at fast, wns -27.2 ps, tns -660.1 ps
   final: electrical violations in final_electrical.rpt: 214 lines

``signoff run signoff/attn_engine.toml -j 4 --record`` on it was stopped after
33 minutes, with routing done and DRC and mutants still running, because the
partition's detailed route beside it reached 24.7 GB and the two would not have
fitted in memory. The checks that had ended:

=============  ============================================================
Check          Result
=============  ============================================================
routing, lvs,  pass; each failed only on its pending row, whose miss is gone
rtl, macros,   (the rows are removed)
ir
slack          open: setup -29.4 ps at SS (16 of 23,099 endpoints,
               ``u_query_buffer/query_valid`` to ``u_router`` word data),
               hold -27.2 ps at FF (157 endpoints, worst a scan step from
               ``u_bias_input`` into ``u_result/u_output_gate``), -10.4 ps at TT
electrical     open: 201 pins over the slew limit at SS (worst
               ``u_router/_6156_/Y`` at 438.6 ps), 71 at TT and 77 at FF
clocks         open: port-register skew 88.4 ps at SS against 49 ps (513 of
               1,046 port registers), 66.3 ps at TT, 54.6 ps at FF; clock slew
               120.7 ps at TT against 60 ps on 9 pins
equiv, bench,  pass
gatesim,
parasitics,
placement,
grid, power,
sdc, others
drc, mutants,  not run (the run was stopped)
levels
=============  ============================================================

Sign-off's static IR drop read 2.34% on VDD and 2.32% on VSS (16.4 and 16.3 mV),
within the top's 2.5% share; signoff-1 had read 2.395% and 3.229%.

The rtl check now matches every register with the RTL: the redundant registers
of the line scoreboard and sequencer were removed at ``2b16922``, and this is
the first layout of that RTL that the check has read. The run has no record in
``signoff.csv``, since it was stopped.

Causes
------

Slew and setup. The flow's own extraction of this database and sign-off's agree
(setup -29.4 ps in both; the SPEF files differ by 3 kB in 112 MB), so the gap is
between the global-route estimate and extraction: groute 17 had shown 10 pins
over the slew limit and -6.7 ps of setup. ``flow/common/fit_layer_rc.py`` on the
routed DEF and its SPEF (16,591 nets) fitted each layer::

   layer  R fitted  R platform (kohm/um)  C fitted  C platform (fF/um)
   M2     0.03020   0.04623              0.1693    0.1845
   M3     0.03227   0.03633              0.1402    0.1540
   M4     0.01779   0.02031              0.2061    0.1894
   M5     0.01763   0.01930              0.1641    0.1716
   M6     0.01095   0.01186              0.2268    0.1761
   M7     0.00997   0.01253              0.1320    0.1470

M4 and M6 carry 9% and 29% more capacitance per um than the estimate assumes,
and they carry 184,511 and 143,061 um of the 651,192 um routed; the long
stream and router nets run on them.

Hold. The worst hold path is a scan step whose launch flop is clocked at
426.6 ps and whose capture flop at 560.6 ps at FF: leaves of the top's tree part
by 134 ps once routed, where the global route's estimate left +0.5 ps.

Clock slew. The 9 pins at 120 ps are the router's port-3 word registers. They
stand in one row over 115 um behind one clock gate
(``u_router/g_port[3].u_word_gate``), and the tree's fourth-level buffer
``clkbuf_4_2_0`` at x = 308.7 um drives 8 of them out to x = 423.6 um.

Port-register skew. The early end is behind the input clock gates: the
alignment input's spare registers (``u_aln_input/spare_data[125]``) sit three
levels below their gate and are clocked 88 ps before the mean of the port
registers at SS.

Global route with the fitted capacitance (groute 18)
----------------------------------------------------

``flow/top/groute.tcl`` now gives M4 and M6 the fitted capacitance (the larger
of fit and platform on each layer, with the platform's resistance, as the
partition's reroute does), and its first repair keeps a 20% slew margin, a 10%
capacitance margin and a 10 ps setup margin (commit ``d89243c``). ``make
top-groute`` rebuilt the views from the partition's final database of
``part-closure-6.rst``, which came out the same as those groute 17 was built
with, so placement and tree were kept and only the global route ran again from
groute 17's clock-tree database::

   route: before hold repair 1, setup wns 12.6 ps (slow), hold wns -41.9 ps (fast)
   route: before hold repair 2, setup wns -5.8 ps (slow), hold wns -43.7 ps (fast)
   groute: setup at 980 ps (slow), wns -32.3 ps, tns -126.8 ps
   groute: setup at 943 ps (slow), wns -54.5 ps, tns -779.0 ps
   groute: hold at slow, wns 9.2 ps, tns 0.0 ps
   groute: hold at fast, wns 8.2 ps, tns 0.0 ps

The estimate now reads what extraction read. 24 pins stay over the slew or
capacitance limit. The hold rounds cost 45 ps of setup: the worst paths are
``aln_valid`` and ``bias_valid`` into their spare clock gates (-32.3 and
-29.8 ps), where two hold buffers (51 ps) sit on the input because the same
input also feeds registers clocked up to 975 ps at FF on the placement estimate,
while the gate is clocked at 531 ps at SS.

Clock-gate clones at the top (groute 19)
----------------------------------------

The top's placement now clones each clock gate over its flops as the
partition's does (``flow/common/clock_gates.tcl``, at most 16 flops within
20 um of half perimeter), so that no leaf spans a row like the port-3 word
registers. It split all 63 gates and added 1,017 clones. Placement, tree and
global route ran in a separate build at commit ``d89243c`` with that change
(committed as ``1fb40c5``), from groute 17's power-grid database::

   clock gates: 63 gates, 63 split, 1017 clones added
   place: at 980 ps, worst slack 46.9 ps, total negative slack 0.0 ps
   route: before hold repair 1, setup wns 14.1 ps (slow), hold wns -30.7 ps (fast)
   groute: worst skew 233.6 ps, partitions' insertion included
   groute: setup at 980 ps (slow), wns -5.4 ps, tns -22.7 ps
   groute: setup at 943 ps (slow), wns -38.3 ps, tns -752.7 ps
   groute: hold at slow, wns 1.9 ps, tns 0.0 ps
   groute: hold at fast, wns 6.1 ps, tns 0.0 ps
   groute: electrical violations in groute_electrical.rpt: 4 lines

A gate clone stands beside its flops and is clocked about 150 ps later than the
single gate was (681 against 531 ps at SS on the ``aln_valid`` gate at the
tree stage), which gives the enable paths that time back. The worst path is
still ``aln_valid`` into its spare gate's clones (-5.4 ps): the enable now fans
out to the clones through two buffers (80 ps), and two hold buffers (51 ps)
still sit on the input net, one from the tree stage's hold repair and one from
the global route's. These results were copied into ``build/top``.

============================  ==============  ==============  ==============
Figure                        groute 17       groute 18       groute 19
============================  ==============  ==============  ==============
Setup WNS at 0.980 ns         -6.7 ps         -32.3 ps        -5.4 ps
Setup WNS at 0.943 ns         -35.2 ps        -54.5 ps        -38.3 ps
Hold WNS at FF / SS           +0.5 / +8.1 ps  +8.2 / +9.2 ps  +6.1 / +1.9 ps
Worst skew, with partitions   not read        440.8 ps        233.6 ps
Slew or capacitance pins      10              24              4
Estimate                      platform        fitted C        fitted C
============================  ==============  ==============  ==============

Groute 17 was routed and extracted at -29.4 ps of setup (above); groute 18 and
19 read that gap in the estimate itself.

Enable paths held for hold repair (groute 20)
---------------------------------------------

The tree stage's and the global route's hold repairs now hold the nets from
the input ports into clock-gate enables (``hold_gate_inputs`` in
``flow/top/timing.tcl``: each gate's ``ENA`` cone walked back through
combinational cells to the ports, 28 nets at the tree stage and 30 at global
route), so that hold buffers go on the branches to the late registers. Tree
and global route ran again from groute 19's placement in a separate build::

   cts: 28 nets from input ports to clock-gate enables held for hold repair
   route: 30 nets from input ports to clock-gate enables held for hold repair
   groute: worst skew 228.9 ps, partitions' insertion included
   groute: setup at 980 ps (slow), wns -15.9 ps, tns -20.9 ps
   groute: setup at 943 ps (slow), wns -49.2 ps, tns -567.6 ps
   groute: hold at slow, wns 7.5 ps, tns 0.0 ps
   groute: hold at fast, wns 0.2 ps, tns 0.0 ps

The input gates left the list of misses. The worst path is now ``scan_in[15]``
into ``u_part3`` (-15.9 ps), about 450 um from the west edge through five SLVT
buffers with up to 58.6 ps of wire delay a leg, and then a query buffer to
router path (-4.9 ps); in groute 19 the same scan path was not among the
misses. The difference between the two runs is the tree stage's hold buffers
and the global route that followed, so this path's slack moves by about 10 ps
from run to run.

Threshold swaps after routing
-----------------------------

A top swap stage (``flow/top/swap.tcl``, ``make top-swap``, between the detailed
route and the final stage) times the routed top on its own extraction and swaps
thresholds only, as the partition's stage does. Tried on the routed groute 17
in a separate build::

   swap start slow: setup wns -29.4 ps, tns -173.1 ps, hold wns 0.2 ps, tns 0.0 ps
   swap start fast: setup wns 245.5 ps, tns 0.0 ps, hold wns -27.2 ps, tns -671.6 ps
   swap round 1, 57 cells swapped slow: setup wns 8.1 ps, tns 0.0 ps, hold wns 0.2 ps, tns 0.0 ps
   swap: 160 cells swapped for hold
   swap: 0 added, 0 removed, 0 resized, 212 swapped, 0 moved, 0 rewired
   swap end slow: setup wns 8.1 ps, tns 0.0 ps, hold wns 0.2 ps, tns 0.0 ps
   swap end fast: setup wns 242.8 ps, tns 0.0 ps, hold wns -27.2 ps, tns -445.0 ps
   swap: SLVT 10758 of 55469 cells (19.4%)

57 swaps met setup at SS (+8.1 ps); extraction and swaps took 6 minutes. Hold at FF kept its worst path: its two
hold buffers are RVT already, and the flops are not swapped. So the global
route's hold margin is now 20 ps instead of 10 ps.

Global route with the 20 ps hold margin (groute 21)
---------------------------------------------------

Only the global route ran again, from groute 20's tree (12 minutes)::

   groute: setup at 980 ps (slow), wns -15.9 ps, tns -15.9 ps
   groute: setup at 943 ps (slow), wns -49.2 ps, tns -499.0 ps
   groute: hold at slow, wns 15.4 ps, tns 0.0 ps
   groute: hold at fast, wns 8.1 ps, tns 0.0 ps
   groute: electrical violations in groute_electrical.rpt: 5 lines

Hold at FF rose from +0.2 to +8.1 ps; the repair did not reach its 20 ps margin on
every path. Setup is unchanged: ``scan_in[15]`` into ``u_part3`` alone misses. Its
buffers are SLVT already, so the swap stage cannot mend it after routing. The
port's input delay is taken from the top's mean register arrival (927.1 ps at SS
here), while the partition's clock pin is reached at 487.8 ps, and the view's
setup arc already counts the partition's own insertion, so the 450 um from the
west edge have about 415 ps. These results were copied into ``build/top``.

Port registers at global route
------------------------------

A probe session (not kept in the repository; sign-off's clocks check stays the
judge) walked the registers that reach a port through combinational cells
alone (1,040 on ``clk``; sign-off counts 1,046) and read their clock arrival.
On the routed groute 17 with its extraction it found the register that sign-off
names, ``u_aln_input/spare_data[125]`` at 693.1 ps at SS, and arrivals up to
817.2 ps. On groute 21 with the global route's parasitics it found 825.0 to
886.5 ps at SS (507.4 to 540.0 ps at FF): the registers behind the input gates'
clones are no longer early. Whether that holds once routed is not known.

The project's own checks
------------------------

``make checks`` (commit ``ab8005b``; 28 minutes) on that routed top with the
partition's final database of ``part-closure-6.rst``::

   check-part              FAIL utilization 60.12% (target 53%, allowed 52% to 56%)
   check-top               no item failed
   check-clocks-part-slow  all items passed
   check-clocks-part-fast  all items passed
   check-clocks-top-slow   FAIL skew_clk_slow 185.2 ps (at most 98 ps); boundary_spread_slow 119.5 ps (at most 30 ps)
   check-clocks-top-fast   FAIL skew_clk_fast 114.6 ps (at most 98 ps); boundary_spread_fast 97.2 ps (at most 30 ps)
   flat-timing-func-slow   FAIL setup -109.9 ps (scan_in[10] to u_part2 u_value SI); hold +0.2 ps
   flat-timing-func-fast   FAIL hold -27.2 ps (TNS -2,281.8 ps); setup +184.8 ps
   flat-timing-shift-slow  setup +461.3 ps, hold +11.0 ps
   flat-timing-shift-fast  FAIL hold -7.6 ps (u_bias_bank/bias_address[3] to the bias SRAM); setup +681.7 ps

Into the partitions, the worst flat setup paths at SS are ``scan_in[10]`` into
``u_part2`` (-109.9 ps: the top's last buffer drives 69.6 fF to the partition's
pin with 250 ps of slew, and the partition's input buffer then takes 406 ps)
and the sequencer's ``seq_finish`` into ``u_part3`` (-43.3 ps); the timing views
had given these paths room. The ``seq_finish`` path, read again in a flat
session: the top's ``place8378`` (BUFx3) drives 78.3 fF to three partitions
with 303.5 ps of slew, and the first cell inside ``u_part3`` then takes 545 ps;
it is one of the slew misses that the estimate's capacitance left. At FF, the router's port-0 word registers reach
``u_part0``'s ``load_data`` flops 14.4 ps early. The partition's clock checks
pass now (signoff-1 had 174.9 ps of skew).

What failed or went unchecked
-----------------------------

The sign-off run of the routed groute 17 was stopped before DRC and mutants,
and has no record. The estimate changes, gate clones, held enable cones and the
20 ps hold margin have been judged at global route only; no top with them has
been routed in detail. The swap stage was tried on groute 17's routed
database, not in the flow's own chain. The scan input paths from the west edge
to the far partitions remain close to their limit in the flow's timing.
