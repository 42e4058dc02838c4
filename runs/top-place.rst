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

The first floorplan sized the north strip for the top's own cells at the plan's density. The
top's 43,199 cells (about 6,000 um2, twice the plan's estimate) and the spine of about 650 stream
pins then crowded the strip: global routing overflowed on M2, M4 and M6 (4,278, 7,603 and 6,045
edges) above the partitions, and the long stream nets set the clock. The second floorplan derives
the strip height from the synthesized area of the top's cells (73.8 um needed) and widens the west
column that holds the register port, its synchronizers and the clock entry, then keeps the
outline at 1.6:1. Overflow fell from 18,201 to 216 edges and the worst slack at 0.980 ns from
-259.9 ps to +1.4 ps.

::

   floorplan: top cells 5982.6 um2, strip needs 73.80 um
   floorplan: die 550.800 x 344.250 um, ratio 1.600, core 546.480 x 339.930 um
   floorplan: west column 39.744 um, channels 10.098 um, strip 73.980 um
   place: at 980 ps, worst slack 1.4 ps, total negative slack 0.0 ps
   place: at 943 ps, worst slack -35.6 ps, total negative slack -299.8 ps

What is open
------------

The second floorplan was run from the working flow files that were committed afterwards at
``164633a``; the figures have not been repeated from a clean checkout. The top's own flops
(10,213) are stitched in three clk chains of 3,372 or 3,373 flops, over the specification's
about 2,000, and one reg_clk chain of 96. No clock tree is built, and fast-corner hold is not
judged. The remaining
216 overflowing edges lie on M2, M4 and M6.
