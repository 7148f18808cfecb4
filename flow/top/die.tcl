# tevel_ucm outline and tiles, shared by the floorplans of every release

# Outline
# West region, then ten tiles in each row; two tile rows and the channel
# between them. flow/outline.py sizes the west region and the channel for
# 48% utilization at 1.6:1 from the synthesized cell areas, and the
# floorplan note derives them. The core keeps 0.432 um at the sides (on both
# the 0.054 site and the 0.048 M5 pitch) and four rows at the top and bottom
# for the pins.
source flow/top/outline.tcl
set core_width [expr {$west_width + 10 * $tile_width}]
set core_height [expr {2 * $tile_height + $channel_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Tiles
# Domain tiles take the west eight places of each row and path tiles the
# east two. The south row is mirrored about the x axis, so that every tile's
# ports face the channel.
set channel_y0 [expr {$core_y0 + $tile_height}]
set channel_y1 [expr {$channel_y0 + $channel_height}]
set north_row [list u_bank_d0 u_bank_d1 u_bank_d2 u_bank_d3 u_bank_d4 u_bank_d5 u_bank_d6 u_bank_d7 u_bank_p0 u_bank_p1]
set south_row [list u_bank_d8 u_bank_d9 u_bank_d10 u_bank_d11 u_bank_d12 u_bank_d13 u_bank_d14 u_bank_d15 u_bank_p2 u_bank_p3]
foreach name $north_row {
  if {[llength [get_cells $name]] != 1} {
    error "tile $name is not in the netlist"
  }
}
set tiles [get_cells -filter "ref_name == ucm_bank"]
if {[llength $tiles] != 20} {
  error "[llength $tiles] tiles in the netlist, 20 expected"
}
for {set column 0} {$column < 10} {incr column} {
  set x [expr {$core_x0 + $west_width + $column * $tile_width}]
  place_macro -macro_name [lindex $north_row $column] -location [list $x $channel_y1] -orientation R0 -exact
  place_macro -macro_name [lindex $south_row $column] -location [list $x $core_y0] -orientation MX -exact
}
check_macros

