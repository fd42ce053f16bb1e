# Layout settings of qht_top, read by the stock flow

FLOW_SETTINGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_SETTINGS)/../..)
TILE_VIEWS ?= $(PROJECT_DIR)/build/flow_top/tile

export PLATFORM = asap7
export DESIGN_NAME = qht_top
export DESIGN_NICKNAME = qht_top

# libraries: slow corner, LVT first, and the tile's barred cells but for the
# flop with asynchronous set and reset, which the TAP needs for trst_n
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*

# macros: the placed tile's views and the register-file SRAM
export ADDITIONAL_LEFS = $(TILE_VIEWS)/qht_tile.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/qht_tile_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# synthesis result and the layout constraints
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
TOP_SDC ?= $(PROJECT_DIR)/constraints/qht_top/layout.sdc
export SDC_FILE = $(TOP_SDC)

# floorplan
# x: a 120 um top region from the core edge at 1.08, which holds the top's 4,000
# um2 of placed cells beside the four SRAMs, which stand in two back-to-back
# pairs about x = 50 um (floorplan.tcl), with 60 um free east of them. Then the
# eight tiles on a pitch of one tile and a 9.9 um channel, snapped to the 0.192 um
# grid on which the tiles' pin tracks meet the top's, and a 25 um column east of
# tile 7 for the 320 port buffers of thru_out and scan_out (at 15 um the router
# left spacing faults among them).
# y: a strip of 38 rows under the tile row, the tiles at 11.52 um, and whole rows
# over them.
# The outline follows the tile's abstract.
export TOP_REGION_WIDTH = 120.0
export TILE_CHANNEL = 9.9
export TILE_ROW_Y = 11.52
OUTLINE = python3 $(FLOW_SETTINGS)/outline.py $(1) $(TILE_VIEWS)/qht_tile.lef $(TOP_REGION_WIDTH) $(TILE_CHANNEL) $(TILE_ROW_Y) 25
export DIE_AREA := $(shell $(call OUTLINE,die))
export CORE_AREA := $(shell $(call OUTLINE,core))
export SRAM_HALO = 2.0
export FOOTPRINT_TCL = $(FLOW_SETTINGS)/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_SETTINGS)/version_field.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# power grid
export PDN_TCL = $(FLOW_SETTINGS)/pdn.tcl

# scan flops and taps
export TAPCELL_TCL = $(FLOW_SETTINGS)/tapcell.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS)/scan_swap.tcl

# both corners from placement on, so that hold is repaired at the fast one; the
# register file has a typical view only, which stands in at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/qht_tile_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/qht_tile_fast.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# The top's segment of each of the 32 chains comes first, then the tiles'. The
# spare cells follow the chains.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SETTINGS)/pre_detail_place.tcl
export SCAN_CHAINS = 32
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_CLOCK_ROOT = joins clk scan_clk
export SCAN_HEAD = scan_in
export SCAN_TAIL = inst:u_tile_0/scan_in
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

include $(FLOW_SETTINGS)/place.mk
include $(FLOW_SETTINGS)/route.mk
