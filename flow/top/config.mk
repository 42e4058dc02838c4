# Engine top synthesis

export DESIGN_NAME = attn_engine
export DESIGN_NICKNAME = attn_engine
export PLATFORM = asap7

ENGINE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# Sources
export VERILOG_FILES = $(sort $(wildcard $(ENGINE_ROOT)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(ENGINE_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(ENGINE_ROOT)/rtl/gen/*.sv)) \
                       $(ENGINE_ROOT)/build/top/attn_part_ports.sv
export SDC_FILE = $(ENGINE_ROOT)/constraints/attn_engine.sdc
export SYNTH_HDL_FRONTEND = slang

# Keep the partition a black box, because it is placed as a hardened macro. It is read as its port
# list alone, cut from its source by the make step, so that its body never stops this synthesis.
export SYNTH_BLACKBOXES = attn_part
export SYNTH_CANONICALIZE_TCL = $(ENGINE_ROOT)/flow/top/synth_canonicalize.tcl

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Map at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 980

# Map adders and multipliers through ABC, because the stock full-adder map is slower at this clock
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Keep every module, so that area reports by module and synchronizer names survive
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Exclude DFFHQx4, which has no scan twin, so every flop maps to a DFFHQN that is swapped to SDFH.
# The platform assigns this list after the design, so the assignment is an override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

export NUM_CORES = 4
