set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(req_valid)" {1e+08 0.09}
set "::so::activity(resp_valid)" {1e+08 0.09}
set "::so::activity(u_sram.u_memory.clk)" {2e+09 0.5}
set "::so::activity(u_sram.u_memory.ce_in)" {1e+08 0.09}
set "::so::activity(request_valid\$_DFF_P_.CLK)" {2e+09 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
