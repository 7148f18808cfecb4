# Top settings for the faulty top floorplan
cut_rows -halo_width_x 1.08 -halo_width_y 1.08
set_io_pin_constraint -region left:* -pin_names [get_ports {req_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {res_*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {clk rst_n scan_*}]
set_routing_layers -signal M2-M7 -clock M2-M7
global_placement -density 0.6
