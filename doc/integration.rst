===================================
Attention engine integration notes
===================================

The engine is a hard block of 550.368 by 343.980 um (the outline in the LEF)
with 19 SRAM macros inside. The chip carries twelve of them. Each engine abuts
its own sequencer on its north edge, takes its clocks, resets, register port and
scan on its west edge, and is fed with power on M9 from above. The signals are
routed on M1 to M7 inside the block, and M8 and M9 carry power.


Pins and edges
==============

All three streams are on the north edge, in the sequencer's pin order from west
to east:

#. ``bias_valid``, ``bias_ready``, ``bias_data[0]`` to ``bias_data[127]``
#. ``aln_valid``, ``aln_ready``, ``aln_data[0]`` to ``aln_data[255]``
#. ``res_valid``, ``res_ready``, ``res_data[0]`` to ``res_data[255]``

These 646 pins are on M5 at a 0.48 um pitch and centered on the edge. The first
and last pin centers are 309.6 um apart, which leaves about 120.4 um to each
corner of the outline.

The register port, the clocks, the resets and the scan pins are on the west
edge, on M4 at a 0.96 um pitch, in this order from north to south:

#. ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_we``
#. ``reg_addr[0]`` to ``reg_addr[15]``, ``reg_wdata[0]`` to ``reg_wdata[31]``
#. ``reg_rdata[0]`` to ``reg_rdata[31]``
#. ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
#. ``scan_in[0]`` to ``scan_in[26]``, ``scan_out[0]`` to ``scan_out[26]``

These 143 pins start just over 2 um below the pair-bias bank in the north-west
corner. The first pin center is at y = 255.036 um and the last at y = 118.716 um
from the south-west corner, so the pins span 136.32 um. The south and east edges
have no pins.

You must place the engine unmirrored and unrotated (R0). A mirrored engine would
reverse the north pin order against the sequencer.

The stream ports are registered under their pins. The engine's timing views
assume the following external delays, as fractions of the ``clk`` period.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - External delay
     - At 0.980 ns
     - At 0.943 ns
   * - ``aln_valid``, ``aln_data`` in
     - 40%
     - 0.392 ns
     - 0.377 ns
   * - ``bias_valid``, ``bias_data`` in
     - 45%
     - 0.441 ns
     - 0.424 ns
   * - ``res_valid``, ``res_data`` out, ``res_ready`` in
     - 40%
     - 0.392 ns
     - 0.377 ns
   * - ``aln_ready``, ``bias_ready`` out
     - 50%
     - 0.490 ns
     - 0.472 ns
   * - Register port, in and out
     - 50% of 10 ns
     - 5.0 ns
     - 5.0 ns
   * - ``scan_in``, ``scan_out`` in shift mode
     - 10% of 10 ns
     - 1.0 ns
     - 1.0 ns


Clocks
======

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
   * - ``clk``
     - 0.980 ns (1.02 GHz) for the base revision, 0.943 ns (1.06 GHz) for the
       ECO revision
     - 10 ns
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The views assume a setup uncertainty of 30 ps and a hold uncertainty of 8 ps on
both clocks, so the jitter of your clock at the pin must fit in them. The clock
insertion delay of ``clk`` to the engine's registers is given in the Liberty
view, and you balance the chip tree against it. On the routed base revision the
mean arrival at the port registers is 828 ps at SS, 627 ps at TT and 511 ps at
FF (sign-off ``clocks``, ``runs/top-closure-10.rst``). The two clocks have no phase
relation, and every crossing between them is synchronized inside the engine.
``reg_clk`` must run while ``rst_n`` is low, and ``clk`` must run while
``reg_rst_n`` is low. Outside the resets, ``reg_clk`` may stop while no register
access is in flight. The streams run without it, and the port works again once
it restarts.


Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active
low, and you may assert and release them at any time without regard to either
clock, because each is synchronized inside in both directions.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - At 0.980 ns
   * - ``rst_n``
     - 64 ``clk`` and 5 ``reg_clk`` periods, whichever is longer
     - 62.7 ns
   * - ``reg_rst_n``
     - 4 ``reg_clk`` and 8 ``clk`` periods, whichever is longer
     - 40 ns

At power-up you must hold both resets low for these times with both clocks
running. A core reset alone stops the streams and loses the tile pass in
progress, and the sequencer must then restart with a first round that carries
all its K/V ahead of its queries. A register-port reset alone leaves the streams
and the registers untouched. The exact sequences are given in Attention engine
interface, section Resets.

With ``test_mode`` high the reset synchronizers are bypassed. You must keep
``test_mode`` and ``scan_en`` low in functional mode.


Scan
====

The engine has full scan with 27 chains, one clock domain per chain. Shift
mode needs ``test_mode`` and ``scan_en`` high and both clocks at 10 ns
(100 MHz).

.. list-table:: Scan chains
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - Chain
     - Clock
   * - 5p + k, p = 0 to 3, k = 0 to 4
     - Chain k of partition p
     - ``clk``
   * - 20 to 25
     - Top core chains
     - ``clk``
   * - 26
     - Register-port chain
     - ``reg_clk``

In functional mode the core scan inputs have no setup check, so their level
may change at any time, but their hold check against ``clk`` stays.

The longest chains are the partitions' chains at about 1,960 flops, so a load
takes about 20 us. The scan insertion report gives the
exact lengths. Every clock gate is transparent while ``scan_en`` is high.


Power
=====

The supplies are VDD and VSS, 0.63 V at the slow corner and 0.77 V at the fast
corner. Inside the engine the partitions strap up to M6, the top adds M7
connections, and the top's straps run on M8 (horizontal) and M9 (vertical).

The engine is fed on its M9 straps at a regular array of points with a 40 um
pitch in both directions, centered on the block. VDD and VSS alternate in a
checkerboard. For the outline of 550.368 x 343.980 um that is 14 columns at
x = 15.18 + 40i um (i = 0 to 13) and 9 rows at y = 11.99 + 40j um (j = 0 to 8),
from the south-west corner, with VDD where i + j is even and VSS where it is odd, 63
points each. The chip must provide a bump or an upper-level strap at every
point. The positions follow the final outline in the LEF. The sign-off
configuration feeds each point on the nearest M9 strap of its own net, within
1.5 um of the position above.

The static drop limit is 3% per rail (18.9 mV) from these points down to the
cells. It is shared out as 2.5% for the top, from the feed points to the
partition supply pins and the top's cells, and 0.5% for each partition. The
chip's own drop above the feed points is not part of it. The grid is designed
for the 1.06 GHz workload, because it stays frozen for the ECO revision. The
macros draw 97 mW in all (16 fakeram_256x128 at 5 mW in the partitions, one in
the top, and two fakeram7_64x256 at 6 mW). The grid was sized with the logic
power of the first synthesis, and the sign-off runs report the measured power.


Views handed over
=================

Two revisions are handed over. The base revision runs ``clk`` at 0.980 ns
(1.02 GHz) and ships first. The ECO revision runs it at 0.943 ns (1.06 GHz) and
belongs to the next stepping, once package power delivery is qualified. Both
have the same floorplan, pins, power grid and clock tree, so you can swap one
for the other without changing the chip.

.. list-table:: Views per revision
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Layout of the engine with its partitions and macros
   * - LEF
     - Outline, pins, blockages on M1 to M9, supply pins on M9
   * - Liberty
     - Timing of the ports at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C)
   * - Netlist
     - Verilog netlist with scan
   * - SPEF
     - Extracted parasitics of the routed engine. The kit has one set of
       extraction rules, so one SPEF serves every corner.
   * - SDC
     - Constraints of the functional and shift modes, one file each, with the
       mode's case analysis settled

The repository's Makefile builds the views from the routed databases of both
revisions (``make handoff`` and ``make handoff-eco``). The partition's views
(LEF and Liberty at three corners) come with them. The routed databases, the
ECO scripts and their sign-off configurations are handed over with them.

The ECO revision of the partition differs from the base only in the threshold
of 417 cells (0.44% of its instances): no cell moved and no wire changed, so
its LEF, pins and GDS outline equal the base's, and its timing views differ
in delays only.


Twelve engines
==============

The chip carries twelve engines, each a placement of the same views. Each has
its own sequencer on its north edge, its own register port, clocks, resets and
27 scan chains, and its own feed points. Per chip that is 228 macros and about
4.5 million cells and 2.27 mm2 of engine area (estimates from the first
synthesis and floorplan). The engines share nothing inside, so their registers
and streams are independent.
