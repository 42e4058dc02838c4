Partition reroute with a 20% slew margin
========================================

The second sign-off of the rerouted partition (``part-closure-6.rst``) ended in
SIGNOFF OPEN on slew alone: 2 pins at SS (``u_drain/place10125/A`` at 329.3 ps
and ``place10126/A`` at 325.6 ps, against 320 ps) and 12 clock-gate clones'
``SE`` pins at FF (up to 327.5 ps).

Cause
-----

Each of these pins hangs on a high-fanout net whose slew the wire sets. Read
with sign-off's own libraries, SDC and parasitics:

- ``u_drain/net10123``: a BUFx6f (SLVT) drives 39 loads spread over 60 um in y,
  38.6 fF of wire and 15.0 to 19.8 fF of pins, the far loads at y = 241 um with
  the driver at y = 181 um.
- ``net14835``: a BUFx16f (RVT), ``wire14840``, drives the ``SE`` pins of 52
  clock-gate clones over about 40 by 30 um, 27.1 fF of wire. Swapping the driver
  to LVT took the worst pin from 327.5 to 326.6 ps at FF, and to SLVT to
  325.8 ps: the wire, not the driver, sets the slew.

The reroute's global phase had repaired slew with a 10% margin (288 ps) on its
estimate, and sign-off read about 12% more slew than the swap stage's own
extraction on such nets (``part-closure-6.rst``). Only a split of the net mends
them, which changes cells and so needs the whole route again.

Fix
---

``flow/part/reroute.tcl`` now repairs slew with a 20% margin (256 ps) at the
global route (commit ``45548e5``), and repairs setup and hold in rounds, each
judged on the incremental global route of its own changes (commit ``7f873b7``):
a first trial with the margin alone met setup by 10.4 ps in the resizer, then
read -7.0 ps after its 318 hold buffers, legalization and the incremental
route, on a path from ``u_update/operand_factor[2]`` whose cells are nearly all
SLVT, which the swap stage after routing could not have mended. That trial was
stopped at the start of its detailed route.

Global phase
------------

``make part-gds`` at commit ``7f873b7`` (969 s on 4 threads)::

   reroute: before repair, setup wns -4.5 ps, tns -9.3 ps, hold wns -8.0 ps
   [INFO RSZ-0034] Found 50 slew violations.
   [INFO RSZ-0038] Inserted 82 buffers in 45 nets.
   [INFO RSZ-0032] Inserted 318 hold buffers.
   reroute: repair round 1, setup wns -7.0 ps, tns -19.3 ps, hold wns 7.9 ps
   reroute: repair round 2, setup wns 6.2 ps, tns 0.0 ps, hold wns 8.0 ps
   reroute: global route, setup wns 6.2 ps, tns 0.0 ps, hold wns 8.0 ps

No pin is over the slew or capacitance limit on the estimate after the phase
(``reroute_electrical.rpt`` is empty), and the global route has no overflow.

Detailed route, ended
---------------------

The detailed phase then ran on 10 threads. The router reported 32,666 violations after iteration 0, 6,230
after iteration 1 and 5,215 after iteration 2, at a peak of 35.5 GB, and was at
2 violations in a late iteration, about four hours into the phase, when the
machine was restarted. The run ended there: it wrote no routed database, so this
database has no extraction, timing or sign-off, and the build folder with the
earlier partition databases was lost with the machine.

One detailed route
------------------

Rebuilding from the RTL with this flow meant two detailed routes of about
3 h 45 min each (``droute.tcl`` on the clock-tree netlist, then the reroute of
the repaired netlist), so no session could rebuild the partition between a lost
build folder and sign-off. The repairs on the first routed database existed for
the estimate's error, and with the fitted capacitance and the rounds above the
reroute's global phase came within 8.9 ps of the extraction
(``part-closure-6.rst``). The flow now routes once (commit ``1532e11``):

- ``flow/part/groute.tcl`` is the reroute's global phase, run on the clock-tree
  database: resistance-aware global route, repair of slew (20% margin) and
  capacitance, setup and hold in up to four rounds on the incremental global
  route, decaps in the rows.
- ``flow/part/droute.tcl`` is the reroute's detailed phase, on 12 threads, and
  fills the rows afterwards.
- The two repairs on the routed database, the name stage and the reroute are
  gone from ``part.mk``; the swap stage reads ``routed.odb``.

What this gives up: the routed repairs' hold buffers were placed for the
extracted wires, and the global phase now places them for the estimate, with
the 8 ps margin. The run of this flow from a clean build is
``part-closure-8.rst``.

Not checked
-----------

Reroute 2 has no routed database, so its slew at sign-off, which the 20%
margin is for, was not measured.
