# Settings of the layout tool for the top's repairs, sourced in every session that repairs
# The top's readout logic missed the clock by a few ps after routing, and the top
# region has room, so the repairs run at high effort (a session setting), may spend
# more area on speed, and go on to close every end within reach (both kept in the
# database).
set_effort high
set_opt_config -area_per_period 20 -close_reachable 1

# The layout tool by default buffers nets into and over hardened blocks against
# crosstalk that neighbours could cause (RSZ-9972), about 7,000 nets at the top.
# Sign-off's timing and limits have no crosstalk term, so that repair is off, and
# its ordinary limits and timing repairs stay.
set_signoff_parts -noise_cures 0
