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

The design is not signed off. Both levels have a routed database, GDS and a whole `signoff run`,
and both runs fail (`runs/signoff-1.rst`). Detailed routing stops after the router's first
iteration, so both layouts still carry the router's violations, which sign-off's routing, DRC and
LVS checks report. The figures below come from flow commit `4d9cd08` (RTL of `03e8ce8`) and the
sign-off runs `signoff run signoff/attn_part.toml --record` and `signoff run
signoff/attn_engine.toml --record` on its databases, recorded in `runs/signoff.csv`.

The RTL is frozen at commit `8cecb6a`. The only change since `03e8ce8` is a simulation-only guard
on the bench assertion in the bias bank; both levels' synthesized netlists are unchanged by it.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Tile pass at most 32,768 cycles (16 lanes) | 32,768 | bench `+test=workload` |
| Core clock 0.980 ns, setup at SS with 5% OCV, partition | WNS -100.2 ps, 129 of 20,202 endpoints | partition sign-off |
| Hold at SS and FF, partition | -53.6 ps at SS, -67.8 ps at FF (58 endpoints) | partition sign-off |
| Core clock 0.980 ns, setup, top | WNS -175.5 ps, 16 endpoints | top sign-off |
| Hold, top | -135.4 ps at FF, 2,554 endpoints | top sign-off |
| Flat timing across the hierarchy (both netlists, every SPEF) | func: setup -390.0 ps slow, hold -193.4 ps fast; shift: hold -92.0 ps fast | `make flat-timing` |
| Static IR drop within 3% per rail (2% at the top, 1% in the partition) | top VDD 2.395%, VSS 3.229%; partition 0.260% | sign-off `ir` |
| Partition utilization 53% | 53.20% placed, 56.15% routed (repair and hold buffers; at most 56%) | `make check-part` |
| Outline 1.6:1, long side north | 550.368 x 343.980 um (1.600) | `make check-top` |
| Channels between partitions at most 12 um | 10.152 um | `make check-top` |
| SLVT at most 32% of cells | partition 21.2% routed, top 22.1% placed | `make check-part`, `make check-top` |
| Planned size: partition 52,000 cells (x1.5), top 30,000 (x1.5) | partition 77,130 and top passes, buffers and ties aside | sign-off `size` |
| DRC and LVS clean | partition 10 of 13 DRC rules and 1,749 shorts; top in `runs/signoff-1.rst` | sign-off `drc`, `lvs` |
| Bench passes on RTL and netlists | RTL 10 of 10; netlists 12 of 12 at each level (the partition after the assertion fix, `--only gatesim`) | sign-off `bench`, `gatesim` |
| Coverage, lines and branches at 90% | top 99.18% and 98.57%, partition 99.44% and 99.53% | `make bench` |
| Mutants caught: 85% of 30, 70% of 20 in control logic | 29 of 30, 19 of 20; the same two survivors | sign-off `mutants` |
| Scan shift through every chain | passes on the routed netlists of both levels | `make scan-shift` |
| No control output unknown after reset (four-state) | passes on the RTL and on the routed netlists | `make fourstate` |

## What is open

Every open item that a check reports is listed in `signoff/pending` with its figure. The main ones:

- Detailed routing. The router's first iteration leaves 41,135 violations in the partition and
  25,155 in the top; a second iteration of the partition's earlier route ran as slowly as the
  first. The partition's violations crowd the upper half of the logic column, between the upper
  banks and the north pins, where cell density is no higher than elsewhere but the wiring is
  densest. Lowering that wire demand by the floorplan is the next step.
- Partition clock. The flops behind one clock gate of a state slot are spread over up to 80 um,
  so their leaf nets reach 398 ps of clock slew (at most 60 ps) and the scan steps into them miss
  hold. Keeping each gate's flops together is the next step.
- Top clock. The top's tree was balanced against a partition insertion of 416 ps at the slow
  corner, taken from the globally routed partition. The routed partition gives 453.6 ps slow and
  334.2 ps fast, so the partitions now clock 9 to 85 ps after the top's registers at the slow
  corner and 35 to 138 ps after them at the fast one. With the scan steps between the result
  FIFOs and the router, this gives the top's hold misses and its port-register skew.
- The top was placed, given its tree and routed with views of the globally routed partition. The
  routed partition's LEF differs on the threshold-implant obstructions, which the `macros` check
  reports. The stages follow their inputs' content, so a clean `make signoff` rebuilds the top
  from placement on the routed partition's views.
- The `rtl` check cannot match 17 registers of the top's line scoreboard and sequencer with the
  RTL. step_sel is the same bit as step_slot[0] in the RTL, and synthesis keeps one of them. Both
  gate-level simulations pass.
- Setup misses at both levels come from the final extraction (the partition was at -27.2 ps at
  global route). No timing repair runs on the routed databases yet.
- The top's IR drop is 2.395% on VDD and 3.229% on VSS against its 2% share, worst at the query and
  gate buffers.
- Both levels miss 0.943 ns (ECO revision).
- Two mutants survive the bench. An inverted gate-ready value in the result stage
  (`attn_result_stage.sv:164`) only delays an output beat by a cycle under backpressure, which the
  specification leaves free; a bounded check of the result stage showed that delay. A stuck
  product-valid in the output gate (`attn_output_gate.sv:88`) only differs after a reset shorter
  than the gate pipeline, which the specification's minimum reset rules out; a bounded check of 22
  steps found no difference, and the unbounded proof did not finish.
- Verilator 5.046 misplaces data in the negative-offset indexed part-select that Yosys writes for
  an assignment to a part-select with a signal index. The RTL writes such assignments through
  constant indices, so the RTL as Yosys reads it simulates like the RTL.
- The flow's own SDC mode (scan_en and test_mode free) carries a multicycle path on scan_en in
  the partition and a false path from scan_en and test_mode at the top. Every functional bench
  run asserts that both inputs stay low, and the scan shift bench asserts that scan_en changes
  only while the clock runs at the shift rate.
- The die outline for the locked limits is 550.368 x 343.980 um (189,315.6 um2), from the top
  floorplan at 53% partition utilization and 1.6:1.

## Using the repository

Tools that the project needs, as installed on the build machine: `signoff` (the sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`),
Verilator, Python 3 with docutils, and the ASAP7 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command (37 minutes from a clean checkout on 15 cores at `d76567e`, beside other runs): tables and cases up to date, reference-model self-test, documents, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition flow through placement with its floorplan check, and `signoff run --early` on both levels |
| `make bench` | sign-off of sources, bench, coverage and mutants for both levels |
| `make model-test` | reference-model self-test (`tools/test_model.py`) |
| `make part-place`, `make part-check` | partition synthesis, floorplan, grid, scan, placement, and the floorplan check |
| `make part-cts`, `part-groute`, `part-route`, `part-final`, `part-gds` | partition clock tree, global and detailed routing, extraction with netlist, SPEF and SDC, GDS |
| `make top-place`, `top-cts`, `top-groute`, `top-route`, `top-final` | top synthesis, partition views, floorplan, grid, placement, clock tree, global and detailed routing, extraction and GDS |
| `make early` | constraints and taps before routing, on both levels |
| `make signoff` | both levels to GDS and a whole `signoff run` each, then the project's own checks (hours) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff` (written from the databases of `runs/signoff-1.rst`) |
| `make checks`, `make scan-shift`, `make fourstate` | the project's own checks: floorplans, clock trees, flat timing, scan shift, four-state reset |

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
