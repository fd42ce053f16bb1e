# Settings of the layout tool for the top's repairs, sourced in every session that repairs
# The top's readout logic missed the clock by a few ps after routing, and the top
# region has room, so the repairs run at high effort (a session setting), may spend
# more area on speed, and go on to close every end within reach (both kept in the
# database).
set_effort high
set_opt_config -area_per_period 20 -close_reachable 1
