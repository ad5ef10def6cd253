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
export SUBCARRIER_LEF = $(firstword $(wildcard $(SUBCARRIER_VIEWS)/*.lef))
export SUBCARRIER_LIB_SLOW = $(firstword $(wildcard $(SUBCARRIER_VIEWS)/*SS*.lib))
export SUBCARRIER_LIB_TYPICAL = $(firstword $(wildcard $(SUBCARRIER_VIEWS)/*TT*.lib))
export SUBCARRIER_LIB_FAST = $(firstword $(wildcard $(SUBCARRIER_VIEWS)/*FF*.lib))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SUBCARRIER_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(SUBCARRIER_LIB_SLOW)

# Until the partition views are built, its RTL stands in as a black box for
# the early checks. The delay line SRAM library only lets that RTL elaborate.
ifeq ($(SUBCARRIER_LIB_SLOW),)
export VERILOG_FILES += $(addprefix $(PROJECT_DIR)/rtl/, \
  cpr_sine_table_pkg.sv \
  cpr_sram_256x128.sv \
  cpr_pilot_correlator.sv \
  cpr_atan.sv \
  cpr_delay_line.sv \
  cpr_sincos.sv \
  cpr_interpolator.sv \
  cpr_derotator.sv \
  cpr_subcarrier.sv)
export SYNTH_BLACKBOXES = cpr_subcarrier
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
endif

# synthesis at the slow corner, mapped for delay
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0

# floorplan, read by the stage scripts and the floorplan check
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
