Partition trial synthesis and lane count
========================================

The partition was synthesized at full size with the flow's synthesis
(``make part-synth``, slow corner, LVT first, stock adder map off) three
times: the first complete RTL, the reworked RTL at 16 lanes, and the same
RTL at 12 lanes.

===========================  ==========  ==========  ===========
Module                       first RTL   16 lanes    12 lanes
===========================  ==========  ==========  ===========
attn_part (all)              140,454     83,766      82,518
state update and finish      53,300      18,338
drain                        26,846      8,108
state slots                  13,127      13,127
value accumulator            13,162      12,406
lane array                   8,540       8,540       6,503
softmax                      8,976       6,651
score                        6,006       5,982
===========================  ==========  ==========  ===========

Cause and fix
-------------

In the first RTL the state update and the drain picked one slot's record
and one element pair out of the concatenated slot buses by an indexed
part-select, and the update worked on wide words. The worst placed path ran
from the update's counter through that select (``u_update/count[2]`` to
``u_update/operand_element[0][52]``, -477 ps). The reworked RTL reads the
slots through narrow selects and takes the reciprocal multiply in two
halves, which removed 53,000 cells and brought the worst placed path to a
multiplier stage (``u_update/operand_factor[2]`` to
``u_update/chunk_low[0][72]``, -33.8 ps).

Lane count
----------

Twelve lanes save only 1,248 cells, because the four state records
(3,820 flops), the value accumulator and the finish do not scale with the
lanes. A tile pass takes 1,024 x ceil(512 / LANES) cycles, which is 44,032
at 12 lanes and 32,768 at 16. The specification's goal is at most 32,768,
so LANES stays 16, the smallest width that meets it.

What is open
------------

Both counts are far above the plan's estimate of 26,000 cells per
partition, and 83,766 is above 1.5 times the specification's 52,000
(78,000), so the size check will fail until the slots or the accumulator
are made smaller. The partition has 9,780 flops.
