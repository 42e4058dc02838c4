# Netlist simulations

PYTHON ?= python3
SIM_BUILD ?= build/sim
SIM_THREADS ?= 3
PART_NETLIST ?= build/part/final.v
TOP_NETLIST ?= build/top/final.v

.PHONY: scan-shift scan-shift-part scan-shift-top fourstate fourstate-rtl fourstate-netlist formal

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
