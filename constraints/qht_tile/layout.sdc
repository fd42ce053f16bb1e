# qht_tile for placement and routing: functional clock with scan_en left free
set constraint_dir [file dirname [info script]]

create_clock -name clk -period 740.7 [get_ports clk]
source $constraint_dir/../common/clock_margins.sdc

source $constraint_dir/../common/environment.sdc
set port_clock clk
source $constraint_dir/budgets.sdc

# scan_en is timed here so that the layout buffers it and repairs shift hold, and
# the mode files then hold it constant. It comes from the top's port through the
# buffer tree in the strip under the row, and the tester keeps it steady around
# the clock edges, so it gets a looser budget than the registered inputs.
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
