Top balanced and hold repaired at global route
==============================================

This trial changes the top's global-route stage only. It starts from the tree of
``top-closure-3.rst`` (same placed top, same views of the partition of
``part-closure-1.rst``) and runs ``flow/top/groute.tcl`` of commit ``5922343``
on 4 threads in a build of its own, beside other runs. Its figures are the
stage's own, from the global route's parasitics; nothing was routed in detail.

Cause
-----

``top-closure-3.rst`` balanced the partitions against the top's tree on the
tree stage's estimate. From that estimate to the global route the top's tree
grew more than the partitions' pins, so at global route the partitions' flops
came 20 to 100 ps ahead of the top's and hold failed by 73.1 ps at FF on the
paths from the partitions into the result FIFOs. The stage did not repair hold:
a repair with the global route as the resizer's source had rerouted its nets
after each of about 3,600 buffers and had not ended in 37 minutes.

Fix
---

Balance on the routed wires. After global routing, ``balance_partitions_routed``
puts delay buffers (BUFx4) in front of each early partition's clock pin, or at
the root of the top's tree if a partition is late, one round at a time with the
new nets routed incrementally, until every partition's offset (the mean over SS
and FF of its pin arrival plus its view's insertion, less the top's mean
register arrival) is within 10 ps. The buffers are made in the database:
``insert_buffer -location`` crashed in this session (SIGFPE in
``dpl::Opendp::pointOffMacro``), since the detailed placer had not run. After
such edits the global route's estimate alone left the new nets marked invalid
and ``repair_design`` stopped (``EST-0104``); an estimate from placement first
clears that.

Repair hold on the routed wires in rounds. The global route's parasitics are
written to a SPEF a corner and read back over an estimate from placement, so
the unchanged nets keep their routed parasitics and only the nets that the
repair makes are estimated. The changed nets are rerouted once, after
legalization, at the end of each round. A first trial with a 5 ps window added
buffers on both sides in turn for eight rounds (27 buffers); with 10 ps it
settled in two.

Results
-------

The trial's stage log::

   route: after global route, setup wns -412.5 ps (slow), hold wns -73.1 ps (fast)
   route: balance round 0, buffers u_part0 2 u_part1 2 u_part2 3 u_part3 3
   route: balance round 1, buffers u_part2 1 u_part3 1
   route: u_part0 offset -2.3 ps from the top's flops after 12 buffers
   route: u_part3 offset 4.9 ps from the top's flops after 12 buffers
   route: after balance, setup wns -421.1 ps (slow), hold wns -59.4 ps (fast), 1805 hold endpoints failing at fast
   route: before hold repair, setup wns -22.9 ps (slow), hold wns -62.2 ps (fast)
   [INFO RSZ-0032] Inserted 3238 hold buffers.
   groute: setup at 980 ps (slow), wns -7.7 ps, tns -21.5 ps
   groute: hold at fast, wns -17.9 ps, tns -6224.6 ps

====================================  ==========================  ==========================
Figure at global route                top-closure-3               This trial
====================================  ==========================  ==========================
Partition offsets from the top        -20 to -100 ps              -2.3 to +4.9 ps
Setup WNS / TNS at 0.980 ns           -100.8 / -323.4 ps          -7.7 / -21.5 ps
Setup WNS / TNS at 0.943 ns           -134.1 / -1,661.0 ps        -44.7 / -1,087.9 ps
Hold WNS / TNS at SS                  -96.5 / -75,241.2 ps        -13.4 / -13.4 ps
Hold WNS / TNS at FF                  -73.1 / -85,205.6 ps        -17.9 / -6,224.6 ps
Worst skew, partitions included       not recorded                425.0 ps
Stage time                            851 s (3 threads)           about 12 minutes
====================================  ==========================  ==========================

After the balance 1,805 endpoints still failed hold at FF, by up to 59.4 ps:
scan steps between the top's own leaves (for example
``u_result/u_output_gate/input_outputs[36]`` to the result FIFO's ``SI``),
whose arrivals spread further on the global route than on the estimate. The
worst left after the repair is at the input registers of ``u_aln_input``:
``aln_data[105]`` is launched at the reference register's early arrival (628.6
ps at FF) and its register captures at its late arrival (728.0 ps). A probe of
the flow's run below (global route again on its database) put the
``u_aln_input`` registers within 10 ps of the mean arrival (698.8 ps at FF), so
most of that gap is the 5% OCV acting early on one side and late on the other
of about 700 ps of clock, plus the branch behind the input's clock gate
(``u_head_gate``); five hold buffers were not enough.

The stage in the flow
---------------------

``make top-groute`` at commit ``5922343`` then ran the whole chain from views of
the first repaired partition of ``part-closure-4.rst`` (views 171 s, placement
393 s, tree 373 s, global route 1,256 s at 4.2 GB, on 4 threads beside the
partition's routing). The tree stage ended at -148.6 ps setup and -3.7 ps hold
at FF. At global route::

   route: after global route, setup wns -669.5 ps (slow), hold wns -89.7 ps (fast)
   route: u_part2 offset 7.6 ps from the top's flops after 21 buffers
   route: u_part3 offset -6.4 ps from the top's flops after 21 buffers
   route: before hold repair 1, setup wns -79.4 ps (slow), hold wns -90.0 ps (fast)
   route: before hold repair 2, setup wns -78.4 ps (slow), hold wns 1.6 ps (fast)
   groute: setup at 980 ps (slow), wns -67.8 ps, tns -283.5 ps
   groute: hold at slow, wns -4.0 ps, tns -4.0 ps
   groute: hold at fast, wns -14.5 ps, tns -1534.7 ps

The balance took eight rounds here: a buffer at the top's root moves every
partition at once, and the rounds added on both sides in turn, ending within
7.6 ps. The hold repair inserted 3,267 buffers in its first round and 99 in its
second. Before the second round the read-back SPEF gave +1.6 ps at FF, and the
global route's own estimate after it gave -14.5 ps, so the two parasitics
differ by more than the repair's 10 ps margin, and the stage reports the second.
The worst setup path is again the scan input ``scan_in[15]`` to
``u_part3/scan_in[0]``, behind four buffers with up to 114.9 ps of
wire delay each; the next ones are inside ``u_result/u_output_gate`` (-51.5 ps).

What failed or went unchecked
-----------------------------

The second hold round did not run in the trial, only in the flow. The top
was not routed in detail, and no sign-off, IR or flat timing ran on it. The hold
budget of the input ports is set by OCV on the top's long clock latency (about
700 ps at FF, 1,077 ps at SS), which only a shorter tree reduces. The
worst clock skew at global route, 425.0 ps with the partitions' insertion
counted, is far over the clocks check's limit.
