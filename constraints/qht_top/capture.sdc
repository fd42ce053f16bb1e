# qht_top in scan capture: clk at speed, shift off, reset bypassed to the pin
set constraint_dir [file dirname [info script]]

set core_clock clk
set core_period 740.7
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode bypasses the reset synchronizer; with scan_en low the clock mux keeps clk.
set_case_analysis 1 [get_ports test_mode]
# The capture pulse is taken with scan_en low.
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
