# ucm_bank floorplan: outline, SRAM, rows and taps, ports, power grid, scan flops

source flow/common.tcl
set build_dir $::env(BANK_BUILD)
set stage_dir $build_dir/floorplan

read_platform SS
read_verilog $::env(BANK_NETLIST)
link_design ucm_bank
read_constraints $::env(BANK_SDC)
check_constrained

# Outline
# The SRAM stands at the east edge with its pins facing the logic strip to
# the west, and the ports take the south edge, which faces the channel.
set die_width 28.08
set die_height 88.56
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.216 0.27 [expr {$die_width - 0.216}] [expr {$die_height - 0.27}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM
# Its origin sits on the M4 and M5 pitch (0.048), so that its M4 pins lie on
# tracks; its read data pins are then at the south end, next to the ports.
set sram [lindex [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] 0]
set sram_x 11.136
set sram_y 4.272
place_macro -macro_name [get_full_name $sram] -location [list $sram_x $sram_y] -orientation R0 -exact
[[ord::get_db_block] findInst [get_full_name $sram]] setPlacementStatus FIRM
check_macros

# Scan flops
source scripts/scan_swap.tcl

# Rows and taps
cut_rows -halo_width_x 1.08 -halo_width_y 0.54
place_row_taps TAPCELL_ASAP7_75t_L 25

# Power grid
# Rails on M1 and M2, M5 straps over the whole tile, which are the tile's
# supply pins and meet the SRAM's own M4 straps. Nothing is drawn above M5,
# so that the top can route M6 and M7 across the tile.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
check_supplies

# Ports
# All ports on M5 along the south edge, between the straps.
set_io_pin_constraint -region bottom:* -pin_names [get_ports *]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_stage $stage_dir ucm_bank
