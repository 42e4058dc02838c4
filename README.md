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

<img src="runs/attn_engine-placed.png" width="480" alt="attn_engine after global placement">

*The top level after global placement: the strip with the pair-bias bank and the two buffers along
the north edge, the four partitions in a row below it.*

## Status

The design is not signed off. The RTL is frozen at commit `03e8ce8`: the RTL of both levels and
the bench have not changed since, and later work goes into the flow. Both levels are synthesized
at full size and placed, and both have clock trees. The partition is routed globally without
overflow, but its first detailed route left 41,147 violations after a 71-minute first pass and was
killed by the out-of-memory handler in its second, so neither level has a routed database, GDS or
a whole `signoff run` yet (`runs/part-route.rst`). The top, on views of the globally routed
partition, routes globally without overflow, and its first detailed-route pass left 25,160
violations after 92 minutes (`runs/top-route.rst`). Partition figures come from the flow run recorded in
`runs/part-route.rst` (RTL of `d8ff5be`, flow of `3f2519e`). Bench, coverage and mutant figures
come from `signoff run --only design,bench,coverage,mutants` on the top at `03e8ce8`.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Tile pass at most 32,768 cycles (16 lanes) | 32,768 | bench `+test=workload` |
| Core clock 0.980 ns, slow corner, 5% OCV, partition | WNS -27.2 ps, TNS -230.2 ps at global route (clock tree built) | runs/part-route.rst |
| Hold, fast corner, partition | -71.7 ps at global route | runs/part-route.rst |
| Core clock 0.980 ns, top | +0.4 ps at global route after repair, with views of an untimed partition | runs/top-route.rst |
| Partition utilization 53% | 53.20% placed | `make part-check` |
| Outline 1.6:1, long side north | 550.368 x 343.980 um (1.600) | `make top-floorplan`, `tools/check_top.tcl` |
| Channels between partitions at most 12 um | 10.152 um | `tools/check_top.tcl` |
| SLVT at most 32% of cells | partition 22.6% placed, top 22.1% placed | `make part-check`, `tools/check_top.tcl` |
| Planned size: partition 52,000 cells (x1.5), top 30,000 (x1.5) | partition 83,678, top 43,429 synthesized | `make part-synth`, `make top-synth` |
| Bench passes on RTL (6 runs) | 6 of 6 pass (10 of 10 items) | `make bench` |
| Coverage, lines and branches at 90% | top 99.18% and 98.57%, partition 99.44% and 99.53% | `make bench` |
| Mutants caught: 85% of 30, 70% of 20 in control logic | 29 of 30, 19 of 20; the same two survivors | `signoff run --only mutants` at `03e8ce8` |
| Scan chains of at most about 2,000 flops | partition 5 of 1,956; top 6 of 1,686 or 1,687 and one reg_clk chain of 96 | `make part-check`, `make scan-shift` on placed netlists |
| Scan shift through every chain | passes on the placed netlists of both levels | `make scan-shift` |
| No control output unknown after reset (four-state) | passes on the RTL and on the synthesized top with the placed partition | `make fourstate` |
| Detailed routing, DRC, LVS, IR drop, power, flat timing | not reached: the partition's detailed route did not finish | runs/part-route.rst |

## What is open

- The partition synthesizes to 83,678 cells against the planned 26,000 and the specification's
  52,000 (1.5 times allowed). The four state records, the value accumulator and the drain
  dominate. `signoff/pending` lists it.
- The partition's detailed route does not converge in the time of a flow run: 41,147 violations
  after the first pass (71 minutes, 30 GB on 8 threads), and the second pass was killed for memory
  at 34 GB while the top's flow ran beside it. Until it routes, neither level has GDS, extracted
  timing, IR drop, DRC, LVS or a whole sign-off run, and the flat timing, clock and scan checks
  have run only on placed databases.
- In the partition, the flops behind one clock gate of a state slot are spread over up to 80 um,
  and the tree gives each gate leaf nets of that size. With global-route parasitics their clock
  slew reached 357 ps and scan steps into them failed hold by up to 91.7 ps, which hold repair
  cannot mend. Smaller register clusters did not help (hold -104.9 ps); keeping each gate's flops
  together is the next step.
- The top's tree spreads its registers' clock arrivals over 187 ps, which costs about one hold
  buffer for each scan step. Its hold repair at global route did not finish and is left to the
  clock tree and the routed database.
- Both levels miss 0.943 ns (ECO revision) at placement; figures are in the run records.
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

Every open item that a check reports is listed in `signoff/pending` with its figure.

## Using the repository

Tools that the project needs, as installed on the build machine: `signoff` (the sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`),
Verilator, Python 3 with docutils, and the ASAP7 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command (39 minutes from a clean checkout on 15 cores at `a55fda0`, beside other runs): tables and cases up to date, reference-model self-test, documents, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition flow through placement with its floorplan check, and `signoff run --early` on both levels |
| `make bench` | sign-off of sources, bench, coverage and mutants for both levels |
| `make model-test` | reference-model self-test (`tools/test_model.py`) |
| `make part-place`, `make part-check` | partition synthesis, floorplan, grid, scan, placement, and the floorplan check |
| `make part-cts`, `part-groute`, `part-route`, `part-final`, `part-gds` | partition clock tree, global and detailed routing, extraction with netlist, SPEF and SDC, GDS |
| `make top-place`, `top-cts`, `top-route`, `top-final` | top synthesis, partition views, floorplan, grid, placement, clock tree, routing, GDS |
| `make early` | constraints and taps before routing, on both levels |
| `make signoff` | both levels to GDS and a whole `signoff run` each, then the project's own checks (hours) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff` |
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
