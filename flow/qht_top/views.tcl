# Abstract and timing view of the placed tile at one corner: VIEW_LIBS, VIEW_DB, VIEW_SDC, VIEW_CORNER, VIEW_DIR

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name qht_tile_$corner -cell_name qht_tile $::env(VIEW_DIR)/qht_tile_$corner.lib

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/qht_tile.lef
}
