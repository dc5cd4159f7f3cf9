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
export BANK_SIDE_HALO = 3.84
export BANK_EDGE_HALO = 1.0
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
# Beyond the first 40 um of each lane channel global placement may fill 40% of the sites.
export PLACE_DENSITY = 0.60
export CHANNEL_MOUTH = 40
export CHANNEL_DENSITY = 40
export DETOUR_BUFFER_LENGTH = 200
export DETOUR_BUFFER = sg13g2_buf_8

# CHAINS
# Chains follow a serpentine over bands of eight rows.
export SCAN_BAND_ROWS = 8

# CTS
# The kit's fanout limit of 8 binds clock nets too, so leaves are clusters of eight and the root gets
# repeaters every 100 um. CTS_ARGS replaces the separate settings, so it repeats them.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_ROOT_BUF) -repair_clock_nets
# The banks' clock pins run this much ahead of the registers' mean arrival, for the macro's input hold.
export BANK_CLOCK_LEAD = 0.40
# The specification's 0.6 ns within a slice, less 100 ps, since the taps come in steps of about 0.1 ns.
export CORE_SKEW_LIMIT = 0.50
export BANK_CLOCK_BUFFER = sg13g2_buf_8
# First estimate of a bank buffer's delay, and the delay of each micrometre of its wire, in ns.
export BANK_TAP_DELAY = 0.15
export BANK_TAP_WIRE_DELAY = 0.0004
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.08

# RESETS
# The core_clk flops are reset from their synchroniser's distribution register and the tdc_clk flops from
# the rst_n port. Each source drives a tree of up to eight loads a buffer, with a strong buffer at its root.
export RESET_SOURCES = u_core_reset_sync rst_n
export RESET_TREE_FANOUT = 8
export RESET_TREE_ROOT = sg13g2_buf_16
export RESET_TREE_BRANCH = sg13g2_buf_8
export RESET_TREE_LEAF = sg13g2_buf_4

# ROUTING
# Metal2 carries the cells' pin access and is the first layer to crowd, so it keeps the most room at
# global route. Nets between two bands beyond a bank must detour around the column, and with 0.65, 0.5
# and 0.15 global route left them over the banks (224 to 345 overflows); 0.4, 0.3 and 0.1 route without
# overflow. The placement's congestion probe uses the same values.
export ROUTE_ADJUST_METAL2 = 0.4
export ROUTE_ADJUST_METAL3 = 0.3
export ROUTE_ADJUST_UPPER = 0.1
export ROUTE_SETUP_MARGIN = 0.15
export ANTENNA_ITERATIONS = 5
export DETAILED_ROUTE_ITERATIONS = 64
# Filler only, since decap cells break Metal1 spacing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# Sign-off's extraction: the kit's nominal rules, its own via resistances in ohms, and capacitance scaled
# for the slow and fast corners.
export EXTRACT_CUT_RESISTANCE = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export EXTRACT_SCALE_SLOW = 1.12
export EXTRACT_SCALE_TYP = 1.0
export EXTRACT_SCALE_FAST = 0.88

# ECO
# Repair rounds on the routed slice run on extracted parasitics at sign-off's three corners.
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_VIEWS)/lib/$(BANK)_typ_1p20V_25C.lib
export ECO_CORNERS = slow typ fast
export ECO_ROUNDS = 3
# A bank buffer with no later tree net near it gets pads of this buffer in front, each taken as this delay.
export CLOCK_PAD_BUFFER = sg13g2_buf_4
# The leaf buffer that a register clock pin left on a trunk net gets, the tree's leaf master.
export CTS_LEAF_BUFFER = sg13g2_buf_8
export CLOCK_PAD_DELAY = 0.10
# The buffer that a bank pin over its slew or capacitance limit gets when repair leaves it.
export BANK_PIN_BUFFER = sg13g2_buf_4
# The specification's core_clk skew within a slice, which a round must meet to be clean.
export CORE_SKEW_SPEC = 0.60
export ECO_SETUP_MARGIN = 0.03
# A cell that the ECO adds goes on the nearest free site within this many rows of its aim (75.6 um).
export ECO_SITE_SEARCH_ROWS = 20
export ECO_HOLD_MARGIN = 0.03
