# Setup and hold margins of every real clock
foreach margin_clock [all_clocks] {
    set_clock_uncertainty -setup 22 $margin_clock
    set_clock_uncertainty -hold 8 $margin_clock
}
