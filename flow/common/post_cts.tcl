# Timing repair once the tree is built
#
# The port budgets count from the mean arrival at the registers, so the
# constraints are read again with the tree in place before repair.
set ::clock_tree_built 1

# spare flops held again, so that repair keeps their size and flavor
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the layout tool's own repair settings, where its setup gives them
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
    source $::env(LAYOUT_TOOL_SETTINGS)
}
repair_timing_helper
detailed_placement
check_placement -verbose
