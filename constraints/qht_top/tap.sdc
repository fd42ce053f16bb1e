# TAP ports, the TAP reset and the crossings between tck and the core clock

create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 22 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# The tester drives tms and tdi a fifth of a period after the rising edge and
# strobes tdo, which changes on the falling edge, at the next rising edge. Like
# every other port, they count from the mean clock arrival at the TAP's registers.
source /opt/signoff/sdc.tcl
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# trst_n is asynchronous. Its path to the TAP's reset pins is bounded to one tck
# period and has no hold check.
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 40000
set_false_path -hold -from [get_ports trst_n]

# The BIST start and the status snapshot request cross from tck to the core clock
# through qht_sync, and done, pass, fail and the snapshot come back the same way.
# Each crossing is bounded to one period of the faster clock so that the bits of a
# word arrive within one sampling edge, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks $core_clock] $core_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks $core_clock]
set_max_delay -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks tck] $core_period
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks tck]
