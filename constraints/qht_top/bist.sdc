# qht_top running the memory BIST on the core clock
set constraint_dir [file dirname [info script]]

set core_clock clk
set core_period 740.7
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# BIST runs in functional clocking.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# The BIST engine's bist_active register drives every SRAM wrapper's select and
# stays high for the whole run, so the wrappers' functional address and data paths
# are off. The register may hold its value on an inverting output.
set bist_register [get_cells -hierarchical *u_mbist*bist_active*]
foreach bist_output [get_pins -of_objects $bist_register -filter "direction == output"] {
    set_case_analysis [expr {[get_property $bist_output name] eq "QN" ? 0 : 1}] $bist_output
}

# scan_clk is stopped outside shift.
set_case_analysis 0 [get_ports scan_clk]

source $constraint_dir/../common/environment.sdc
set port_clock clk
source $constraint_dir/interfaces.sdc
source $constraint_dir/tap.sdc
source $constraint_dir/core_reset.sdc

# scan_in and scan_out outside shift
source $constraint_dir/scan_idle.sdc
