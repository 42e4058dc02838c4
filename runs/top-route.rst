Top clock tree and routing
==========================

The first top runs through the new stages (``flow/top/cts.tcl``,
``route.tcl``, ``final.tcl``) used partition views written from a placed
partition, which carry no clock insertion delay, on the netlist synthesized
before the 27-chain SDC. Timing is at the slow corner for setup and the fast
corner for hold, against 0.980 ns.

================================  ==========  ==========  ===============================
Stage                             Setup WNS   Hold WNS    Note
================================  ==========  ==========  ===============================
placement (ideal)                 -755 ps                 scan port 19 still on reg_clk
clock tree, repaired              -9.5 ps     -5.7 ps     7,713 hold buffers
global route, first               not timed   not timed   overflow after 50 rounds, stopped
global route, second              -111.8 ps   -83.1 ps    0 overflow
after setup repair                +0.4 ps                 hold repair stopped after 37 min
================================  ==========  ==========  ===============================

Clock tree
----------

The tree builder balances the flops behind the top's clock gates
against the free flops coarsely. The clock arrivals at the top's registers
spread from 479 ps to 666 ps at the slow corner (187 ps), and 268.7 ps with
the clock gates' own pins. The partition clock pins arrive at 551 to 577 ps
slow and 364 to 382 ps fast, within about 15 ps of the top's registers. Run
without its own balancing, the builder clocked the gated flops about 145 ps
after their neighbours, and hold repair on the scan steps ran out of buffers
(``RSZ-0060``). Dummy loads are left out, because with two corners loaded the
builder picked a fast-corner inverter that has no layout master (``CTS-0118``).

The SRAMs are taken off the clock before the tree and each gets a leaf buffer
of its own beside its clock pin, fed from the net above the nearest ungated
leaf. Hung directly on that leaf's wire, the bias bank was 100 um from the
driver and its clock came 86 ps late.

Routing
-------

With every layer derated by the platform's 25%, global routing still
overflowed on M2, M4 and M6 around the strip's buffers after 50 rounds. With
10% on the horizontal layers, which carry the streams across the strip, it
routed without overflow in three minutes. The hold repair after global
routing then found 3,620 violating endpoints and rerouted the nets of every
buffer it added incrementally. It had printed no progress after 37 minutes
and was stopped. Hold is now repaired at the clock tree and on the routed
database only.
