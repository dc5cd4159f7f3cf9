# DESIGN
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK := RM_IHPSG13_2P_256x32_c2_bm_bist

export DESIGN_NAME = hpu_slice
export DESIGN_NICKNAME = hpu_slice
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = \
  $(PROJECT_ROOT)/rtl/common/hpu_pkg.sv \
  $(PROJECT_ROOT)/rtl/common/hpu_sync.sv \
  $(PROJECT_ROOT)/rtl/common/hpu_reset_sync.sv \
  $(PROJECT_ROOT)/rtl/common/hpu_clock_gate.sv \
  $(PROJECT_ROOT)/rtl/common/hpu_bank.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/hpu_slice.sdc
export FLOW_SDC_FILE = $(PROJECT_ROOT)/constraints/hpu_slice_flow.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/hpu_slice_shift.sdc

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(BANK).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(BANK).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(BANK)_slow_1p08V_125C.lib

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/lib/$(BANK)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_VIEWS)/lib/$(BANK)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

export NUM_CORES = 6
export SLICE_BUILD = $(PROJECT_ROOT)/build/hpu_slice

# The platform's value carries its own quotes, which break the Tcl copy of these settings that the stages read.
export REMOVE_CELLS_FOR_LEC = bondpad_70* sg13g2*

# SYNTHESIS
# The slow corner's Liberty maps the logic, and ABC aims at the 6.0 ns of logic that a 7.30 ns stage leaves
# after uncertainty, clock-to-output, setup and OCV. Synthesis is flat, since the SDC and sign-off name leaf
# pins only, and flops and banks keep their hierarchical names.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 6000
export SYNTH_MEMORY_MAX_BITS = 4096

# FLOORPLAN
# Sizes are derived in the floorplan notes. The die and core sit on the 0.48 x 0.42 um track grid and the
# core height is a whole number of 3.78 um rows.
export DIE_AREA = 0 0 1154.88 1005.48
export CORE_AREA = 10.08 11.34 1144.80 994.14
export STRIP_WIDTH = 419.52
export BANK_CHANNEL = 100
export BANK_PAIR_GAP = 40
export BANK_PIN_KEEPOUT = 7.56
export BANK_SIDE_HALO = 1.92
export PIN_LAYER_VERTICAL = Metal4
export PIN_PITCH = 0.96
export TIE_SEPARATION = 4.8
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# SCAN
export SCAN_CORE_CHAINS = 3
export SCAN_TDC_CHAINS = 1

# POWER
export RAIL_WIDTH = 0.44
export TOP_STRAP_WIDTH = 2.2
export TOP_STRAP_PITCH = 50.4
export TOP_STRAP_OFFSET = 25.2
export BANK_STRAP_WIDTH = 2.0
export BANK_STRAP_PITCH = 24.0
export BANK_STRAP_OFFSET = 3.0

# PLACEMENT
export PLACE_DENSITY = 0.60
