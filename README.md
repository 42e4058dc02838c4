# Weaving-ATTN: axial gated-attention engine

This repository holds one engine of a protein-structure inference accelerator, for ASAP7. The
engine runs gated row attention with pair bias, then column attention, over 16-by-16 alignment
tiles, with an online softmax whose state is carried from tile to tile by the sequencer. One
partition (`attn_part`: four 256x128 K/V banks, rotation network, 16 multiply-accumulate lanes,
online softmax, value accumulator) is hardened once and placed four times under the top level
(`attn_engine`: stream decoder, address generators, pair-bias bank, query and gate buffers,
sigmoid output gate, register port). There are 19 SRAM macros. The core clock is 0.980 ns
(1.02 GHz) in the base revision and 0.943 ns (1.06 GHz) in the ECO revision, which is reached by
timing ECO rounds on the routed base database.

You find the specification in `doc/plan.rst` and `doc/interface.rst`, the integration notes in
`doc/integration.rst` and the design review in `doc/design_review.rst`.

<img src="runs/top-closure-12.png" width="480" alt="attn_engine after its final stage">

*The top level of the current RTL after its slew repair, swaps and final stage on droute 9: the strip with the pair-bias bank and the two buffers along the north edge, the four partitions in a row below it (supply grid not drawn).*

## Status

The partition of the current RTL is signed off in the base revision: `signoff run
signoff/attn_part.toml --record` on its slew repair 4 gives SIGNOFF PASS (27 checks, commit
`b88da94`, `runs/part-closure-11.rst`). The engine is not signed off: the top of the current
RTL fails sign-off on setup, hold, clock and slew limits after its slew repair, and neither
level's ECO revision has a sign-off on the current RTL.
Except for the partition's rebuild (droute 6 and its slew repairs) and the top's droute 9 and
its stages, every layout and sign-off figure comes from the earlier RTL (`2b16922`, the
partition's RTL from `8cecb6a`), whose databases were lost with their build machine. Since
then the RTL has changed:

- Partition (`802703b` to the current commit). Below 16 lanes the partition keeps a copy of the
  value sums for the state update, since the next value phase could restart them before they
  were read, and from 18 lanes up each weight buffer has a reciprocal divider of its own. At the
  shipped 16 lanes neither is built, and the state update's source is again that of the
  signed-off RTL. Synthesis still maps the partition into a new netlist (83,645 cells against
  83,674, in the exponent table and the rotation network), so the partition was laid out again.
  The rebuild from commit `2b9a9c3` (groute 9) routes to 0 violations in 6 h 6 min (droute 6),
  whose sign-off failed on slew alone (17 pins up to 347.4 ps on two long nets,
  `runs/part-closure-9.rst`). A slew repair stage between route and swap (`make part-repair`)
  buffers such nets on the extraction and routes them again with the detailed router on the
  whole database. Its repair 4 (flow `6e18d62`: 5 buffers, the route back to 0 violations in
  21 minutes, 296 threshold swaps) meets setup at SS by 7.7 ps and hold at FF by 2.0 ps, with
  IR 0.321%, every routing and DRC check clean and no pin over the slew limit. The route had
  read droute 6's own clock wires as violating (5,298 violations in its first iteration), since
  it checked every shape of a clock net at the tree's double-spacing rule; the stage now takes
  that rule off for the route, as sign-off holds such nets to the LEF's spacing
  (`runs/part-closure-11.rst`). Repair 2 before it, with the held-wiring ECO route, had failed on
  46 corner-spacing misses (`runs/part-closure-10.rst`). The partition's ECO round on repair 4
  (402 threshold swaps, 0.42% of the cells) leaves setup at 0.943 ns at -26.1 ps, on the
  clock-gate enables of the state slots, so the revision has no sign-off on the current RTL.
- Top (`4b670a7`). Each load-router port counts its own query halves, so that the word-select
  nets stay within the port. On views of the routed droute 6, groute 29 (-28.5 ps at SS on its
  estimate) routes to 0 violations after nine iterations in 4 h 1 min (droute 9, commit
  `6194442`). Its slew repair, swap and final stages ran on the views of the partition's repair
  4 (`runs/top-closure-12.rst`). The resizer's wire buffers, placed over the partitions and moved
  18 to 59 um to rows with room, made the slew worse (157 pins over 320 ps); buffers halfway
  between each driver and its slow loads (commit `73be86b`) leave 46 pins over the limit, but 36
  of them stood over a partition and were moved 86 to 172 um, and setup is -125.2 ps at SS
  (hold -2.7 ps at FF). `signoff run signoff/attn_engine.toml --record` on it (commit
  `3d3d149`) gives SIGNOFF FAIL: 26 checks pass (DRC, LVS, routing, IR 2.37%, crossings,
  equivalence and gate-level simulation among them), slack and clocks fail (port skew 52.0 ps,
  one clock pin at 70 ps at TT), and slew is open (46 pins).

The figures of the earlier RTL:

- Partition, base revision: droute 5 (flow `8d7b1a1`) routes to 0 violations in 2 h 51 min on
  12 threads, and `signoff run signoff/attn_part.toml --record` (flow `b0629f3`) gives SIGNOFF
  PASS (`runs/part-closure-8.rst`). The project's floorplan check fails on its utilization.
- Partition, ECO revision: round 1 on droute 5 swaps the threshold of 417 cells (0.44%) and
  changes no wire, and `signoff run signoff/attn_part_eco.toml --record` (flow `7ae837d`) gives
  SIGNOFF PASS at 0.943 ns (`runs/eco.rst`).
- Top, base revision: on the signed-off partition's views, groute 26 routes to 0 violations
  in 2 h 58 min on 12 threads (droute 8, flow `9ed8259`, `runs/top-closure-10.rst`), and
  368 threshold swaps take setup at SS from -78.8 ps to +21.4 ps and hold at FF from -5.2 ps to
  +2.3 ps. `signoff run signoff/attn_engine.toml --record` (commit `77b9c3c`) gives SIGNOFF
  FAIL: setup, hold, clocks, IR, DRC, LVS and levels pass, slew fails on 29 pins, and the
  partitions' scan inputs were an unlisted crossing (now listed; a run of that check alone
  passes).
- Top, ECO revision: round 1 on droute 8 swaps 121 cells (0.21%) and takes setup at
  0.943 ns from -15.6 ps to +7.7 ps. `signoff run signoff/attn_engine_eco.toml --record`
  gives SIGNOFF FAIL on the base's two items (slew on 29 pins, the scan-input crossing), with
  setup, hold, IR (2.42%), the frozen check and the period goal passing (`runs/eco.rst`).

The ECO rounds (`flow/part/eco_1.tcl`, `flow/top/eco_1.tcl`) choose their cells on the database
that they read, so they run unchanged on a new base layout. Round 1 of both levels ran at commit
`2b16922` on the earlier layouts.

The first estimate of the engine was about 119,000 cells. Synthesis of the earlier RTL gives
83,674 cells a partition and 43,429 in the top, 378,125 in all (`runs/signoff.csv`), and that of
the current partition 83,645, and the planned size is
80,000 a partition and 42,000 in the top (`doc/plan.rst`, Levels). The state slots, the value
accumulator, the state update and the drain are sized by the accumulator of a query's state
record (896 bits) and do not scale with the lanes.

## Targets and results

Each figure names its run. The records are in `runs/`, and `runs/signoff.csv` holds the figures
of the last recorded sign-off run of each level. Timing through the SRAM macros rests on their
typical-only fakeram views, so those paths are estimates.

| Target | Base, 0.980 ns | Revision, 0.943 ns | Run |
|---|---|---|---|
| Tile pass at most 32,768 cycles (16 lanes) | 32,768 | 32,768 | bench `+test=workload` in the partition's sign-off runs (`runs/signoff.csv`) |
| Setup at SS with 5% OCV and 30 ps uncertainty, partition | +7.7 ps (slew repair 4 on droute 6, current RTL); +11.0 ps (droute 5) | +1.3 ps (droute 5); -26.1 ps after the 402 swaps of round 1 on repair 4 | partition sign-off (part-closure-11, part-closure-8), eco 1s (eco.rst) |
| Hold at SS and FF, partition | +2.0 ps at FF (slew repair 4); +3.1 ps (droute 5) | +2.6 ps at FF (droute 5) | as above |
| Setup, top | -125.2 ps at SS (slew repair 2 on droute 9, current RTL); +21.4 ps (droute 8) | +7.7 ps at SS, round 1 on droute 8 | top sign-off (top-closure-10), eco.rst |
| Hold, top | -2.7 ps at FF (slew repair 2 on droute 9); +2.3 ps (droute 8) | +2.3 ps at FF | as above |
| Port budgets (inputs 40% and 45%, outputs 40%, register port 50%) and port-register skew at most 49 ps | partition passes, skew 37.0 ps; top fails at 52.0 ps (slew repair 2 on droute 9; 33.7 ps on droute 8) | both pass, 37.0 and 33.7 ps against 47.2 ps | sign-off `slack`, `clocks` |
| Static IR drop within 3% per rail (0.5% partition, 2.5% top) | partition 0.321% (slew repair 4, as on droute 6; 0.348% on droute 5); top 2.37% VDD and 2.35% VSS (slew repair 2 on droute 9), 2.359% and 2.342% (droute 8) | partition 0.361%, top 2.421% | sign-off `ir` (part-closure-11, part-closure-9, part-closure-8, eco.rst, top-closure-12, top-closure-10) |
| SLVT at most 32% of cells | partition 20.4% (slew repair 4, droute 6 and droute 5), top 19.9% (slew repair 2 on droute 9), 19.1% (droute 8) | partition 20.7%, top 19.2% | `make check-part`, `make check-top`, eco.rst |
| Partition utilization 53% | 60.96% on droute 6 and its slew repairs, open (at most 56%) | unchanged | `make check-part` (part-closure-9, part-closure-11) |
| Outline 1.6:1, long side north, die area at most 190,000 um2 | 550.368 x 343.980 um (1.600), 189,315.6 um2 | unchanged | `make check-top` on droute 8 |
| Channels between partitions at most 12 um | 10.152 um | unchanged | `make check-top` on droute 8 |
| Streams on the north edge in the sequencer's order, register port and clocks on the west | 646 and 143 pins, pass | unchanged | `make check-top` on droute 8 |
| Partitions on M1 to M6, top on M1 to M7 | both pass (droute 5, droute 8) | unchanged | `make check-part`, `make check-top` |
| Detailed routing without violations | partition 0 after 9 iterations (droute 6; droute 5 too), and the slew repair's whole-database route 0 after 4 (repair 4); top 0 after 9 iterations (droute 9, current RTL) and 10 (droute 8) | no wire changed | part-closure-9, part-closure-11, top-closure-11, top-closure-10 |
| DRC and LVS clean | partition passes DRC, LVS and routing (slew repair 4); earlier RTL: both levels pass | both levels pass (earlier RTL) | sign-off `drc`, `lvs`, `routing` (part-closure-11) |
| Slew, capacitance and fanout | partition passes after the slew repair (repair 4; droute 6 had 17 pins over); top 46 pins (up to 742.3 ps, slew repair 2 on droute 9), 29 pins (up to 339.5 ps, droute 8) | partition passes (droute 5); top the same 29 pins | sign-off `electrical` |
| Equivalence, bench on the netlists, crossings | both levels pass equivalence and gate-level simulation; the top's crossings pass with the partitions' scan inputs listed (slew repair 2 on droute 9) | partition passes | sign-off `equiv`, `gatesim`, `crossings` |
| Bench on RTL | every run passes at each level | same RTL | CI dry runs at `2b9a9c3`, `8ec0391` and `3d3d149` |
| Partition bench at 12, 16 and 20 lanes, value phases at each width's minimum spacing | `spacing` and `workload` pass at each width | same RTL | `make bench-lanes` in the CI dry runs at `2b9a9c3`, `8ec0391` and `3d3d149` (`tb/README.rst`) |
| Coverage, lines and branches at least 90% | top 98.66% and 97.86%, partition 99.44% and 99.53% | same RTL | CI dry runs at `2b9a9c3`, `8ec0391` and `3d3d149` |
| Mutants caught: 85% of 30, 70% of 20 in control logic | top 28 of 30 and 19 of 20, partition 28 of 30 and 18 of 20 | same RTL | CI dry runs at `2b9a9c3`, `8ec0391` and `3d3d149` |
| Scan shift through every chain | partition 5 of 5 chains (slew repair 4, droute 6 and droute 5), top 27 of 27 (slew repair 2 on droute 9 with repair 4; droute 8 with droute 5) | not run | `make scan-shift` (part-closure-11, part-closure-9, part-closure-8, top-closure-12, top-closure-10) |
| No control output unknown after reset (four-state) | RTL passes, netlists pass (slew repair 2 on droute 9 with repair 4; droute 8 with droute 5) | not run | `make fourstate` (top-closure-12, top-closure-10) |
| Flat timing across the hierarchy | on slew repair 2 of droute 9 with repair 4: func setup -369.4 ps at SS and -31.1 ps at FF into the partitions, hold -17.2 and -13.9 ps, shift hold -6.7 ps at FF, the scan-input proof passes; on droute 8 with droute 5 func setup -79.2 ps | func setup -116.2 ps at SS on the same path, hold met, shift not run | `make flat-timing` (top-closure-12, top-closure-10) |
| ECO changes at most 5% of instances | n/a | partition 402 of 95,624 (0.42%, round 1 on repair 4) and 417 of 94,753 (0.44%, droute 5), top 121 of 57,547 (0.21%) | `tools/eco_count.tcl` (part-closure-11, eco.rst) |

## What is open

Every open item that a check reports stands in `signoff/pending` with its figure.

- Slew and setup at the top. On the earlier RTL 29 pins stayed over the 320 ps limit at SS in
  sign-off (droute 8). On droute 9 of the current RTL 59 pins are over it before the slew
  repair, and the repair's buffers have no room where the nets need them: the strip is full
  beside the partitions' pins, and a buffer whose place lies over a partition is legalized far
  away. After the repair with halfway buffers, 46 pins are over the limit and setup is
  -125.2 ps at SS, on nets whose buffer moved 86 to 172 um (`runs/top-closure-12.rst`). Since commit
  `2fcad09` a halfway point over a block or macro moves towards the driver until it is clear:
  its run put 408 buffers in a band above the partitions' pins (27 of them legalized 128 um
  away), routed in three attempts, and its swap stage started at -301.5 ps at SS, worse than
  before, so it was stopped there (`runs/top-closure-12.rst`). The slew margin has not been moved into the
  global-route stage.
- Flat timing and clocks (`runs/top-closure-12.rst`). On the top's slew repair 2 with the
  partition's repair 4, flat timing misses setup into the partitions by 369.4 ps at SS (through
  the 1,496 ps slew at `u_part3/pb_data[73]`) and hold by 17.2 ps; the scan-input proof passes
  at both corners. The clock check reads a skew of 136.0 ps at SS (at most 98) and a boundary
  spread of 152.2 ps between the partitions' registers and the top's (at most 30); the top's
  tree was built on views of droute 6. On droute 8 of the earlier RTL flat setup missed by
  79.2 ps (`runs/top-closure-10.rst`).
- Hand-off. `make handoff-base` writes every view of the base revision; `make handoff-eco`
  has not run.
- Layout of the current RTL. The partition's base revision is signed off (repair 4); its ECO
  round of threshold swaps leaves setup at 0.943 ns at -26.1 ps on the clock-gate enables, and
  the round's resizer and route have not been tried on it (`runs/part-closure-11.rst`). The
  top is routed (droute 9) on views of droute 6; its repair, swap and final stages ran on the
  views of repair 4, and its sign-off fails on slack and clocks with slew open (above). The
  top's ECO round has not run on the current RTL, and the hand-off views of the current RTL are
  not written.
- Partition utilization, 60.96% against at most 56% (droute 6 and its slew repairs; 60.63% in `runs/part-closure-8.rst`). It counts the
  clock-gate clones, the hold buffers and the fanout repair's buffers, which last raised it
  from 59.99%.
- Wires drawn by the held-wiring ECO route. The router checks no corner spacing against the
  nets it holds as special wiring: the partition's round with the resizer (`build/part-eco1`)
  left 25 such misses and one rerouted net 50 ps long against its estimate (`runs/eco.rst`), and
  the slew repair's ECO route left 46 (`runs/part-closure-10.rst`). The slew repair stages now
  route on the whole database instead; the ECO rounds with the resizer still use the held-wiring
  route.
- Mutant survivors. In the top, the result stage's inverted gate-ready value
  (`attn_result_stage.sv:164`) and the output gate's product_valid stuck at 1
  (`attn_output_gate.sv:88`) change no output in functional mode. A SymbiYosys check outside
  the repository showed that gate_ready is 1 wherever it is read, and both mutants stay listed.
  The test-mode reset bypass of a partition reset register acts only with test_mode high. In
  the partition, the drain's head-slot select (`attn_drain.sv:70`) simulates exactly like the
  RTL in Verilator, the softmax weight-buffer select (`attn_softmax.sv:191`) needs a schedule
  that the top never issues, and the two in the bank write queue's count
  (`attn_kv_banks.sv:83`, `:84`) need more than two queued words, which `make formal` proves
  the engine never queues. The partition bench (`make bench-lanes`) runs outside the sign-off
  command, because it sets the lane count, so it does not count against these mutants.
- Verilator 5.046 misplaces data in the negative-offset indexed part-select that Yosys writes
  for an assignment to a part-select with a signal index. The RTL writes such assignments
  through constant indices, so the RTL as Yosys reads it simulates like the RTL.
- The flow's own SDC mode (scan_en and test_mode free) carries a multicycle path on scan_en in
  the partition and a false path from scan_en and test_mode at the top. Every functional bench
  run asserts that both inputs stay low, and the scan shift bench asserts that scan_en changes
  only while the clock runs at the shift rate.

## Release 1.0

Release 1.0 has not been cut. It needs the top's sign-off in both revisions, `signoff run
--release` on every level and revision, and a clean-checkout `make signoff`. Both revisions of
the partition pass their release runs (SIGNOFF PASS, 28 and 30 checks, commits `9ed8259` and
`aaaec4c`, `runs/signoff-release.rst`). The record lists what those runs leave unjudged (DRC on
65 of 324 windows, LVS traced without a device deck, SRAM power taken from the limits).

## Using the repository

You need these tools, as installed on the build machine: `signoff` (the sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, SymbiYosys, Python 3 with docutils, and the ASAP7 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: tables and cases up to date, reference-model self-test, documents, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the scan-input proof's self-test, the partition bench at 12, 16 and 20 lanes, the partition flow through placement with its floorplan check, and `signoff run --early` on both levels |
| `make signoff` | both levels of the base to GDS and a whole `signoff run` each, the project's own checks, then the ECO rounds of both levels and their sign-off runs (hours) |
| `make handoff` | GDS, netlists, SPEF (one rule set serves every corner), both modes' SDC, and the LEF and Liberty at three corners of the partition and the engine, for both revisions (`build/handoff`, `build/handoff/eco`) |
| `make part-place`, `make part-check` | partition synthesis, floorplan, grid, scan, placement, and the floorplan check |
| `make part-cts`, `part-groute`, `part-route`, `part-repair`, `part-swap`, `part-final`, `part-gds` | partition clock tree, global routing with repair on its estimate, detailed route to the router's end on 12 threads, slew repair with buffers on the extraction and a detailed route of the changed nets on the whole database, threshold swaps on the extraction, netlist, SPEF and SDC, GDS |
| `make top-place`, `top-cts`, `top-groute`, `top-route`, `top-repair`, `top-swap`, `top-final` | top synthesis, partition views, floorplan, grid, placement, clock tree, global and detailed routing, slew repair, threshold swaps on the extraction, netlist, SPEF, SDC and GDS |
| `make part-eco`, `make top-eco`, `make signoff-eco` | timing ECO round 1 of each level at 0.943 ns from the signed-off base database (threshold swaps; `PART_ECO_EDITS=all` lets the partition's resizer and ECO route follow), and the revision's sign-off runs |
| `make early` | constraints and taps before routing, on both levels |
| `make bench` | sign-off of sources, bench, coverage and mutants for both levels |
| `make checks`, `make scan-shift`, `make fourstate` | the project's own checks: floorplans, clock trees, flat timing, scan shift, four-state reset |
| `make eco-count-selftest`, `make scan-proof-selftest` | show the ECO change count and the scan-input proof failing on planted inputs |
| `make formal` | SymbiYosys proofs that the bank write queue never holds more than two words in the engine |
| `make model-test` | reference-model self-test (`tools/test_model.py`) |

Build results go to `build/`, which is not committed.

## Layout

| Folder | Content |
|---|---|
| `rtl/part`, `rtl/top`, `rtl/common`, `rtl/gen` | RTL of the partition, the top, the wrappers and the generated tables |
| `sim` | simulation models of the SRAM macros and the clock-gate cell |
| `tb` | self-checking top-level testbench, and the partition bench at other lane counts |
| `model`, `tools` | reference model, table and case generators, model self-test, the project's own checks |
| `tests/cases` | directed arithmetic cases from the reference model |
| `constraints`, `flow` | SDC of both levels, flow settings and Tcl stages |
| `signoff`, `designs` | sign-off configurations, the locked limits and the open items |
| `runs` | run table and run records |
| `doc` | specification, integration notes, design review |
