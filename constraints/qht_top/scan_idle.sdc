# Budgets of the scan ports outside shift, shared by the functional, capture and
# BIST modes and by the layout, so that all of them hold the same values.
# Needs $outside from interfaces.sdc.

# The chains are idle outside shift, and scan_in gets the duplication bus's budgets,
# which also keeps the layout's first scan paths short.
set_input_delay {*}$outside -max 370 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
# The tester reads scan_out only in shift. After a capture it strobes the first bit
# before the first shift edge, a whole shift period later, so outside shift
# scan_out need only settle within the cycle, with 100 ps for its wire off the block.
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
