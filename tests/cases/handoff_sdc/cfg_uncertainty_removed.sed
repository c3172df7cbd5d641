# expect setup clk_cfg differs
/^set_clock_uncertainty -setup 0\.2 \[get_clocks clk_cfg\]$/d
