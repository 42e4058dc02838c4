Top routed on the signed-off partition's views
==============================================

Groute 26 of ``top-closure-9.rst`` (hold margin 10 ps, 2,122 hold buffers at
global route) was routed in detail again in ``build/top``, alone on 12 threads
beside runs of at most 3 threads.

Droute 7
--------

The router reached 0 violations in its tenth iteration, after 2 h 54 min and
26.8 CPU hours, at a peak of 19.3 GB (19.7 GB for the whole session). The counts
of the first two iterations equal those of droute 6, so the route repeats
exactly on 12 threads::

   [INFO DRT-0199]   Number of violations = 4449.
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 302.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 26:49:20, elapsed time = 02:53:37, memory = 15265.42 (MB), peak = 19265.02 (MB)
   route: 0 DRC violations after detailed route, 0 antenna violations
   [INFO DPL-0001] Placed 35530 filler instances.
   Error: droute.tcl, 48 invalid command name "ions"

=========  ==========  ========  =======
Iteration  Violations  Time      Peak
=========  ==========  ========  =======
0          24,813      29.3 min  18.0 GB
1          5,758       49.0 min  19.3 GB
2          4,449       38.5 min  19.3 GB
3          302         24.3 min  19.3 GB
4          32          8.0 min   19.3 GB
5          13          4.6 min   19.3 GB
6          11          4.6 min   19.3 GB
7          11          3.8 min   19.3 GB
8          12          11.1 min  19.3 GB
9          0           0.4 min   19.3 GB
=========  ==========  ========  =======

The second and third iterations worked mostly on M2 to M4 end-of-line keep-out
and spacing (639 M2 and 649 M4 keep-out markers, 693 M3 spacing markers after
the third); the last eleven were M2 to M4 spacing and M3 shorts. The wire length
is 720,058 um with 708,412 vias, and M7 carries 17,710 um.

The stage wrote no database. ``flow/top/droute.tcl`` was changed in the
repository while the route ran (commit ``4cd0fe5``, which counts violations with
``detailed_route_num_drvs`` and keeps a database with violations under a name of
its own), and OpenROAD reads its script as it goes, so after the router's 2 h
54 min the session went on in the changed file at the old position and stopped.
The chain is now run from a checkout of its own commit, so that later changes
to the repository cannot reach a running stage.

Droute 8
--------

The same global route was routed again from a checkout of commit ``9ed8259`` on
12 threads. Every iteration gave the same count as droute 7 (24,813, 5,758,
4,449, 302, 32, 13, 11, 11, 12 and 0), in 2 h 58 min and 27.4 CPU hours at a
peak of 19.4 GB (19.9 GB for the session)::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 27:26:15, elapsed time = 02:57:34, memory = 14809.95 (MB), peak = 19391.45 (MB)
   route: 0 DRC violations after detailed route, 0 antenna violations

Swaps and final stage
---------------------

On its own extraction the routed top read -78.8 ps of setup at SS, against
-27.3 ps at global route, and -5.2 ps of hold at FF. The swap stage (4.6
minutes) met both with threshold swaps alone, and moved the drivers of slow
nets one threshold faster::

   swap start slow: setup wns -78.8 ps, tns -173.2 ps, hold wns 13.7 ps, tns 0.0 ps
   swap start fast: setup wns 259.2 ps, tns 0.0 ps, hold wns -5.2 ps, tns -37.8 ps
   swap round 1, 47 cells swapped slow: setup wns 21.4 ps, tns 0.0 ps, hold wns 13.7 ps, tns 0.0 ps
   swap hold round 1, 96 cells swapped fast: setup wns 259.2 ps, tns 0.0 ps, hold wns 1.2 ps, tns 0.0 ps
   swap: 277 drivers swapped for slew
   swap: 0 added, 0 removed, 0 resized, 368 swapped, 0 moved, 0 rewired

The final stage (5.2 minutes) reads::

   final: setup at 980 ps (slow), wns 21.4 ps, tns 0.0 ps
   final: setup at 943 ps (slow), wns -15.6 ps, tns -125.5 ps
   final: hold at slow, wns 14.1 ps, tns 0.0 ps
   final: hold at fast, wns 2.3 ps, tns 0.0 ps
   final: slow clk, mean register arrival 827.6 ps
   final: slow u_part0/clk arrival 507.5 ps, with the view's insertion 841.9 ps
   final: fast clk, mean register arrival 511.2 ps
   final: fast u_part0/clk arrival 326.3 ps, with the view's insertion 542.7 ps

==========================  ============  =============  ========
Figure                      Groute 26     Routed, start  Final
==========================  ============  =============  ========
Setup WNS at SS, 0.980 ns   -27.3 ps      -78.8 ps       +21.4 ps
Setup WNS at SS, 0.943 ns   n/a           n/a            -15.6 ps
Hold WNS at FF              +7.6 ps       -5.2 ps        +2.3 ps
Threshold swaps             0             0              368
==========================  ============  =============  ========

Thirty-one pins are still over the 320 ps slew limit at SS, up to 347.8 ps
(``u_router/place7256/A``), all in the load router's word selection and on bit
19 of the first result FIFO's entries. The flow's own drop analysis in the final
stage, with its own feed, reads 3.68% on VDD and 3.24% on VSS, which is not
sign-off's figure.

.. image:: attn_engine-routed.png
   :width: 480

*Droute 8 after the final stage: the strip with the pair-bias bank and the two
buffers along the north edge, the four partitions below it (supply grid not
drawn).*

Sign-off
--------

``signoff run signoff/attn_engine.toml -j 8 --record`` on droute 8 (commit
``77b9c3c``) took 51 minutes::

   SIGNOFF FAIL attn_engine (not signed off): 23 passed; failed: crossings, drc, slack, clocks, levels; open: electrical

Four of the failures are the pending rows of groute 17, which nothing fails any
more: drc, slack, clocks and levels pass on droute 8, and the rows are removed.
The main figures::

   setup/func/SS 0.021435 ns, u_result/u_output_gate/lookup_outputs[39] to partial_high[2][19]
   hold/func/FF 0.002268 ns, u_bias_bank/bias_wdata[40] to u_bias/u_mem/wd_in[40]
   port_skew/func/SS/clk 0.033703 ns (at most 0.049); 0 of 1040 port registers over
   slew/func/TT 59.951 ps (at most 60), u_reset/u_part3_reset/reset_n/CLK
   drop/VDD 2.3589 % (at most 2.5), drop/VSS 2.3417 %
   total 308.2 mW on the run test=workload,seed=1, mode func, corner TT
   levels: attn_part build/signoff/attn_part-release/report.json says PASS

Two checks stay failed:

- crossings: the twenty scan inputs of the partitions' chains are asynchronous
  inputs in func, because the func constraints take their setup check off, and
  inside the partition views their first stage is not seen. They are now listed
  as a crossing of scheme other, with that reason, and ``signoff run
  signoff/attn_engine.toml --only crossings`` on the same database passes.
- electrical: 29 pins over the 320 ps slew limit at SS (worst 339.5 ps at
  ``u_router/place7256/A``), the same nets as the final stage's report. The
  swap stage has made their drivers as fast as a swap can, so a fix needs
  buffers and an ECO route.

The own checks on droute 8 (with droute 5 inside)::

   check-top: outline, partition row, channels 10.152 um, pins, SLVT 19.1%, routing to M7: no item failed
   check-clocks-top-slow: skew 75.6 ps passes; boundary spread 95.7 ps (at most 30) fails
   check-clocks-top-fast: skew 60.6 ps passes; boundary spread 54.9 ps (at most 30) fails
   flat-timing-func-slow: setup -79.2 ps, hold +6.8 ps; scan proof fails
   flat-timing-func-fast: setup and hold met (+0.4 ps hold); scan proof fails
   flat-timing-shift-slow: setup and hold met (+21.8 ps hold)
   flat-timing-shift-fast: setup and hold met (+2.9 ps hold), then killed for memory

Flat timing's worst setup path runs from ``u_sequencer/seq_init`` through one
SLVT buffer of three loads into ``u_part3``, where the partition's first hold
buffer shows 564.5 ps for the top's net and its own input wire, against a
top-level view that met the same path. The scan proof finds that the twenty
partition scan inputs reach no SI pin held by scan_en in func, which is what
the crossings check saw; neither cause was looked into further.

The scan shift, the four-state run and the hand-off were first killed for memory
beside the two sign-off runs and ran again after the base's run had ended.
``make scan-shift-top`` shifts all 27 chains straight or inverted through the
routed netlists::

   scan: chain 26: 96 flops traced, marker after 96 shifts, straight, 1965 bits compared, 0 differ
   scan: 27 chains checked, 0 errors
   SCAN PASS

``make fourstate-netlist`` on the same netlists::

   fourstate: 1200 clk and 120 reg_clk samples, outputs known from clk cycle 3 and reg_clk cycle 3
   fourstate: stream controls unknown in 0 of 1200 clk samples
   fourstate: reg_ack unknown in 0 of 120 reg_clk samples
   FOURSTATE PASS

``make handoff-base`` (from a checkout of ``77b9c3c``) wrote GDS, netlists,
SPEF, both modes' SDC, the partition's views and the engine's LEF and Liberty at
the slow, typical and fast corners, one corner a session, into
``build/handoff``. The engine's slow view gives 865.3 ps of clock insertion.

What failed or went unchecked
-----------------------------

``make flat-timing-shift-fast`` ran again alone and passed (hold +2.9 ps).
Flat timing of the 0.943 ns revision (round 1 of both levels, ``eco.rst``), run
as ``make flat-timing-func-slow`` and ``-func-fast`` with ``CORE_PERIOD=943``
and the revision's netlists and SPEF (the settings of ``make flat-timing-eco``)::

   FAIL  setup  func  slow WNS   -116.2 ps  TNS     -587.3 ps
   PASS  hold   func  slow WNS      6.8 ps  TNS        0.0 ps
   PASS  setup  func  fast WNS    198.2 ps  TNS        0.0 ps
   PASS  hold   func  fast WNS      0.4 ps  TNS        0.0 ps
   FAIL  scan   func  fast 26 core scan inputs reach 6 endpoints, 20 not an SI pin held by SE at 0

The worst path is the same ``u_sequencer/seq_init`` into ``u_part3/step_init``.

What failed or went unchecked
-----------------------------

The top is not signed off: slew fails on 29 pins, and the crossing entry has
only passed a run limited to crossings. Flat timing fails in func at SS in both
revisions on the sequencer's net into ``u_part3``, and its scan-input proof
fails; the shift mode of the revision was not timed flat.
