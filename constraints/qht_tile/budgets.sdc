# Port budgets of qht_tile against the clock on its clk port

# Budgets follow the tile-to-tile hop, which is one cycle. Every tile output leaves
# straight from a register, and the 16-bit subtractor sits on the receiving side.
# The flat hop spends one period with one uncertainty, so the two budgets must add
# up to 740.7 - 22 + 30 + 40 = 789 at least (10 um channel 30, adjacent skew 40).
#
#   output delay 600   leaves the sending side 740.7 - 600 - 22 = 119 for its
#                      register's clock-to-output and the wire to its pin
#   input delay  190 = that sending side 119 + channel 30 + adjacent skew 40
#
# So a lane word has 740.7 - 190 - 22 = 529 ps in the receiving tile for the
# subtractor, the bin compare and the lane register setup.
# For hold, the receiving side carries the skew: its earliest input is the
# sending register's fast clock-to-output (25) less the adjacent skew (40).
# rst comes from a register of the top's reset pipeline across the strip under the
# row, with no channel skew of its own, so it gets 150, and so does tile_id.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

set west_inputs [get_ports {lane0_in_* lane1_in_* ro_in_*}]
set south_inputs [get_ports {rst tile_id*}]
set_input_delay {*}$outside -max 190 $west_inputs
set_input_delay {*}$outside -min -15 $west_inputs

# Tile 0's thru_in comes from the top's port: 370 ps outside the block and about
# 110 um across the top region leave 200 ps inside the tile.
set_input_delay {*}$outside -max 518 [get_ports thru_in*]
set_input_delay {*}$outside -min -15 [get_ports thru_in*]
set_input_delay {*}$outside -max 150 $south_inputs
set_input_delay {*}$outside -min -15 $south_inputs

set east_outputs [get_ports {lane0_out_* lane1_out_* ro_out_*}]
set_output_delay {*}$outside -max 600 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# thru_out needs less, because the next tile's thru_in budget is 518 and not 190.
# Tile 7's thru_out drives the top's port, which has 370 outside the block, plus
# about 50 for the port buffer and the 15 um column east of the row, so 420. Two
# tiles then add up to 518 + 420 = 938, well above the 789 of a hop.
set_output_delay {*}$outside -max 420 [get_ports thru_out*]
set_output_delay {*}$outside -min 0 [get_ports thru_out*]

# Scan hop. scan_out leaves a lockup latch that opens on the falling edge, so the
# sending side gets 740.7 - 200 - 22 = 519 from the rising edge, of which the latch
# takes half a period. The receiving side then has 740.7 - 588 - 22 = 131 from
# scan_in to the first scan flop, with 588 = 519 + channel 30 + adjacent skew 40.
# For hold, nothing leaves the latch before the falling edge, so the earliest input
# is half a period less the adjacent skew, rounded down to 300.
set_input_delay {*}$outside -max 588 [get_ports scan_in*]
set_input_delay {*}$outside -min 300 [get_ports scan_in*]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# tile_id is tied to constants at the top and never switches, so its paths into the
# column-number compares get two cycles. Hold stays on the launching edge. The
# ties are checked on the top's final netlist by scripts/check_tile_id.py.
set_multicycle_path -setup 2 -from [get_ports tile_id*]
set_multicycle_path -hold 1 -from [get_ports tile_id*]
