# Clock tree, routing and GDS settings of qht_top

# The tree is built with a skew bound and repaired afterwards, with the port
# budgets read again against the built tree.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SETTINGS)/post_cts.tcl
export LAYOUT_SDC = $(TOP_SDC)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    $(CTS_TOOL_ARGS)
export CTS_TOOL_ARGS ?=

# signals on M2 to M7, clocks from M4
export MIN_CLK_ROUTING_LAYER = M4

# The tiles' GDS goes into the merge. The register file has no layout of its own.
export ADDITIONAL_GDS = $(TILE_VIEWS)/qht_tile.gds
export GDS_ALLOW_EMPTY = fakeregfile.*

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SETTINGS)/pre_final_report.tcl
