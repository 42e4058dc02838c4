Mutants on the RTL as Yosys reads it
====================================

The first mutant run (``signoff run signoff/attn_engine.toml --only mutants``)
stopped before any mutant, because the RTL as Yosys reads it failed every run
of the bench that passes on the RTL itself.

::

   ERROR mutants      0 of 1 items passed, 350 s
     error run: with no mutant on, run test=workload,seed=1 of attn_tb does not pass
     on the RTL as Yosys reads it: BENCH FAIL workload: result mismatch, tile 0 round 0
     query 0 (line 0 pos 0) head 0 state beat 0 at cycle 2777: acc[0] 8448/-8576 ...

Cause
-----

Four places in the RTL assigned to a part-select with a signal index, for
example ``step_rd_addr[8*bank+:8]`` in the sequencer. Yosys writes such an
assignment as a select with a negative offset and a mask
(``_379_[$signed(_083_) +: 32]`` with ``_083_ = -{bank, 3'h0}``), and
Verilator 5.046 places the data of a negative-offset select wrongly; it warned
about all 16 such sites (SELRANGE). A small case shows it: an 8-bit value read
as ``data[$signed(shift) +: 32]`` for shift 0, -8, -16 and -24 gives the
byte in four places in Icarus and in one place in Verilator. Keeping every
module as RTL except the sequencer reproduced the exact failing numbers; the
sequencer then fetched wrong bank rows, so every state record was wrong.

Fix
---

The four assignments (sequencer read addresses, softmax alpha, reciprocal
buffer, decoder tile mask) are written as a loop over constant indices, which
is the same logic and reads the same in every tool. Reads with a
non-negative offset are unaffected.

After
-----

===========================  ==================  ===================
Check                        before              after
===========================  ==================  ===================
bench on the RTL             6 of 6 pass         6 of 6 pass
bench on the Yosys-read RTL  0 of 6 pass         6 of 6 pass
mutants, all modules         not judged          28 of 30 (93.3%)
mutants, control logic       not judged          19 of 20 (95%)
===========================  ==================  ===================

The run took 850 s on 8 threads. Survivors: a misordered K/V packet written
instead of dropped (``attn_packet_decoder.sv:205``, ``kv_drop`` stuck at 0),
the value after ``gate_ready <= 1'b0`` inverted (``attn_result_stage.sv:164``)
and ``product_valid`` stuck at 1 (``attn_output_gate.sv:88``). Three further
mutants were proved to change no output.
