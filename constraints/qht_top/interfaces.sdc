# Port budgets of qht_top's stream, candidate and duplication-bus interfaces
# against the clock of the core tree, counted from the mean clock arrival

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# link streams
set stub_inputs [get_ports {stub0_* stub1_*}]
set_input_delay {*}$outside -max 330 $stub_inputs
set_input_delay {*}$outside -min 0 $stub_inputs
set_output_delay {*}$outside -max 300 [get_ports stub_ready]
set_output_delay {*}$outside -min 0 [get_ports stub_ready]

# candidate streams and credits
set cand_outputs [get_ports {cand0_valid cand0_data* cand0_ready cand1_valid cand1_data* cand1_ready}]
set_output_delay {*}$outside -max 300 $cand_outputs
set_output_delay {*}$outside -min 0 $cand_outputs
set_input_delay {*}$outside -max 300 [get_ports {cand0_credit cand1_credit}]
set_input_delay {*}$outside -min 0 [get_ports {cand0_credit cand1_credit}]

# duplication bus
set_input_delay {*}$outside -max 370 [get_ports thru_in*]
set_input_delay {*}$outside -min 0 [get_ports thru_in*]
set_output_delay {*}$outside -max 370 [get_ports thru_out*]
set_output_delay {*}$outside -min 0 [get_ports thru_out*]

# The register file has a typical view only, so its arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
