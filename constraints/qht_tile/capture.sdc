# qht_tile in scan capture: the core clock at speed with shift off
set constraint_dir [file dirname [info script]]

create_clock -name clk -period 740.7 [get_ports clk]
source $constraint_dir/../common/clock_margins.sdc

# The capture pulse is taken with scan_en low.
set_case_analysis 0 [get_ports scan_en]

source $constraint_dir/../common/environment.sdc
set port_clock clk
source $constraint_dir/budgets.sdc
