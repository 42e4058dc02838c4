# Weaving-ATTN: axial gated-attention engine

This repository holds one engine of a protein-structure inference accelerator, for ASAP7. The
engine runs gated row attention with pair bias, then column attention, over 16-by-16 alignment
tiles, with an online softmax whose state is carried from tile to tile by the sequencer. One
partition (`attn_part`: four 256x128 K/V banks, rotation network, 16 multiply-accumulate lanes,
online softmax, value accumulator) is hardened once and placed four times under the top level
(`attn_engine`: stream decoder, address generators, pair-bias bank, query and gate buffers,
sigmoid output gate, register port). There are 19 SRAM macros. The core clock is 1.02 GHz for the
base revision, and 1.06 GHz is to be reached by timing ECO on the routed base database.

The specification is in `doc/` (`plan.rst`, `interface.rst`, `integration.rst`,
`design_review.rst`).

<img src="runs/attn_engine-routed.png" width="480" alt="attn_engine after detailed routing">

*The routed top level: the strip with the pair-bias bank and the two buffers along the north
edge, the four partitions in a row below it (supply grid not drawn).*

## Status

The design is not signed off. The last whole sign-off run of the top (`runs/signoff-1.rst`,
flow commit `4d9cd08`, RTL of `03e8ce8`) ended in SIGNOFF FAIL.

The partition now routes in detail once: its global-route stage repairs the clock-tree netlist
on the estimate, splitting every net of more than 32 loads, and the detailed route runs to the
router's end on 12 threads (`runs/part-closure-7.rst`, `runs/part-closure-8.rst`). Rebuilt that
way from an empty build folder, droute 5 (flow at `8d7b1a1`) routed to 0 violations in 2 h 51 min,
and its sign-off run (`signoff run signoff/attn_part.toml --record`, flow commit `b0629f3`,
figures in `runs/signoff.csv`) ended in SIGNOFF PASS: routing, DRC, LVS, IR (partition share),
setup (+11.0 ps at SS) and hold (+3.1 ps), slew and capacitance, clocks, equivalence,
gate-level simulation and mutants pass. The project's own floorplan check still fails on the
partition's utilization (60.63%, at most 56%).

The partition's 0.943 ns revision passes sign-off too (`signoff run signoff/attn_part_eco.toml
--record`, flow commit `7ae837d`, `runs/eco.rst`): one ECO round of 417 threshold swaps on
droute 5, with setup +1.3 ps at SS, hold +2.6 ps at FF, IR 0.361% and 68.4 mW at 0.943 ns.

The top has not been routed since the earlier partition flow. On the routed groute 17 (flow
commit `45548e5`, `runs/top-closure-7.rst`) a sign-off run that was stopped for memory passed
routing, LVS, IR (2.34% VDD, 2.32% VSS), rtl, macros, equivalence, bench and gate-level
simulation, with setup (-29.4 ps at SS), hold (-27.2 ps at FF), slew (201 pins) and the clock
checks open. Since then the top's global route estimates M4 and M6 with their extracted
capacitance, clones clock gates over spread flops, keeps hold buffers off the input ports' paths
into clock-gate enables and repairs hold with a 20 ps margin; a swap stage after detailed
routing mends setup and slew by threshold swaps; and the func constraints take setup off the
core scan inputs, which only shift uses, with flat timing proving it on the netlists
(`runs/top-closure-8.rst`). On views of the rebuilt partition's clock tree the top's global
route ends at -10.2 ps of setup and +3.4 ps of hold at FF (groute 23); on views of its routed
database, at -100.7 ps and -16.7 ps (groute 24), with 169 ps of the top's own clock skew
against the worst path inside the output gate.

On views of the signed-off droute 5 the top's global route (groute 25, flow `27dcfc8`,
`runs/top-closure-9.rst`) ended at -23.1 ps of setup on two endpoints (the query buffer's
half select into the port-3 router words) and +16.7 ps of hold, without overflow. Its detailed
route converged slowly (26,439, 6,736 and 5,217 violations after the first three iterations,
2 h 30 min) and was killed for memory in the fourth, beside a sign-off run. The netlist carried
15,734 hold buffers, and 8,662 of their chains end on scan SI pins: the global route's 20 ps
hold margin, set for scan steps between leaves, applied to every step. With a 10 ps margin the
same tree took 2,122 buffers at global route instead of 11,099 (groute 26: setup -27.3 ps,
hold +7.6 ps). Its detailed route (droute 6) had not ended when this was written: 24,813
violations after its first iteration of 29 minutes and 5,758 after its second of 49 minutes.

The RTL is frozen at commit `2b16922`. It gives each partition a reset register of its own and
the bias broadcast a stage for each pair of partitions, and it drops registers that repeated
others (the reasons are in that commit and in `doc/plan.rst`). The partition's RTL is unchanged
since `8cecb6a`.

The first estimate of the engine was about 119,000 cells. The first synthesis gave 83,766 cells
a partition and about 43,900 in the top, 379,000 in all, and the planned size is now 80,000 a
partition and 42,000 in the top (`doc/plan.rst`, Levels). The state slots, the value
accumulator, the state update and the drain are sized by the 896-bit record of a query and do
not scale with the lanes.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Tile pass at most 32,768 cycles (16 lanes) | 32,768 | bench `+test=workload` at `2b16922` |
| Core clock 0.980 ns, setup at SS with 5% OCV, partition | +11.0 ps, passes (part-closure-8, droute 5 after swaps) | partition sign-off |
| Hold at SS and FF, partition | passes, +3.1 ps (part-closure-8, droute 5) | partition sign-off |
| Core clock 0.980 ns, setup, top | -29.4 ps at SS on the routed groute 17 (top-closure-7, sign-off stopped before DRC); +8.1 ps after threshold swaps on the same database (own extraction); -27.3 ps at global route on the signed-off partition's views (groute 26, top-closure-9) | top sign-off; `make top-groute`, `make top-swap` |
| Hold, top | -27.2 ps at FF, 157 endpoints, on the routed groute 17 (top-closure-7); +7.6 ps at FF at global route (groute 26, top-closure-9) | as above |
| Flat timing across the hierarchy (both netlists, every SPEF) | routed groute 17 with the partition of part-closure-6: func setup -109.9 ps slow (a scan input), hold -27.2 ps fast; shift hold -7.6 ps fast, setup met (top-closure-7) | `make flat-timing` |
| Static IR drop within 3% per rail (2.5% at the top, 0.5% in the partition) | partition 0.348% worst rail, passes (part-closure-8, droute 5); top VDD 2.34%, VSS 2.32%, passes on the routed groute 17 (top-closure-7) | sign-off `ir` |
| Partition utilization 53% | 60.63% on droute 5 of part-closure-8, with clock-gate clones, hold buffers and the fanout repair's buffers (at most 56%) | `make part-check`, `make check-part` |
| Outline 1.6:1, long side north; die area at most 190,000 um2 | 550.368 x 343.980 um (1.600), 189,315.6 um2 | `make check-top` |
| Channels between partitions at most 12 um | 10.152 um | `make check-top` |
| SLVT at most 32% of cells | partition 20.1% of cells in its final stage (part-closure-8, droute 5), top 20.8% placed (top-closure-6) | final stage, top placement |
| Size at most 160,000 cells (partition) and 84,000 (top) | partition 77,130 and top passes, buffers and ties aside (signoff-1) | sign-off `size` |
| Detailed routing without violations | partition: 0 after eight iterations, 2 h 51 min on 12 threads, peak 36.6 GB, and sign-off's routing check passes (part-closure-8, droute 5); top: 4,968 after the second iteration on the older floorplan, 3,482 after the second on the new one (top-closure-5) | `make part-route`, sign-off `routing` |
| DRC and LVS clean | partition passes both on droute 5 (part-closure-8); top LVS passes on the routed groute 17, its DRC not run (top-closure-7) | sign-off `drc`, `lvs` |
| Bench passes on RTL and netlists | RTL 6 of 6 tests at each level (`2b16922`); netlists 12 of 12 at each level (signoff-1), partition 12 of 12 on droute 5's netlist (part-closure-8) | sign-off `bench`, `gatesim` |
| Coverage, lines and branches at 90% | top 98.65% and 97.86%, partition 99.44% and 99.53% (`2b16922`) | `make bench` |
| Mutants caught: 85% of 30, 70% of 20 in control logic | top 28 of 30 and 19 of 20 (`2b16922`), partition 28 of 30 and 18 of 20 (part-closure-1) | sign-off `mutants` |
| Scan shift through every chain | partition: 5 of 5 chains on droute 5's netlist (`49df06e`, after the bench stopped taking a false marker in chain 0's unloaded contents); top: on the routed netlists of signoff-1 | `make scan-shift` |
| No control output unknown after reset (four-state) | passes on the RTL (`2b16922`) and on the routed netlists (signoff-1) | `make fourstate` |
| 1.06 GHz (0.943 ns) by timing ECO | partition: SIGNOFF PASS at 0.943 ns, setup +1.3 ps, hold +2.6 ps, IR 0.361%, 68.4 mW, 417 threshold swaps (0.44%) on droute 5 (`runs/eco.rst`, flow `7ae837d`); top: no round, no signed-off base | `make part-eco`, `make signoff-part-eco` |

## What is open

Every open item that a check reports is listed in `signoff/pending` with its figure from the last
sign-off run of its level. The main ones:

- Wire demand of the partition. With the banks on the south edge the router ends with no
  violation, but its second and third iterations took an hour each in the state slots, state
  update and drain under the port band, where M3 reaches 70 to 83% of its tracks from the
  global-route guides, against 35 to 50% between the banks.
- Partition clock. Each clock gate is cloned for every group of at most 16 flops within 20 um,
  so the leaves are short, but the leaves hold about three flops each and a third of the shift
  steps still cross leaves. Hold repair at the tree inserted 2,266 buffers (5,212 before). The
  insertion delay estimated at the tree is 452 ps at the slow corner.
- Top clock. A BUFx16f trunk 20 um above the partitions' edge feeds the four partitions within
  1.5 ps of each other, and the top's own tree is delayed to the mean offset of both corners,
  which leaves the partitions 48 ps early at the slow corner and 27 ps late at the fast one
  after the tree stage. The top's flops are clocked at 929 ps (slow), 14 delay buffers after
  the port, and with 5% OCV on every path that parts at the clock port, hold repair inserted
  5,630 buffers.
  On the routed partition's views, the trunk reaches the partitions after 559 ps at the slow
  corner (13 buffers, from the west-edge port to the row's centre and back), and the top's own
  tree starts at the port behind 11 delay buffers. Paths between the top and a partition share
  only the port, and after global route setup misses by 108.0 ps and hold by 66.4 ps
  (`runs/top-closure-2.rst`). The trunk is now shared up to a tap at the row's centre
  (`runs/top-closure-3.rst`) and balanced at global route (`runs/top-closure-4.rst`).
- Partition slew (`runs/part-closure-8.rst`). Droute 4 missed the slew limit on the 66 loads of
  one net that the estimate read under it, as earlier builds had on nets of 39 and 52 loads. The
  global-route stage now splits every net of more than 32 loads (1,099 buffers in 620 nets), and
  droute 5 passes sign-off's electrical check. The buffers raised utilization from 59.99% to
  60.63%.
- Top clock latency. With the partitions balanced at global route (`runs/top-closure-4.rst`),
  the top's registers are clocked about 700 ps after the port at FF and 1,077 ps at SS. With 5%
  OCV early on one side and late on the other, an input port's hold check opens by about 90 ps
  (`aln_data[200]` into `u_aln_input`: -13.2 ps in the stage's report and -8.5 ps in a probe
  that routed the same database globally again, both after repair), and the worst skew with the
  partitions' insertion counted is 425.0 ps in the trial. Only a shorter tree reduces that.
- Estimate against extraction. The partition's global-route stage repairs on an estimate with
  the fitted capacitance per um (2 to 27% above the platform's) and resistance-aware global
  routing. Its detailed route came out 8.9 ps below that estimate's setup in
  `runs/part-closure-6.rst`, but 41.1 ps below it in droute 4 (`runs/part-closure-8.rst`), where
  threshold swaps then met setup with 136 cells. The top's global route uses the capacitance
  fitted to its routed groute 17 on M4 and M6 (9% and 29% above the platform's,
  `runs/top-closure-7.rst`); no routed top has been built with it yet.
- The top's IR drop now passes sign-off on the routed groute 17 (2.34% VDD, 2.32% VSS against
  2.5%, `runs/top-closure-7.rst`), with little margin left for the revision's higher current.
- The top's sign-off (`runs/top-closure-7.rst`). On the routed groute 17: setup -29.4 ps at SS
  and hold -27.2 ps at FF (scan steps between leaves that parted by 134 ps once routed), 201
  pins over the slew limit (the estimate's capacitance), port-register skew 88.4 ps against
  49 ps (the registers behind the input clock gates come early) and 120.7 ps of clock slew on
  the router's port-3 word registers behind one gate; DRC and mutants did not run. The flow now
  addresses each cause (fitted capacitance, gate clones, held enable cones, 20 ps hold margin,
  swaps after routing), judged so far at global route (groute 21) only. The port-register skew
  has no fix yet. The scan input paths to the far partitions, about 450 um from the west edge,
  no longer carry a func setup check (`runs/top-closure-8.rst`).
- The top's own clock skew. On views of the routed partition (groute 24,
  `runs/top-closure-8.rst`) the worst setup path, inside the output gate, loses 168.8 ps to the
  skew between two of the top's own flops, and the top's clock check read 185.2 ps of skew at SS
  on the routed groute 17 (at most 98 ps). On that path the data alone takes 946.4 ps at the
  tree stage's estimate, against 911.3 ps left by the period, and the two leaves part about
  700 ps down the tree, so 5% OCV on the unshared branches and 58 ps of nominal skew come on
  top. The top's tree is long because its flops are delayed to the partitions' insertion.
- The ECO revision. The partition's revision at 0.943 ns is signed off (SIGNOFF PASS,
  `runs/eco.rst`): round 1 on droute 5 with threshold swaps alone, 417 cells (0.44%), no wire
  changed, setup +1.3 ps at SS and hold +2.6 ps at FF. The same round with the resizer and an ECO
  route (`build/part-eco1`) failed sign-off: one ECO-routed net came out 50 ps long past its
  placement estimate (-12.2 ps), and the ECO route, which holds every other net as special
  wiring, left 25 corner-spacing violations that its router does not check against such wiring.
  A round that needs more than swaps needs an ECO route that checks them. The round reads
  sign-off's SPEF with the clock tree's own slashes escaped (every earlier trial timed the
  gated clock branches without wires), and reads the SDC again after the parasitics, so that
  the port budgets count from the extracted clock arrival. The top has no signed-off base, so it
  has no round, and flat timing has not run on the revision.
- Threshold swaps and registers. `flow/common/vt_swap.tcl` looked cells up by the timer's name,
  which spells bus indices bare while the database escapes them, so the swap stages of both
  levels never swapped a register; droute 5 was built that way. The lookup now goes through the
  timer (commit `a66af7a`), and a rebuild of the partition from this flow swaps registers too,
  so its figures can differ from droute 5's.
- Mutant survivors. In the top, the result stage's inverted gate-ready value
  (`attn_result_stage.sv:164`) changes no output: a SymbiYosys proof of the result stage shows
  gate_ready is 1 wherever it is read. The test-mode reset bypass of a partition reset register
  (`attn_part_reset.sv`) only acts with test_mode high, which no functional test drives. The
  control draw also leaves the output gate's product_valid stuck at 1 (`attn_output_gate.sv:88`).
  It changes only slice 0 of the result assembly in idle cycles, which reaches `res_data` only
  with scan_en or test_mode high. A SymbiYosys check of the result stage with scan_en low and a
  reset of at least 16 cycles, and an argument by hand for the ports, show no functional change;
  that check is not in the repository, and the mutant stays listed. The partition's draw leaves four survivors that no test at the engine's ports can catch. The
  drain's head-slot select (`attn_drain.sv:70`) flips the sign bit of a select index, which
  Verilator cuts to 12 bits, so the mutant simulates exactly like the RTL (four-state simulation
  reads X). The softmax weight-buffer select (`attn_softmax.sv:191`) lets odd-slot queries also
  write buffer 0's key-3 weight, which under the top's fixed schedule lands 9 cycles after the
  even query has read it. The two in the bank write queue's count (`attn_kv_banks.sv:83`, `:84`)
  need more than two queued words, and `make formal` proves that the engine never queues more
  (the sequencer's read pattern and the load router's word pattern are proved on their own, and
  the bound under both). The last three are faults at the partition's own ports that only a
  partition-level bench with schedules the top never issues would catch, and there is none yet.
- Verilator 5.046 misplaces data in the negative-offset indexed part-select that Yosys writes for
  an assignment to a part-select with a signal index. The RTL writes such assignments through
  constant indices, so the RTL as Yosys reads it simulates like the RTL.
- The flow's own SDC mode (scan_en and test_mode free) carries a multicycle path on scan_en in
  the partition and a false path from scan_en and test_mode at the top. Every functional bench
  run asserts that both inputs stay low, and the scan shift bench asserts that scan_en changes
  only while the clock runs at the shift rate.

## Using the repository

Tools that the project needs, as installed on the build machine: `signoff` (the sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`),
Verilator, Python 3 with docutils, and the ASAP7 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command (16 minutes from a clean checkout at `1532e11` beside the partition's synthesis and placement; 29 minutes at `e9a8911` on 3 cores beside the partition's detailed route): tables and cases up to date, reference-model self-test, documents, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the scan-input proof's self-test, the partition flow through placement with its floorplan check, and `signoff run --early` on both levels |
| `make bench` | sign-off of sources, bench, coverage and mutants for both levels |
| `make model-test` | reference-model self-test (`tools/test_model.py`) |
| `make part-place`, `make part-check` | partition synthesis, floorplan, grid, scan, placement, and the floorplan check |
| `make part-cts`, `part-groute`, `part-route`, `part-final`, `part-gds` | partition clock tree, global routing with repair on its estimate, one detailed route to the router's end on 12 threads, extraction with netlist, SPEF and SDC, GDS |
| `make part-swap` | threshold swaps on the routed partition's extraction (in the chain to `part-final`) |
| `make top-place`, `top-cts`, `top-groute`, `top-route`, `top-swap`, `top-final` | top synthesis, partition views, floorplan, grid, placement, clock tree, global and detailed routing, threshold swaps on the routed top's extraction, extraction and GDS |
| `make early` | constraints and taps before routing, on both levels |
| `make signoff` | both levels to GDS and a whole `signoff run` each, then the project's own checks (hours) |
| `make handoff` | GDS, netlists, SPEF (one rule set serves every corner), both modes' SDC, the partition's LEF and Liberty at three corners, and the engine's LEF and Liberty at three corners, in `build/handoff` |
| `make part-eco`, `make top-eco`, `make signoff-eco` | one timing ECO round of each level at 0.943 ns from the signed-off base database, and the revision's sign-off runs; the partition's round stops after its threshold swaps unless `PART_ECO_EDITS=all` lets the resizer and the ECO route follow, and `make part-eco2` runs a second round from the first (the signed-off round ran in `build/part-eco1s`) |
| `make eco-count-selftest` | shows the ECO change count fail on a database with 6% of its cells changed |
| `make scan-proof-selftest` | shows flat timing's proof of the scan-input exception fail on planted inputs |
| `make checks`, `make scan-shift`, `make fourstate` | the project's own checks: floorplans, clock trees, flat timing, scan shift, four-state reset |
| `make formal` | SymbiYosys proofs that the bank write queue never holds more than two words in the engine |

Build results go to `build/`, which is not committed.

## Layout

| Folder | Content |
|---|---|
| `rtl/part`, `rtl/top`, `rtl/common`, `rtl/gen` | RTL of the partition, the top, the wrappers and the generated tables |
| `sim` | simulation models of the SRAM macros and the clock-gate cell |
| `tb` | self-checking top-level testbench |
| `model`, `tools` | reference model, table and case generators, model self-test, the project's own checks |
| `tests/cases` | directed arithmetic cases from the reference model |
| `constraints`, `flow` | SDC of both levels, flow settings and Tcl stages |
| `signoff`, `designs` | sign-off configurations, the locked limits and the open items |
| `runs` | run table and run records |
| `doc` | specification |
