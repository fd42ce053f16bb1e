# Spare cells into the fill of a routed, filled layout
#
# In: ECO_DB, ECO_OUT, ECO_FILL_CELLS, ECO_REPORT, and the SPARE_* settings of
# spare_cells.tcl. The clusters are made as the flow makes them, then each cell
# takes the nearest fill that holds it. Start cells keep their places, and only
# the clusters' tie nets are routed.

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set here [file dirname [file normalize [info script]]]
source $here/eco_place.tcl
set report [open $::env(ECO_REPORT) w]

set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [cell_state $inst]
}

global_route -start_incremental
source $here/spare_cells.tcl

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        lappend new_cells $inst
    }
}
puts $report "spare cells added: [llength $new_cells]"
place_new_cells $new_cells $start $report
refill_and_route $start $report $::env(ECO_OUT).drc.rpt
close $report
write_db $::env(ECO_OUT)
