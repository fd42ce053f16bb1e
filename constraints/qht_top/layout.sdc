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

# The scan chains run from scan_in through the tiles to scan_out, and on clk they
# get the duplication bus's budgets so that the layout keeps them short.
set_input_delay {*}$outside -max 370 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
# The tester reads scan_out only in shift. After a capture it strobes the first bit
# before the first shift edge, a whole shift period later, so outside shift
# scan_out need only settle by the next clk edge. The mode constraints add 100 ps
# for its wire off the block, which the layout meets with margin.
set_output_delay {*}$outside -max 0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
