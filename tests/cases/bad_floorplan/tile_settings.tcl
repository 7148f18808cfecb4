# Tile settings with known faults, for check_floorplan.py
cut_rows -halo_width_x 0.54 -halo_width_y 0.54
set_io_pin_constraint -region left:* -pin_names [get_ports req_*]
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M6 -clock M2-M5
global_placement -timing_driven -density 0.5
add_pdn_stripe -grid tile -layer M6 -width 0.12 -pitch 5.4
