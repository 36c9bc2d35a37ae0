# A bad input for the flat timing check: 600 ps of setup uncertainty on core_clk leaves no path its slack, so
# the check must print FLAT TIMING FAIL. Only the check's own test reads this file.
set_clock_uncertainty -setup 600 [get_clocks core_clk]
