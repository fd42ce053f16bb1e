# Layout settings of qht_tile, read by the stock flow

FLOW_SETTINGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_SETTINGS)/../..)

export PLATFORM = asap7
export DESIGN_NAME = qht_tile
export DESIGN_NICKNAME = qht_tile

# libraries: slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# DFFHQx4 and DFFLQx4 drive Q and have no scan twin, and no scan flop has an
# asynchronous set or reset, so these are barred. SDFH is freed for sizing after the
# scan swap. The platform sets this list plainly, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# synthesis result and the layout constraints
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(PROJECT_DIR)/constraints/qht_tile/layout.sdc

# floorplan
# The first routed tile held 6,905 um2 of cells and taps, 69.3% of a 9,964 um2
# core, over the 68% that routing wants. At 67% that is 10,306 um2, or 124.31 x
# 82.89 um at 1.5:1 (2,302 sites by 307 rows). Four rows of margin all round give
# the die.
export DIE_AREA = 0 0 126.468 85.05
export CORE_AREA = 1.08 1.08 125.388 83.97
export FOOTPRINT_TCL = $(FLOW_SETTINGS)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# power grid
export PDN_TCL = $(PROJECT_DIR)/flow/common/pdn.tcl
export PDN_STRAP_PITCH = 5.4
export PDN_M5_WIDTH = 0.12
export PDN_M5_SPACING = 0.072
export PDN_M5_OFFSET = 0.3
export PDN_M6_WIDTH = 0.288
export PDN_M6_SPACING = 0.096
export PDN_M6_OFFSET = 0.513

# taps and scan flops
export TAPCELL_TCL = $(PROJECT_DIR)/flow/common/tapcell.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl

# both corners from placement on, so that hold is repaired at the fast one
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# 32 scan chains, one band of flops each, stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = 32
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_CLOCK_ROOT = port clk
export SCAN_HEAD = scan_in
export SCAN_TAIL = port:scan_out
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

include $(FLOW_SETTINGS)/place.mk
include $(FLOW_SETTINGS)/route.mk
