# DESIGN
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export LINE_BUFFER = RM_IHPSG13_1P_256x64_c2_bm_bist
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/hpu_top/slice

export DESIGN_NAME = hpu_top
export DESIGN_NICKNAME = hpu_top
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = \
  $(PROJECT_ROOT)/rtl/common/hpu_pkg.sv \
  $(PROJECT_ROOT)/rtl/common/hpu_sync.sv \
  $(PROJECT_ROOT)/rtl/common/hpu_reset_sync.sv \
  $(PROJECT_ROOT)/rtl/common/hpu_clock_gate.sv \
  $(PROJECT_ROOT)/rtl/common/hpu_bank.sv \
  $(PROJECT_ROOT)/rtl/common/hpu_line_ram.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/hpu_top.sdc

# The kit's own Liberty of the line buffer is read, because the platform's copy gives its outputs a
# capacitance limit a thousand times too small.

# The slice is a hardened block: synthesis keeps it as a black box, and later stages read the abstract
# and timing views that the top-abstract target writes from its placed database.
export SLICE_LEF = $(SLICE_VIEWS)/hpu_slice.lef
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(LINE_BUFFER).lef $(SLICE_LEF)
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(LINE_BUFFER).gds

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/lib/$(LINE_BUFFER)_slow_1p08V_125C.lib \
  $(SLICE_VIEWS)/hpu_slice_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_VIEWS)/lib/$(LINE_BUFFER)_fast_1p32V_m55C.lib \
  $(SLICE_VIEWS)/hpu_slice_fast.lib

export NUM_CORES = 6

# The platform's quoted default breaks the Tcl copy of these variables that the stages read.
export REMOVE_CELLS_FOR_LEC = bondpad_70* sg13g2*

# SYNTHESIS
# The slow corner's Liberty maps the logic, and ABC aims at the 6.0 ns of logic that a 7.30 ns stage leaves
# after uncertainty, clock-to-output, setup and OCV.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# The front end reads the slice's RTL for its ports, so the slice's bank needs a Liberty view as well.
export SYNTH_BLACKBOXES = hpu_slice
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/hpu_top/synth_canonicalize.tcl
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(LINE_BUFFER)_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 6000
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Sizes are derived in the floorplan notes from the slice's outline, which the floorplan reads from its LEF.
export SLICE_EDGE_MARGIN = 20
export SLICE_CHANNEL = 40
export KEEPOUT_GAP = 40
export KEEPOUT_SIZE = 300
export FENCE_DENSITY = 0.45
export FENCE_CLEARANCE = 20
export RECEIVER_FENCE_MARGIN = 40
export LINE_BUFFER_GAP = 150
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PIN_LAYER_VERTICAL = Metal2
export PIN_LAYER_HORIZONTAL = Metal3
export TIE_SEPARATION = 4.8

# SCAN
export SCAN_CORE_CHAINS = 3
export SCAN_RING_CHAINS = 1
export SCAN_FIRST_PORT = 16

# POWER
export RAIL_WIDTH = 0.44
export TOP_STRAP_WIDTH = 2.2
export TOP_STRAP_PITCH = 75.6
export TOP_STRAP_OFFSET = 13.6
export SUPPLY_STRAP_WIDTH = 5.0
export SUPPLY_STRAP_PITCH = 50.4
export SUPPLY_STRAP_OFFSET = 12.6
export LINE_BUFFER_STRAP_WIDTH = 2.0
export LINE_BUFFER_STRAP_PITCH = 36.0
export LINE_BUFFER_STRAP_OFFSET = 9.0

# PLACEMENT
export PLACE_DENSITY = 0.35
# Fenced units are spread over their fences in columns of this width (um), evenly by cell area.
export FENCE_COLUMN = 10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN = 0.0
export REPAIR_MAX_SLEW = 0.75
export REPAIR_MAX_WIRE = 800
export REPAIR_DONT_USE = sg13g2_buf_1
# Nets of more loads than the kit's fanout limit get balanced trees of this buffer before repair.
export TREE_FANOUT = 8
export TREE_BUFFER = sg13g2_buf_4
export ADJUST_METAL2 = 0.2
export ADJUST_METAL3 = 0.15
export ADJUST_UPPER = 0.05

# CTS
# The kit's fanout limit of 8 binds clock nets too, so leaves are clusters of eight. CTS_ARGS replaces the
# separate settings, so it repeats them.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 150
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_ROOT_BUF) -repair_clock_nets
# The trunk to the stop gates runs across the strip under the line buffers, six stages to each gate, which
# spaces the far chains about 370 um apart, as the clocking notes plan. Early gates and the register tree
# are padded in steps of one buffer.
export CLOCK_TRUNK_Y = 1200
export CLOCK_TRUNK_STAGES = 6
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_PAD_BUFFER = sg13g2_buf_4
export CLOCK_PAD_DELAY = 0.10
# The ECO puts this buffer between each stop gate and its slice's clock pin.
export SLICE_CLOCK_DRIVER = sg13g2_buf_16
# The line buffers' clock pins run this much ahead of the registers' mean arrival, for the macro's input
# hold and its read path.
export LINE_BUFFER_CLOCK_LEAD = 0.40
export LINE_BUFFER_CLOCK_BUFFER = sg13g2_buf_8
export RESET_BUFFER = sg13g2_buf_4
export HOLD_SLACK_MARGIN = 0.03

# ROUTING
# The slice's abstract carries no antenna values, so a diode stands beside each of its inputs and each gate
# that it drives. The adjustments are those of the placement's congestion probe.
export ANTENNA_CELL = sg13g2_antennanp
export ROUTE_ADJUST_METAL2 = 0.2
export ROUTE_ADJUST_METAL3 = 0.15
export ROUTE_ADJUST_UPPER = 0.05
export ANTENNA_ITERATIONS = 5
export DETAILED_ROUTE_ITERATIONS = 64
# Filler only, without decap cells, placed ahead of detailed routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ECO
# Repair rounds on the routed top run on extracted parasitics at the flow's two corners, extracted as
# sign-off does: the kit's nominal rules, its own via resistances in ohms, and capacitance scaled for the
# slow and fast corners.
export EXTRACT_CUT_RESISTANCE = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export EXTRACT_SCALE_SLOW = 1.12
export EXTRACT_SCALE_FAST = 0.88
export ECO_CORNERS = slow fast
export ECO_ROUNDS = 4
# Setup margin by round, the last for every later round. With 0.03, rounds read about 0.15 ns better after
# repair than at the next extraction on the merger's step register (run top-r1). From the second round on,
# repair also skips pin swapping, which crashed in a global router callback on a third round.
export ECO_SETUP_MARGIN = 0.03 0.2
export ECO_SKIP_PIN_SWAP_FROM = 1
export ECO_HOLD_MARGIN = 0.03
# A cell that the ECO adds goes on the nearest free site within this many rows of its aim (75.6 um).
export ECO_SITE_SEARCH_ROWS = 20
# A round whose extracted core_clk block skew exceeds this stays open; the specification's bound is 0.8 ns,
# and the margin covers the difference between this estimate and the clock report.
export CORE_SKEW_TARGET = 0.76
