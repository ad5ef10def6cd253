PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = cpr_group
export DESIGN_NICKNAME = cpr_group
export PLATFORM = asap7

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  cpr_pkg.sv \
  cpr_sync.sv \
  cpr_reset_sync.sv \
  cpr_handshake.sv \
  cpr_clock_gate.sv \
  cpr_sram_256x64.sv \
  cpr_input_stage.sv \
  cpr_unwrap.sv \
  cpr_fit.sv \
  cpr_freq_track.sv \
  cpr_output_stage.sv \
  cpr_core_config.sv \
  cpr_monitor.sv \
  cpr_ring_node.sv \
  cpr_group.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/cpr_group/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888

# partition views and monitor SRAMs
SUBCARRIER_VIEWS ?= $(PROJECT_DIR)/build/cpr_subcarrier/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SUBCARRIER_VIEWS)/cpr_subcarrier.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(SUBCARRIER_VIEWS)/cpr_subcarrier_SS.lib

# synthesis at the slow corner, mapped for delay
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# keeps the active registers apart, one beside each pin it drives
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/cpr_group/synth_keep.tcl
export ABC_AREA ?= 0

# floorplan, read by the stage scripts and the floorplan check
# The spine height is a minimum. It grows where four partitions and their
# channels need a wider die than twice the height.
export SPINE_HEIGHT = 56.0
export CHANNEL_MIN = 6.0
export CHANNEL_MAX = 12.0
export SRAM_GAP = 20.0
export SRAM_HALO = 2.0
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export SUPPLY_LAYERS = M8 M9
export RESERVED_M7 = u_subcarrier2 u_subcarrier3
export SCAN_CHAINS = 17
export PLACE_DENSITY = 0.60
