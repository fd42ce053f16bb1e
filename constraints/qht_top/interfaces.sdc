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

# register file
# It has a typical view only, so its delays and its setup and hold checks are
# scaled by the spread of the kit's RVT BUFx2 between corners, 1.24 to 1.60 at SS
# and 0.67 to 0.77 at FF (make sram-corners), and never by less than 10% each
# way. A factor under 1 on a check would ease it, so FF keeps the typical checks.
# Sign-off names the corner that it times in SIGNOFF_ROLE. The layout times both
# corners in one session and takes the span of the two, with the typical hold
# check, since it repairs hold at FF.
set regfile [get_lib_cells */fakeregfile_128x64]
set regfile_role [expr {[info exists ::SIGNOFF_ROLE] ? $::SIGNOFF_ROLE : "layout"}]
switch $regfile_role {
    slow {
        set regfile_derate {0.90 1.60 1.60 1.60}
    }
    fast {
        set regfile_derate {0.67 1.10 1.00 1.00}
    }
    typical {
        set regfile_derate {0.90 1.10 1.00 1.00}
    }
    default {
        set regfile_derate {0.67 1.60 1.60 1.00}
    }
}
lassign $regfile_derate delay_early delay_late setup_check hold_check
set_timing_derate -early $delay_early -cell_delay $regfile
set_timing_derate -late $delay_late -cell_delay $regfile
set_timing_derate -late $setup_check -cell_check $regfile
set_timing_derate -early $hold_check -cell_check $regfile
