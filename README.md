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

The design is not signed off. Both levels are synthesized and placed at full size; neither is
routed. The RTL is not frozen. Bench and mutant figures come from commit `bf5d260`; partition placement figures
come from a clean CI run at commit `1c877a3`, and the top's from the flow files committed at `164633a`.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Tile pass at most 32,768 cycles (16 lanes) | 32,768 | bench `+test=workload` under `make bench` |
| Core clock 0.980 ns, slow corner, 5% OCV, partition | WNS +4.2 ps, TNS 0 after placement (ideal clock) | `make part-ci` at `1c877a3`, runs/part-place.rst |
| Core clock 0.980 ns, top | WNS +1.4 ps, TNS 0 after placement (ideal clock) | `make top-place` with the flow of `164633a`, runs/top-place.rst |
| 0.943 ns (ECO revision), reported beside it | partition -32.8 ps, top -35.6 ps | same runs |
| Partition utilization 53% | 52.93% placed | `make part-check` at `1c877a3` |
| Outline 1.6:1, long side north | 550.80 x 344.25 um (1.600) | `make top-floorplan` |
| Channels between partitions at most 12 um | 10.10 um | `make top-floorplan` |
| SLVT at most 32% of cells | partition 22.9% (`1c877a3`), top 19.5% of placed cells | placed databases |
| Planned size: partition 52,000 cells (x1.5), top 30,000 (x1.5) | partition 83,677, top 43,156 synthesized | `make part-synth`, `make top-synth` at `164633a` |
| Bench passes on RTL (6 runs) | 6 of 6 pass | `make bench` |
| Mutants caught: 85% of 30, 70% of 20 in control logic | 29 of 30, 19 of 20; two survivors | `make mutants` at `7b9ddfa` |
| Scan chains of at most about 2,000 flops | partition 4 chains of 2,445; top 3 clk chains of 3,372 and one reg_clk chain of 96 | `make part-check`, `make top-place` |
| Routing, DRC, LVS, IR drop, power, hold at the fast corner | not run yet | |

## What is open

- Both levels meet 0.980 ns after placement with an ideal clock (partition +4.2 ps, top +1.4 ps)
  and miss 0.943 ns (partition -32.8 ps in the state update's operand select, top -35.6 ps).
- The partition synthesizes to 83,677 cells against the planned 26,000 and the specification's
  52,000 (1.5 times allowed), and the top to 43,156 against 15,000 planned and 30,000 in the
  specification. The four state records, the value accumulator and the result buffers dominate.
- Two mutants survive the bench. An inverted gate-ready value in the result stage
  (`attn_result_stage.sv:164`) only delays an output beat by a cycle under backpressure, which the
  specification leaves free; a bounded check of the result stage showed that delay. A stuck
  product-valid in the output gate (`attn_output_gate.sv:88`) only differs after a reset shorter
  than the gate pipeline, which the specification's minimum reset rules out; a bounded check of 22
  steps found no difference, and the unbounded proof did not finish.
- Verilator 5.046 misplaces data in the negative-offset indexed part-select that Yosys writes for
  an assignment to a part-select with a signal index. The RTL writes such assignments through
  constant indices, so the RTL as Yosys reads it simulates like the RTL.
- The partition's four scan chains hold 2,445 flops each and the top's three clk chains 3,372; more
  chains need more scan ports at both levels.
- The flow's own SDC mode (scan_en and test_mode free) carries a multicycle path on scan_en in
  the partition and a false path from scan_en and test_mode at the top; no proof or assertion
  stands behind them yet. Sign-off modes hold both inputs by case analysis instead.
- Clock trees, routing, GDS, the hand-off views, the full sign-off and the ECO revision have not
  been started.

Every open item that a check reports is listed in `signoff/pending` with its figure.

## Using the repository

Tools that the project needs, as installed on the build machine: `signoff` (the sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`),
Verilator, Python 3 with docutils, and the ASAP7 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 40 minutes from a clean checkout on 15 cores): tables and cases up to date, reference-model self-test, documents, `signoff run --only lock,design,bench,mutants` on both levels, the partition flow through placement with its floorplan check, and `signoff run --early` on both levels |
| `make bench` | sign-off of sources, bench and mutants for both levels |
| `make model-test` | reference-model self-test (`tools/test_model.py`) |
| `make part-place`, `make part-check` | partition synthesis, floorplan, grid, scan, placement, and the floorplan check |
| `make top-place` | top synthesis, partition views, floorplan, grid, placement |
| `make early` | constraints and taps before routing, on both levels |

Build results go to `build/`, which is not committed.

## Layout

| Folder | Content |
|---|---|
| `rtl/part`, `rtl/top`, `rtl/common`, `rtl/gen` | RTL of the partition, the top, the wrappers and the generated tables |
| `sim` | simulation models of the SRAM macros and the clock-gate cell |
| `tb` | self-checking top-level testbench |
| `model`, `tools` | reference model, table and case generators, model self-test, floorplan check |
| `tests/cases` | directed arithmetic cases from the reference model |
| `constraints`, `flow` | SDC of both levels, flow settings and Tcl stages |
| `signoff`, `designs` | sign-off configurations, the locked limits and the open items |
| `runs` | run table and run records |
| `doc` | specification |
