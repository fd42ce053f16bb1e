# qht_top in scan shift: the clock mux sends scan_clk to the whole core tree
set constraint_dir [file dirname [info script]]

set core_clock scan_clk
set core_period 5000
create_clock -name scan_clk -period $core_period [get_ports scan_clk]
set_clock_uncertainty -setup 22 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift: test mode and scan enable high select scan_clk in the clock mux and hold
# every clock gate open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# clk is stopped during shift.
set_case_analysis 0 [get_ports clk]

source $constraint_dir/../common/environment.sdc

# The tester drives scan_in a fifth of the shift period after the edge and
# strobes scan_out a fifth of the period before the next one. Its edges are placed
# to within 250 ps, so scan_in changes between 750 and 1250 ps after the edge.
# Like every other port, they count from the mean clock arrival.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 1250 [get_ports scan_in*]
set_input_delay {*}$tester -min 750 [get_ports scan_in*]
set_output_delay {*}$tester -max 1000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0 [get_ports scan_out*]

set port_clock scan_clk
source $constraint_dir/interfaces.sdc
source $constraint_dir/tap.sdc
source $constraint_dir/core_reset.sdc
