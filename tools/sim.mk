# Netlist simulations

PYTHON ?= python3
SIM_BUILD ?= build/sim
SIM_THREADS ?= 3
PART_NETLIST ?= build/part/final.v
TOP_NETLIST ?= build/top/final.v

.PHONY: scan-shift scan-shift-part scan-shift-top fourstate fourstate-rtl fourstate-netlist formal bench-lanes

# Scan shift through every chain
# The top's run also shifts the partition's chains through its four copies. The two runs go one
# after the other to keep to SIM_THREADS.
scan-shift:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-part
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-top

scan-shift-part:
	$(PYTHON) tools/scan_shift.py --top $(PART_NETLIST) --chains 5 --threads $(SIM_THREADS) \
	  --out $(SIM_BUILD)/scan-part

scan-shift-top:
	$(PYTHON) tools/scan_shift.py --top $(TOP_NETLIST) --part $(PART_NETLIST) --chains 27 \
	  --threads $(SIM_THREADS) --out $(SIM_BUILD)/scan-top

# Four-state reset check, on the RTL and then on the netlists
fourstate: fourstate-rtl fourstate-netlist

fourstate-rtl:
	$(PYTHON) tools/fourstate.py --out $(SIM_BUILD)/fourstate-rtl

fourstate-netlist: fourstate-rtl
	$(PYTHON) tools/fourstate.py --netlist $(TOP_NETLIST) --part $(PART_NETLIST) --out $(SIM_BUILD)/fourstate-netlist

# Proofs that the bank write queue never holds more than two words in the engine
# The sequencer's read pattern and the load router's word pattern are proved on their own, and
# the queue bound is proved under both.
formal:
	tools/formal/run.sh $(SIM_BUILD)/formal

# Partition testbench at 12, 16 and 20 lanes
# The C++ is compiled without optimization, which builds in under half the time, and each run
# still takes seconds. The only latches are the enable latches of the clock-gate cell model. The
# widths build one after the other to keep to SIM_THREADS, and the 12-lane build stays in
# BENCH_LANES_DIR with the others beside it.
BENCH_LANES_DIR ?= build/sim/bench-lanes
BENCH_LANES_WIDTHS ?= 12 16 20
BENCH_LANES_RUNS := spacing workload
BENCH_LANES_PART ?= rtl/part/*.sv

bench-lanes:
	@failed=""; \
	for lanes in $(BENCH_LANES_WIDTHS); do \
	  dir=$(BENCH_LANES_DIR); \
	  if [ $$lanes != 12 ]; then dir=$$dir-$$lanes; fi; \
	  mkdir -p $$dir; \
	  echo "bench-lanes: building $$lanes lanes in $$dir"; \
	  start=$$(date +%s); \
	  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-LATCH -j $(SIM_THREADS) \
	      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module attn_part_tb -GLANES=$$lanes -Mdir $$dir -o bench \
	      rtl/common/attn_clock_gate.sv rtl/common/attn_sram_256x128.sv rtl/gen/attn_exp_table.sv \
	      $(BENCH_LANES_PART) sim/fakeram_256x128.v sim/ICGx1_ASAP7_75t_L.v tb/attn_tb_model_pkg.sv \
	      tb/attn_part_tb.sv > $$dir/build.log 2>&1; then \
	    tail -n 20 $$dir/build.log; \
	    failed="$$failed build-$$lanes"; \
	    continue; \
	  fi; \
	  echo "bench-lanes: built $$lanes lanes in $$(( $$(date +%s) - start )) s"; \
	  seed=1; \
	  for run in $(BENCH_LANES_RUNS); do \
	    log=$$dir/$$run.log; \
	    $$dir/bench +test=$$run +seed=$$seed 2>&1 | tee $$log; \
	    if grep -q "BENCH FAIL" $$log || ! grep -qx "BENCH PASS" $$log; then failed="$$failed $$run-$$lanes"; fi; \
	    seed=$$((seed + 1)); \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-lanes: failed:$$failed"; exit 1; fi; \
	echo "bench-lanes: every run passed"
