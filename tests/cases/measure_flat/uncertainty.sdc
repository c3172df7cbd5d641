# A setup uncertainty of most of the core period leaves every core path with negative slack.
set_clock_uncertainty -setup 6.0 [get_clocks clk_core]
