# ucm_bank in release 2.1, layout
source [file join [file dirname [info script]] .. ucm_bank_flow.sdc]

# Hold margin at the inputs
# The top's wires over the tile take up to 6.55 ps of hold from the port
# paths of the tile (flat crosstalk analysis, run xtalk-4), so layout pads
# them for data that comes 8 ps early. Sign-off keeps the 0 ps minimum.
set_input_delay {*}$outside -min -8 $crossbar_inputs
