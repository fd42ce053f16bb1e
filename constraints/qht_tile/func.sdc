# qht_tile in functional mode
set constraint_dir [file dirname [info script]]

create_clock -name clk -period 740.7 [get_ports clk]
source $constraint_dir/../common/clock_margins.sdc

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source $constraint_dir/../common/environment.sdc
set port_clock clk
source $constraint_dir/budgets.sdc
