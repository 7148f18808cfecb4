# tevel_ucm in release 2.2, layout
source [file join [file dirname [info script]] .. tevel_ucm_flow.sdc]
source [file join [file dirname [info script]] tevel_ucm_offset.sdc]

# Layout margin from clk to axil_clk
# Layout keeps 15 ps more hold on the paths from clk to axil_clk. They end
# at the register file's copies of the engine's result, short paths whose
# coupling at FF takes up to 13 ps that plain timing does not see. The paths
# the other way start at the command registers and are long as well, so a
# hold buffer there costs setup.
set_clock_uncertainty -hold 53 -from [get_clocks clk] -to [get_clocks axil_clk]
