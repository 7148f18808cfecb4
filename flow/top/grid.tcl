# tevel_ucm rows, taps and power grid, shared by the floorplans of every release

# Rows and taps
# Each tile has its 217 ports in 28 um of its channel edge. The rows stop
# six rows short of that edge, so that the wires into the ports do not
# compete with cells for the tracks there; the tiles abut each other and
# the core's edges elsewhere.
cut_rows -halo_width_x 0.54 -halo_width_y 1.62
place_row_taps TAPCELL_ASAP7_75t_L 25

# Power grid
# Rails on M1 and M2, M5 and M6 straps over the standard cells, and a mesh of
# M8 and M9 over the whole block, whose M9 straps are the block's supply
# pins. M5 meets M8 through via stacks of eight cuts, at the cells' M5 straps
# and at every crossing of an M8 strap with a tile's M5 strap, so that M6
# and M7 stay nearly free over the tile rows. Sign-off feeds each tile's
# power into the middle of its M5 straps, 0.12 um wide, so the M8 pairs run
# at 12.33 um, a twelfth of the distance between the two rows' middles, with
# a pair across the middle of every tile: the stacks there are 0.65 um from
# where the current enters, and M9 pairs every 10.8 um keep the M8 runs to
# the pins short. With M8 pairs every 10.8 um, M9 every 21.6 um and stacks of
# four cuts that drop was 3.8%, against the top's 2%. The M6 pairs sit
# midway between the M8 pairs, where the stacks clear them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 12.33 -offset 0.933
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 0.5 -pitch 12.33 -offset 6.64
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 0.5 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name tiles -macro -cells ucm_bank -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078 -max_rows 8 -max_columns 2
pdngen

# The M6 straps end at the west region, with their vias to M5. Over the
# tile rows they would block the crossbar's M6 tracks, and in the channel
# the crossbar needs every horizontal track: there the global route
# overfilled M6 with the straps in place. The M5 straps reach M8 through the
# via stacks, which keep only their own pads on M6.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set west_edge [expr {round(($core_x0 + $west_width) * $units)}]
set strap_length [expr {2 * $units}]
set trimmed 0
foreach net_name {VDD VSS} {
  set cut_boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box xMax] <= $west_edge ||
          [$box xMax] - [$box xMin] < $strap_length} {
        continue
      }
      if {[$box xMin] < $west_edge} {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] $west_edge [$box yMax] STRIPE
      }
      lappend cut_boxes [list [expr {max([$box xMin], $west_edge)}] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbSBox_destroy $box
      incr trimmed
    }
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box xMin] < $west_edge} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getTopLayer] getName] ne "M6"} {
        continue
      }
      foreach cut $cut_boxes {
        lassign $cut x0 y0 x1 y1
        if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}
puts "grid: $trimmed M6 straps cut back to the west region"

# The M5 straps in the channel stop 1.08 um short of the tile rows, inside
# the rows' keep-out. Run to the tile edge, they took the M5 tracks above
# about ten ports of every tile, which the router then reached from M6 with
# pads too close to their neighbours' to pass the end-of-line rules.
set keep_out [expr {round(1.08 * $units)}]
set low_end [expr {round($channel_y0 * $units)}]
set high_end [expr {round($channel_y1 * $units)}]
set shortened 0
foreach net_name {VDD VSS} {
  set cut_boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box xMin] < $west_edge ||
          [$box yMax] <= $low_end || [$box yMin] >= $high_end} {
        continue
      }
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$y0 < $low_end + $keep_out} {
        lappend cut_boxes [list [$box xMin] $y0 [$box xMax] [expr {$low_end + $keep_out}]]
        set y0 [expr {$low_end + $keep_out}]
      }
      if {$y1 > $high_end - $keep_out} {
        lappend cut_boxes [list [$box xMin] [expr {$high_end - $keep_out}] [$box xMax] $y1]
        set y1 [expr {$high_end - $keep_out}]
      }
      if {$y0 == [$box yMin] && $y1 == [$box yMax]} {
        continue
      }
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $y0 [$box xMax] $y1 STRIPE
      odb::dbSBox_destroy $box
      incr shortened
    }
  }
  # The via stacks on the cut ends go too, with their pads on M6 and M7
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && ([[$box getTechLayer] getName] ni {M6 M7} ||
                            max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) >= $strap_length)} {
        continue
      }
      foreach cut $cut_boxes {
        lassign $cut x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}
puts "grid: $shortened M5 straps shortened at the tile rows"
check_supplies
