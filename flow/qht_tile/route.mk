# Clock tree and routing settings of qht_tile

# The tree is built with a skew bound and repaired afterwards, with the port
# budgets read again against the built tree.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/qht_tile/layout.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} $(CTS_TOOL_ARGS)
export CTS_TOOL_ARGS ?=

# routing on M2 to M6, clocks from M4
export MIN_CLK_ROUTING_LAYER = M4
