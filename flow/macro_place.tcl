source flow/lib.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [sram_macros]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc size_of { macros role } {
  set master [[dict get $macros $role] getMaster]
  return [list [$master getWidth] [$master getHeight]]
}

proc place_sram { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

lassign [size_of $macros lane0] lane_width lane_height
lassign [size_of $macros noise] noise_width noise_height
lassign [size_of $macros profile] profile_width profile_height
set halo [dbu $::env(SRX_MACRO_HALO)]

# LANE ROWS
# The lane memories take the four corners, pins facing the core's middle: the
# north pair R0, the south pair MX. The gap between the south pair is the
# receiver's, next to the afe_clk pad, and the gap between the north pair the
# host interface's, under the SPI pads.
set north_y [expr { [$core yMax] - $lane_height }]
set south_top [expr { [$core yMin] + $lane_height }]
set east_x [expr { [$core xMax] - $lane_width }]
place_sram [dict get $macros lane0] [$core xMin] $north_y R0
place_sram [dict get $macros lane1] $east_x $north_y R0
place_sram [dict get $macros lane2] [$core xMin] [$core yMin] MX
place_sram [dict get $macros lane3] $east_x [$core yMin] MX
if { [dict exists $macros lane4] } {
  utl::error FLW 905 "A fifth lane has no place in the four-corner floorplan."
}

# LANE DEPTH AND NOISE MAP POSITION
# The height between the lane rows holds, from south to north, the south lane
# tiles, the noise map with the detector on its pins, and the north lane tiles.
# West of the noise map and the detector, the slot loop, BIST and clock unit
# take a column. The lane depth and the column's width are chosen so that the
# lane tiles, the detector and the column are filled alike. Each depends on
# the other, so a few rounds settle them.
set lane_area [cell_area [cells_under {u_core.g_tile[0].}]]
set detector_area [cell_area [cells_under {u_core.u_detector. u_core.u_report_fifo.}]]
set column_area [cell_area [cells_under {u_core.u_slot_loop. u_core.u_mbist. u_core.u_clk_rst.}]]
set band [expr { $north_y - $south_top - $noise_height - 6 * $halo }]
set noise_x [snap [expr { ([$core xMin] + [$core xMax] - $noise_width) / 2 }] [$core xMin] $site_width]
for { set round 0 } { $round < 4 } { incr round } {
  set detector_width [expr { [$core xMax] - $noise_x }]
  set lane_depth [expr { round($band * $lane_area * $detector_width \
    / ($detector_area * $lane_width + 2.0 * $lane_area * $detector_width)) }]
  set fill [expr { $lane_area / ([um $lane_depth] * [um $lane_width]) }]
  set column_height [expr { $north_y - $south_top - 2 * $lane_depth - 2 * $halo }]
  set column_width [dbu [expr { $column_area / $fill / [um $column_height] }]]
  set noise_x [snap [expr { [$core xMin] + $column_width + $halo }] [$core xMin] $site_width]
}
utl::report [format "Lane tile depth %.1f um, west column %.1f um wide, %.0f%% fill" \
  [um $lane_depth] [um $column_width] [expr { 100 * $fill }]]

# NOISE MAP, PINS UP
# The noise map stands on the south lane tiles at the west column's edge. Its
# pins face the detector, which fills the core's width east of the column up
# to the north lane tiles. East of the noise map a wide passage joins the two
# halves of the core.
# Macro origins go on the row grid, so that their pins stay on the
# manufacturing grid (DRT-0416 on the noise map's pins otherwise).
set noise_y [snap [expr { $south_top + 2 * $halo + $lane_depth }] [$core yMin] $row_height]
place_sram [dict get $macros noise] $noise_x $noise_y MX

# PROFILE MEMORY, PINS DOWN
# The profile memory stands in the east corner of the detector's region, pins
# down into the detector that writes it. In the middle of the region (R15) it
# split the detector's logic, whose nets then ran round it: 900 um of wire on
# a path that missed setup by 4.4 ns after routing.
set detector_top [snap [expr { $north_y - 2 * $halo - $lane_depth }] [$core yMin] $row_height]
set profile_x [snap [expr { [$core xMax] - $profile_width }] [$core xMin] $site_width]
if { $profile_x + $profile_width > [$core xMax] } {
  set profile_x [expr { $profile_x - $site_width }]
}
place_sram [dict get $macros profile] $profile_x [expr { $detector_top - $profile_height }] R0

# CHANNELS
# Two macros side by side must leave a channel for routing. Channels under
# 100 um get a soft blockage, so that global placement keeps logic out of them
# and only buffers land there. The wider central channel keeps room for the
# sample bus registers.
set min_channel [dbu 40]
set narrow_channel [dbu 100]
set boxes {}
dict for {role inst} $macros {
  lappend boxes $role [$inst getBBox]
}
foreach {role_a box_a} $boxes {
  foreach {role_b box_b} $boxes {
    if { $role_a ne $role_b && [$box_a xMax] <= [$box_b xMin] } {
      set y_low [expr { max([$box_a yMin], [$box_b yMin]) }]
      set y_high [expr { min([$box_a yMax], [$box_b yMax]) }]
      set gap [expr { [$box_b xMin] - [$box_a xMax] }]
      if { $y_low < $y_high && $gap < $min_channel } {
        utl::error FLW 911 "Channel between $role_a and $role_b is [um $gap] um."
      }
      if { $y_low < $y_high && $gap < $narrow_channel } {
        set blockage [odb::dbBlockage_create $block [$box_a xMax] $y_low [$box_b xMin] $y_high]
        $blockage setSoft
      }
    }
    if { $role_a ne $role_b && [$box_a yMax] <= [$box_b yMin] } {
      set x_low [expr { max([$box_a xMin], [$box_b xMin]) }]
      set x_high [expr { min([$box_a xMax], [$box_b xMax]) }]
      if { $x_low < $x_high && [$box_b yMin] - [$box_a yMax] < $min_channel } {
        utl::error FLW 912 "Channel between $role_a and $role_b is \
          [um [expr { [$box_b yMin] - [$box_a yMax] }]] um."
      }
    }
  }
}

# REPORT
dict for {role inst} $macros {
  set box [$inst getBBox]
  utl::report [format "%-8s %-38s %-3s %8.2f %8.2f %8.2f %8.2f" $role [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
