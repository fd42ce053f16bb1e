# qht_top in functional mode
set constraint_dir [file dirname [info script]]

set core_clock clk
set core_period 740.7
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode: the clock mux selects clk and the reset synchronizer is used.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# scan_clk is stopped outside shift.
set_case_analysis 0 [get_ports scan_clk]

source $constraint_dir/../common/environment.sdc
set port_clock clk
source $constraint_dir/interfaces.sdc
source $constraint_dir/tap.sdc
source $constraint_dir/core_reset.sdc

# scan_in and scan_out outside shift
source $constraint_dir/scan_idle.sdc
