Release runs
============

``signoff run --release`` applies the release bars on top of a sign-off run, so
that nothing may be open. Each level and revision gets one such run on the
database that passed its recorded sign-off run. These runs do not write
``signoff.csv``; its figures stay those of the recorded runs.

Partition, base revision
------------------------

``signoff run signoff/attn_part.toml --release -j 3 --out
build/signoff/attn_part-release`` at commit ``9ed8259`` on droute 5 (flow
``8d7b1a1``), beside the top's detailed route, took 62 minutes::

   SIGNOFF PASS attn_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures equal those of the recorded run (setup +11.0 ps at SS, hold +3.1 ps
at FF, 66.6 mW, IR 0.348%). The run's notes say what it did not judge:

- DRC ran the deck on 65 of the die's 324 windows, and 41,142 markers in 14
  rules that stock blocks break too are not judged.
- LVS traced the GDS's metal and vias to the cells' pins, because the kit has
  no LVS deck, and the SRAMs are black boxes taken as their LEF pins.
- Power and IR drop take the SRAMs' power from the limits (5 mW a macro), so
  they are estimates, and the activity comes from a run without cell delays.
- Equivalence compares with scan_en and test_mode at 0, and leaves out the scan
  outputs.
- Four mutants survive (``attn_drain.sv:70``, ``attn_softmax.sv:191``,
  ``attn_kv_banks.sv:83`` and ``:84``), the four that the README lists.

The project's own floorplan check still fails on utilization (60.63%), which
this run does not judge.

Partition, ECO revision
-----------------------

``signoff run signoff/attn_part_eco.toml --release -j 3 -D build=build/part-eco1s
--out build/signoff/part-eco1s-release`` at commit ``aaaec4c`` on round 1 of
``eco.rst`` (flow ``7ae837d``), beside the top's detailed route, took 60
minutes::

   SIGNOFF PASS attn_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal those of the recorded run (setup +1.3 ps at SS, hold +2.6 ps
at FF, 68.4 mW at 0.943 ns). The frozen check (six items against droute 5) and
the period goal pass as well. The run leaves the same things unjudged as the
base's, and the same four mutants survive.
