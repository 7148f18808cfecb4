# Placement regions of release 2.0's top
#
# Each region is inclusive: its registers must stand inside it, and other
# cells may too. Only registers carry their RTL names, so the regions hold
# registers, and their gates follow by wire length. The floorplan note
# derives each region (tevel-ucm floorplan, section Release 2.0 layout).

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set field_x0 [expr {$core_x0 + $west_width}]

proc add_region {name box patterns {excluded {}}} {
  global block units
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        set matched 1
        break
      }
    }
    foreach pattern $excluded {
      if {[string match $pattern $inst_name]} {
        set matched 0
        break
      }
    }
    if {$matched} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "region $name holds no cell"
  }
  puts [format "region: %s, %d cells in %.1f to %.1f um by %.1f to %.1f um" $name $count $x0 $x1 $y0 $y1]
}

# Crossbar
# The requesters' request, flight and response registers stand together,
# so that neither direction crosses the whole domain field in its cycle.
# Their queues stay beside the lanes that fill them. CROSSBAR_PLACE picks
# the place: the channel's west end (west), as the specification plans,
# the middle of the domain field (middle), where the farthest domain tile
# is nearest, or none, which leaves them to placement.
set crossbar_registers {u_probe_xbar.g_requester*}
set queue_registers {*.queue_* *.seen_head* *.read_ptr* *.write_ptr*}
switch -- $::env(CROSSBAR_PLACE) {
  west {
    add_region crossbar [list [expr {$field_x0 + 2}] [expr {$channel_y0 + 4}] \
                              [expr {$field_x0 + 44}] [expr {$channel_y1 - 4}]] \
      $crossbar_registers $queue_registers
  }
  middle {
    set field_middle [expr {$field_x0 + 4 * $tile_width}]
    add_region crossbar [list [expr {$field_middle - 45}] [expr {$channel_y0 + 4}] \
                              [expr {$field_middle + 45}] [expr {$channel_y1 - 4}]] \
      $crossbar_registers $queue_registers
  }
  none {}
  default {
    error "CROSSBAR_PLACE is $::env(CROSSBAR_PLACE), not west, middle or none"
  }
}

# Path probe
# Its order and result registers stand at the east end of the channel,
# between the path tiles. The key registers stay beside the hash that
# feeds them.
set path_x0 [expr {$field_x0 + 8 * $tile_width}]
add_region path_probe [list [expr {$path_x0 - 10}] [expr {$channel_y0 + 4}] \
                            [expr {$path_x0 + 2 * $tile_width}] [expr {$channel_y1 - 4}]] \
  {u_path_probe.*} \
  {u_path_probe.first_state* u_path_probe.probe_*}

# Register file
# The AXI4-Lite pins lie on the north edge over the west region's east
# end, so the register file and its reset synchronizer stand just below them.
set core_y1 [expr {$core_y0 + 2 * $tile_height + $channel_height}]
add_region register_file [list [expr {$field_x0 - 36}] [expr {$core_y1 - 34}] $field_x0 $core_y1] \
  {u_control.u_regs.* u_control.u_sync_axil.*}

# Request port
# The request's user bits are captured beside their pins on the west edge,
# so that their hold padding sees no long wire.
add_region request_user [list $core_x0 [expr {$channel_y0 - 5}] [expr {$core_x0 + 12}] [expr {$channel_y0 + 7}]] \
  {u_req_in.pin_user*}
