Partition placement
===================

``make part-place`` on the reworked RTL (83,766 synthesized cells, 9,780
flops swapped to scan flops in four chains) gives a placed partition of
119.07 x 265.95 um with 53.20% utilization. Timing is at the slow corner
with 5% derates, 30 ps setup uncertainty and an ideal clock.

::

   global placement: wns -33.5 ps, tns -229.8 ps
   placed 0.980 ns: wns -33.8 ps, tns -254.5 ps
   placed 0.943 ns: wns -70.8 ps, tns -1506.7 ps

===================  ===========  ===========  ===========
run                  WNS 0.980    TNS 0.980    WNS 0.943
===================  ===========  ===========  ===========
first RTL            -540.6 ps    -54,032 ps
reworked RTL         -42.9 ps     -9,691.6 ps  -65.1 ps
with scan_en path    -33.8 ps     -254.5 ps    -70.8 ps
constant indices     +4.2 ps      0 ps         -32.8 ps
===================  ===========  ===========  ===========

Cause and fix
-------------

On the first RTL the state update's slot and element select set the clock
(``u_update/count[2]`` to ``u_update/operand_element[0][52]``, -477 ps); the
RTL was reworked (see the trial synthesis record). On the reworked RTL the
worst path came from ``scan_en``, whose tree drives 9,780 scan flops and was
timed from 40% of the period. In the flow's SDC, where both modes are timed at
the core period, ``scan_en`` now has a multicycle path of 10 setup and 9 hold
cycles, because it is held static during capture; sign-off holds it by case
analysis in func and times it at 10 ns in shift.

The worst 10 paths now all run from ``u_update/operand_factor`` into the
28 x 10-bit multiplier stage ``u_update/chunk_low`` and ``chunk_high``
(-33.8 ps to -9.9 ps). 214 ps of the 956 ps arrival is spent before the first
gate, in the flop and three fanout buffers, because each factor bit drives
both halves' multipliers. Duplicating ``operand_factor`` per half, or a
second multiplier stage, is the next fix. At 0.943 ns the drain's output
select (``u_drain/out_data``) also fails, by 36 ps.

Congestion after global routing: 37.8% of resources, M3 57% and M2 46%, six
overflows on M5 and M3 at the top corner of the north-east bank.

SLVT share: 22.9% of placed cells (19,191 of 83,950, counted from the placed
database).

The last row is the clean CI run at commit ``1c877a3`` (``make part-ci``, 1,579 s),
after four indexed assignments were rewritten through constant indices (see the mutant
record). Synthesis gave 83,677 cells; placed, 86,202 instances at 52.93% utilization,
22.9% SLVT (18,923 of 82,614 cells), and 3 global-route overflows::

   global placement: wns 7.5 ps, tns 0.0 ps
   placed 0.980 ns: wns 4.2 ps, tns 0.0 ps
   placed 0.943 ns: wns -32.8 ps, tns -276.2 ps

The worst path at 0.943 ns runs from the state update's counter into its operand
select (``u_update/count[5]`` to ``u_update/operand_value[0][4]``).

What is open
------------

Only the slow corner is loaded in these stages, so fast-corner hold is not
judged. The chains hold 2,445 flops each against about 2,000. IR drop and
grid DRC were not analysed.
