# Timing view of a level at one corner from its extracted layout: VIEWS_LIBS, VIEWS_DB,
# VIEWS_SPEF, VIEWS_SDC, VIEWS_CORNER in, VIEWS_OUT and VIEWS_NAME out
# Optional: VIEWS_ABSTRACT, the abstract's file, written in the same session

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics come first, so that the port budgets count from the mean clock
# arrival that they give.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set name $::env(VIEWS_NAME)
set corner $::env(VIEWS_CORNER)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEWS_OUT)/${name}_$corner.lib

if {[info exists ::env(VIEWS_ABSTRACT)] && $::env(VIEWS_ABSTRACT) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)
}
