# qht_tile in scan shift: the top's clock mux sends scan_clk to the tile's clk port
set constraint_dir [file dirname [info script]]

create_clock -name scan_clk -period 5000 [get_ports clk]
source $constraint_dir/../common/clock_margins.sdc

# Every flop shifts, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

source $constraint_dir/../common/environment.sdc
set port_clock scan_clk
source $constraint_dir/budgets.sdc
