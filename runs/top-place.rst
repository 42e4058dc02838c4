Top placement
=============

``make top-place`` places the top with the four partitions as hardened blocks (abstract and
timing views written from the placed partition, one corner a session), at the slow corner with
5% derates and an ideal clock.

===================================  ======================  ======================
                                     first floorplan         second floorplan
===================================  ======================  ======================
outline (um)                         532.66 x 332.91         550.80 x 344.25
north strip / west column (um)       62.64 / 21.6            73.98 / 39.74
channels between partitions (um)     10.10                   10.10
WNS / TNS at 0.980 ns (ps)           -259.9 / -4,319.0       +1.4 / 0
WNS / TNS at 0.943 ns (ps)           -296.9 / -6,394.0       -35.6 / -299.8
global-route overflow (edges)        18,201                  216
SLVT share of placed cells           21.8%                   19.5% (10,074 of 51,778)
===================================  ======================  ======================

Cause and fix
-------------

In the first floorplan the north strip was 62.64 um tall, which left little room above and below
the two 46.8 um buffers at its center. Over the buffers only M6 runs east to west, so global
routing overflowed over and beside the buffer pair (nearly all horizontal, in
x 226 to 295 um and y 256 to 332 um), and the detours set the clock. A second cause was in the
flow's SDC: rst_n also reaches the logic through the test-mode bypass, and timing that bypass at
the core period skewed the placement; in the flow mode it now takes the 10 ns shift period. The
second floorplan leaves 13.5 um of routing rows above and below the buffers (46.8 + 2 x 13.5 =
73.8 um of strip) and widens the west column that holds the register port, its synchronizers and
the clock entry, to keep the outline at 1.6:1. Overflow fell from 18,201 to 216 edges and the worst slack at 0.980 ns from
-259.9 ps to +1.4 ps.

::

   floorplan: top cells 5982.6 um2, strip needs 73.80 um
   floorplan: die 550.800 x 344.250 um, ratio 1.600, core 546.480 x 339.930 um
   floorplan: west column 39.744 um, channels 10.098 um, strip 73.980 um
   place: at 980 ps, worst slack 1.4 ps, total negative slack 0.0 ps
   place: at 943 ps, worst slack -35.6 ps, total negative slack -299.8 ps

Every endpoint within 40 ps at 0.980 ns, and all 16 that fail at 0.943 ns, lie in one stage of
the output gate's 16 x 9 multiply (``u_result/u_output_gate/lookup_outputs[18]`` to
``partial_high[1][22]``: three buffers, about 170 ps, then about 24 logic levels, arrival 910.7 ps
against 912.1 ps required). Splitting the partial products or duplicating the operand registers
is the next RTL fix. The spine does not set the clock yet: top-to-partition ports have +338.7 ps
and partition-to-top ports +557 ps.

What is open
------------

The second floorplan was run from the working flow files that were committed afterwards at
``164633a``; the figures have not been repeated from a clean checkout. The top's own flops
(10,213) are stitched in three clk chains of 3,372 or 3,373 flops, over the specification's
about 2,000, and one reg_clk chain of 96. No clock tree is built, and fast-corner hold is not
judged. The remaining
216 overflows lie on M2, M4 and M6 over the buffers. Seven slew violations remain after repair,
four of them on the seq_offset[0..3] buffers that drive all four partitions (434 ps against 320 ps).
