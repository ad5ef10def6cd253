export DESIGN_NAME = cpr_subcarrier
export PLATFORM = asap7

include $(PROJECT_ROOT)/flow/cpr_subcarrier/rtl.mk
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES ?= $(addprefix $(RTL_DIR)/,$(CPR_SUBCARRIER_RTL))
export SDC_FILE = $(PROJECT_ROOT)/constraints/cpr_subcarrier/flow.sdc

# delay line banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# each lane's quarter-wave sine table is a ROM of up to 2048 x 11 bits at
# COEF_WIDTH 12, which is mapped to gates, not to a macro.
export SYNTH_MEMORY_MAX_BITS = 32768

# the stock full-adder map and the generic ABC pass gave slow carry chains at
# this size, so adders are left to the final ABC mapping.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# the top routes M7 over the partition
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
