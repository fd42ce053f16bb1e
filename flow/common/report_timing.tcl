# Timing of a saved stage: TIMING_LIBS (slow), TIMING_DB, TIMING_SDC in, TIMING_OUT out
# Optional: TIMING_FAST_LIBS for hold at the fast corner, TIMING_SPEF for extracted
# parasitics, TIMING_PROPAGATED once the tree is built.

set corners {slow}
if {[info exists ::env(TIMING_FAST_LIBS)] && $::env(TIMING_FAST_LIBS) ne ""} {
    lappend corners fast
}
define_corners {*}$corners
foreach lib $::env(TIMING_LIBS) {
    read_liberty -corner slow $lib
}
if {"fast" in $corners} {
    foreach lib $::env(TIMING_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}
read_db $::env(TIMING_DB)

# Parasitics come first, so that the port budgets count from the mean clock
# arrival that they give.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(TIMING_SPEF)
    }
} else {
    estimate_parasitics -placement
}
if {[info exists ::env(TIMING_PROPAGATED)] && $::env(TIMING_PROPAGATED)} {
    set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
if {![info exists ::env(TIMING_SPEF)] || $::env(TIMING_SPEF) eq ""} {
    estimate_parasitics -placement
}

set report $::env(TIMING_OUT)
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} >> $report
foreach corner $corners {
    report_checks -path_delay min -corner $corner -group_path_count 3 >> $report
}
if {[info exists ::clock_tree_built]} {
    report_clock_skew >> $report
}

set handle [open $report a]
puts $handle "wns [sta::format_time [sta::worst_slack_cmd max] 2]"
puts $handle "tns [sta::format_time [sta::total_negative_slack_cmd max] 2]"
puts $handle "worst hold [sta::format_time [sta::worst_slack_cmd min] 2]"
close $handle
