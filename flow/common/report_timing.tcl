# Timing of a saved stage at the slow corner: TIMING_LIBS, TIMING_DB and TIMING_SDC in, TIMING_OUT out

foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(TIMING_OUT)
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report

set handle [open $report a]
puts $handle "wns [sta::format_time [sta::worst_slack_cmd max] 2]"
puts $handle "tns [sta::format_time [sta::total_negative_slack_cmd max] 2]"
puts $handle "worst hold [sta::format_time [sta::worst_slack_cmd min] 2]"
close $handle
