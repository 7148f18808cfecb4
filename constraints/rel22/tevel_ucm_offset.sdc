# tevel_ucm in release 2.2, paths between clk and axil_clk

# Pin offset
# The rising edges of clk and axil_clk may reach their pins up to 30 ps
# apart, either clock first. Paths between the two clocks carry that offset
# on top of each clock's own uncertainty, in both directions.
set_clock_uncertainty -setup 60 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 60 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 38 -from [get_clocks axil_clk] -to [get_clocks clk]
