Top of the current RTL on early partition views, and the scan-input proof
=========================================================================

Scan-input proof
----------------

Flat timing's scan-input proof (``tools/check_common.tcl``, ``scan_input_misses``)
failed on droute 8 with droute 5 (``top-closure-10.rst``): 20 of the 26 core scan
inputs, those of the four partitions, reached no endpoint. The cause is the proof's
own search. OpenSTA's ``get_fanout`` without ``-flat`` stops at the first module
boundary, and at the top every partition scan input crosses the ``attn_part``
instance pin before it reaches a flop, so the search returned nothing there. The
self-test planted only a flat block, so it could not show this.

The self-test now adds a submodule with one good scan input (buffer into an SI pin)
and one bad one (into a D pin). With the old search it failed on the good one::

   scan_in[4] reaches no endpoint
   scan_inputs_selftest: scan_in[4] 0 endpoints, 1 misses, WRONG
   scan_inputs_selftest: FAIL, the proof did not judge the planted inputs as planted

With ``-flat`` every planted input is judged as planted, the bad one inside the
submodule for the right reason::

   scan_in[5] reaches sub/data_pin/D with SE at 0
   scan_inputs_selftest: PASS, the proof failed on each bad input and passed the good ones

A development run of ``tools/flat_timing.tcl`` (``CHECK_DEVELOPMENT=1``,
``TIMING_IDEAL_CLOCKS=1``, no parasitics, func at SS) on netlists written from the
partition's groute 9 and from the top's placement below gives, with the old search
and the mended one::

   FAIL  scan   func  slow 26 core scan inputs reach 6 endpoints, 20 not an SI pin held by SE at 0
   PASS  scan   func  slow 26 core scan inputs reach 26 endpoints, 0 not an SI pin held by SE at 0

A development run is no sign-off figure: flat timing has not run on routed databases
since the mend.

Top of commit 4b670a7 on early partition views
----------------------------------------------

The top's RTL changed at ``4b670a7``: each load-router port toggles its own query
half register, so that the word-select nets stay within the port. To judge that
before the rebuilt partition is routed, the top ran to global route on views
written from the partition's clock-tree database of the rebuild from ``2b9a9c3``
(``make top-groute PART_DB=build/part/cts.odb``, commit ``42c2467``, four threads
held to three cores beside the partition's detailed route). Such views carry the
clock-tree stage's insertion and no routed wires, so this top is not routed on
and its figures only compare with groute 26, which ran on the signed-off
partition's views of the earlier RTL (``top-closure-9.rst``).

Placement (place 6) took 645 s, the tree 1,125 s and the global route (groute 28)
1,554 s at 4.1 GB::

   place: at 980 ps, worst slack 0.3 ps, total negative slack 0.0 ps
   place: 53695 cells, LVT 24403, RVT 17708, SLVT 11584 (21.6%)
   cts: setup at 980 ps (slow), wns 16.4 ps, tns 0.0 ps
   groute: setup at 980 ps (slow), wns -8.4 ps, tns -24.7 ps
   groute: setup at 943 ps (slow), wns -45.4 ps, tns -695.2 ps
   groute: hold at slow, wns 6.1 ps, tns 0.0 ps
   groute: hold at fast, wns -2.4 ps, tns -2.4 ps
   groute: electrical violations in groute_electrical.rpt: 3 lines

====================  ===================  ======================
Figure                Groute 26 (2b16922)  Groute 28 (4b670a7)
====================  ===================  ======================
Setup at SS, 980 ps   -27.3 ps             -8.4 ps
Setup at SS, 943 ps   -64.3 ps             -45.4 ps
Hold at SS / FF       +7.6 / +7.6 ps       +6.1 / -2.4 ps
Worst setup path      into port-3 router   output gate,
                      words                lookup_outputs[40] to
                                           partial_high[2][23]
====================  ===================  ======================

The router's word data no longer leads the setup list: the worst four paths run
inside the output gate's product, from one lookup register into
``partial_high[2]``, which the swap stage after routing reaches. Three pins stay
over the 320 ps slew limit on the global-route estimate, one of them in the
router (``u_router/_8366_``, an INVx1 driving ``ld_data[319]`` into ``u_part2``,
346.3 ps), the others two buffers of ``pb_data[158]`` and ``seq_rd_en[3]``
(333.4 and 327.0 ps). Droute 8 of the earlier RTL had 29 such pins at sign-off;
the estimate here is not a sign-off figure.

The tree step balanced the partitions' clock pins 34 ps ahead of the top's flops
at SS, with the partitions then 44 ps behind them at FF::

   cts: u_part0/clk slow at 466.4 ps with 0 delay buffers, 870.7 ps with its insertion, flops at 904.4 ps
   cts: u_part0/clk fast at 311.0 ps with 0 delay buffers, 604.7 ps with its insertion, flops at 561.1 ps

On these views the top's own tree scales from SS to FF by 0.62 and the path
through a partition by 0.69, so no single delay ahead of the partitions brings
both corners within the clock check's 30 ps boundary spread.

The views of the routed partition (droute 6 of ``part-closure-9.rst``) give a
shorter insertion, 333.3 ps at SS and 214.5 ps at FF against 404.4 and 293.7 ps
from the clock-tree stage. A top run on them (commit ``6f3304d``, at low priority
beside the partition's sign-off) reached the end of its tree step, where one delay
buffer ahead of each partition leaves the partitions' registers 17.3 ps after the
top's flops at SS and 27.5 ps at FF, both within 30 ps::

   cts: u_part0/clk slow at 507.6 ps with 1 delay buffers, 840.9 ps with its insertion, flops at 823.6 ps
   cts: u_part0/clk fast at 327.6 ps with 1 delay buffers, 542.1 ps with its insertion, flops at 514.6 ps
   cts: setup at 980 ps (slow), wns 7.0 ps, tns 0.0 ps
   cts: hold at fast, wns -11.7 ps, tns -71.0 ps

These are the tree step's own figures for the flops and the partitions' clock
pins, not the clock check's spread over every register on the boundary, which
needs the routed top. Its global route (groute 29, 1,528 s, no overflow) then reads::

   groute: setup at 980 ps (slow), wns -28.5 ps, tns -130.1 ps
   groute: setup at 943 ps (slow), wns -65.5 ps, tns -719.4 ps
   groute: hold at slow, wns 7.6 ps, tns 0.0 ps
   groute: hold at fast, wns 0.6 ps, tns 0.0 ps
   groute: electrical violations in groute_electrical.rpt: 12 lines

The worst path is again inside the output gate (``lookup_outputs[40]`` to
``partial_high[2][22]``), 12 pins are over the slew limit on the estimate, and
the mean register arrival is 888.7 ps at SS and 544.5 ps at FF against 854.7
and 544.4 ps at the partitions' registers. It was not routed in detail.

Detailed route of groute 29 (droute 9)
--------------------------------------

``make top-route`` (commit ``6194442``, 12 threads, partly beside the partition's repair stage
and sign-off) routed groute 29 to 0 violations after nine iterations in 4 h 1 min (14,479 s)
at a peak of 20.4 GB, with no antenna violation::

   iteration  violations  time       memory
   0          25,299      42.6 min   18.4 GB
   1           5,614      60.3 min   19.7 GB
   2           4,306      45.5 min   19.7 GB
   3             297      28.2 min   19.7 GB
   4              52       7.8 min   19.7 GB
   5              32      16.7 min   19.7 GB
   6              29      16.4 min   19.7 GB
   7               1      17.9 min   20.0 GB
   8               0       2.1 min   20.0 GB

The partition was then repaired for slew (``part-closure-10.rst``); the views of its repair 2
keep the abstract byte for byte (``attn_part.lef``) and change the Liberty timing. The top's
own repair stage was tried on droute 9 with those views, in a scratch folder (its extraction
and edit phases, commit ``e990576``)::

   repair start slow: setup wns -32.8 ps, tns -661.4 ps, hold wns -2.6 ps, tns -8.8 ps
   repair start fast: setup wns 178.4 ps, tns 0.0 ps, hold wns -33.2 ps, tns -6520.7 ps
   repair: 654 pins over 290 ps on the extraction
   [INFO RSZ-0038] Inserted 457 buffers in 256 nets.
   eco: 72 cells found no room, decaps cleared wider
   Error: repair.tcl, 69 eco: no room for 72 cells: wire19042 wire19040 ...

The resizer's buffers (457, and more from the split) found no legal place for 72 of them even
with the decaps cleared 30 um around, so the stage stopped and nothing was written. The worst
hold paths at FF are output ports (``res_data[213]`` at -33.2 ps, 342 endpoints failing), whose
budgets count from the mean register arrival that the SDC takes when it is read, and the stage
and the swap stage read the SDC before the extraction. Read again after the extraction (a
probe session on the same database, views and SPEF), the same database gives::

   probe: setup -15.36093480779047 hold fast -9.883649493916108 hold slow 8.554212927766548

with 94 endpoints failing hold at FF, the worst into the pair-bias bank's SRAM data inputs
(``u_bias/u_mem/wd_in[2]``, -9.9 ps), and setup worst inside the output gate
(``input_outputs[26]``, -15.4 ps). Both stages now read the SDC again after the extraction,
as the ECO rounds do.

What failed or went unchecked
-----------------------------

The top is routed on views of droute 6, not of the repaired partition, and its repair, swap
and final stages have not run on droute 9; it has no sign-off. The slew on the extraction
(654 pins over 290 ps) needs more room than the repair's placement finds. Flat timing ran only
as the development run above (ideal clocks, no parasitics).
