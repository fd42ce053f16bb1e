# Abstract and timing view of the tile at one corner: VIEW_LIBS, VIEW_DB, VIEW_SDC, VIEW_CORNER, VIEW_DIR
# Optional: VIEW_SPEF, the routed tile's parasitics, in place of placement estimates.

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics first, so that the budgets count from the mean arrival they give
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
if {$routed} {
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
} else {
    estimate_parasitics -placement
}
read_sdc $::env(VIEW_SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
}

set corner $::env(VIEW_CORNER)
write_timing_model -library_name qht_tile_$corner -cell_name qht_tile $::env(VIEW_DIR)/qht_tile_$corner.lib

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/qht_tile.lef
}
