# qht_top for placement and routing: functional clocks with scan_en left free
set constraint_dir [file dirname [info script]]

set core_clock clk
set core_period 740.7
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The clock mux keeps clk outside test mode.
set_case_analysis 0 [get_ports test_mode]

source $constraint_dir/../common/environment.sdc
set port_clock clk
source $constraint_dir/interfaces.sdc
source $constraint_dir/tap.sdc
source $constraint_dir/core_reset.sdc

# scan_en is timed here so that the layout buffers it into every tile, and the
# mode files then hold it constant or time it on scan_clk. The tester changes it
# only while both clocks are stopped, a whole shift period before the next edge,
# so it arrives with no delay outside and its tree, which crosses half the die,
# gets the whole period.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan_in and scan_out outside shift
source $constraint_dir/scan_idle.sdc
