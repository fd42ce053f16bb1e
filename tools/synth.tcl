# Synthesis of one level with gatesyn, driven by the variables that tools.mk exports

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# libraries
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# sources
set parameters {}
foreach setting $::env(SYNTH_PARAMS) {
    lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)

# Registers keep their names, polarity and count, because the sign-off RTL check
# pairs them by name and the scan swap replaces them one for one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# constraints
# A read folder stays open for later files, so the sign-off helper's folder is
# opened with an empty file first.
set opener $out_dir/open_helper.sdc
close [open $opener w]
read_sdc -read_dir $::env(SYNTH_HELPER_DIR) $opener
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize

# results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
