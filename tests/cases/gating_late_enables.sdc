# an uncertainty of more than the period leaves every enable check late
set_clock_uncertainty -setup 6.5 [get_clocks clk]
