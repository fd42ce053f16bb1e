# rst_n is asynchronous to clk and enters the two-register synchronizer. Its path
# is bounded to one core period and has no hold check.
set_input_delay -clock $core_clock 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
