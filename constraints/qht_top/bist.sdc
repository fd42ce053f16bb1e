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

# The BIST engine holds every SRAM wrapper's select high for the whole run, so the
# wrappers' functional address and data paths are off. The select is found as the
# driver of each wrapper's bist_sel net.
set bist_select [get_pins -quiet -of_objects [get_nets -hierarchical *u_sram*bist_sel] -filter "direction == output"]
set_case_analysis 1 $bist_select

source $constraint_dir/../common/environment.sdc
set port_clock clk
source $constraint_dir/interfaces.sdc
source $constraint_dir/tap.sdc
source $constraint_dir/core_reset.sdc
