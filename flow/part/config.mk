# Attention partition synthesis

PART_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# design
export DESIGN_NAME = attn_part
export DESIGN_NICKNAME = attn_part
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PART_REPO)/rtl/part/*.sv)) \
                       $(sort $(wildcard $(PART_REPO)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PART_REPO)/rtl/gen/*.sv))
export SDC_FILE = $(PART_REPO)/constraints/attn_part.sdc
export ABC_CLOCK_PERIOD_IN_PS = 980
export NUM_CORES = 4

# bank macros, one typical view serving both corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# The first Vt named maps the flops and tie cells, so LVT leads. The stock adder map
# (FAx1, HAxp5) and Yosys's own ABC pass gave slow multipliers at this period.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=

# Keep DFFHQx4 out of the netlist because it has no scan twin. The platform assigns
# DONT_USE_CELLS after this file, so the list is set with override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
