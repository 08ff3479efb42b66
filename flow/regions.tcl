source flow/lib.tcl

set core [[ord::get_db_block] getCoreArea]
set macros [sram_macros]
set halo [dbu $::env(SRX_MACRO_HALO)]

# Global placement counts every placement blockage of the block against the
# room of each region, wherever the blockage lies, so each region makes room
# for them too.
proc blocked_area { } {
  set area 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    set area [expr { $area + [um [$box getDX]] * [um [$box getDY]] }]
  }
  return $area
}

# Adds an exclusive region of the given width in front of an edge, deep enough
# to hold the cells at SRX_REGION_DENSITY. Direction 1 grows up, -1 down. The
# region starts on the first whole row past the edge, since rows that touch a
# macro's halo are cut. Its sides are moved inward onto the site grid, because
# the legalizer aligns cells to sites and would leave some sticking out of a
# region whose side lies between two sites. The region keeps its name
# prefixes, so that later cells can join it. Returns the far edge.
proc make_region { name prefixes cells x_low x_high edge direction } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set x_low [expr { [$core xMin] + int(ceil(double($x_low - [$core xMin]) / $site_width)) * $site_width }]
  set x_high [expr { [$core xMin] + int(floor(double($x_high - [$core xMin]) / $site_width)) * $site_width }]
  if { [llength $cells] == 0 } {
    utl::error FLW 920 "Region $name has no cells."
  }
  set area [cell_area $cells]
  set needed [expr { $area / $::env(SRX_REGION_DENSITY) + [blocked_area] }]
  set depth [dbu [expr { $needed / [um [expr { $x_high - $x_low }]] }]]
  set depth [expr { int(ceil(double($depth) / [$site getHeight])) * [$site getHeight] }]
  set rows [expr { double($edge - [$core yMin]) / [$site getHeight] }]
  if { $direction > 0 } {
    set y_low [expr { [$core yMin] + int(ceil($rows)) * [$site getHeight] }]
    set y_high [expr { $y_low + $depth }]
  } else {
    set y_high [expr { [$core yMin] + int(floor($rows)) * [$site getHeight] }]
    set y_low [expr { $y_high - $depth }]
  }
  foreach other [$block getRegions] {
    foreach box [$other getBoundaries] {
      if { [$box xMin] < $x_high && $x_low < [$box xMax] && [$box yMin] < $y_high && $y_low < [$box yMax] } {
        utl::error FLW 921 "Region $name overlaps region [$other getName]."
      }
    }
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  odb::dbStringProperty_create $region prefixes $prefixes
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  utl::report [format "Region %-8s %5d cells %9.0f um2 %8.2f %8.2f %8.2f %8.2f" $name [llength $cells] $area \
    [um $x_low] [um $y_low] [um $x_high] [um $y_high]]
  return [expr { $direction > 0 ? $y_high : $y_low }]
}

# An exclusive region over a given box, its sides moved inward onto the site
# grid and its top and bottom onto whole rows.
proc make_box_region { name prefixes x_low y_low x_high y_high } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set x_low [expr { [$core xMin] + int(ceil(double($x_low - [$core xMin]) / $site_width)) * $site_width }]
  set x_high [expr { [$core xMin] + int(floor(double($x_high - [$core xMin]) / $site_width)) * $site_width }]
  set y_low [expr { [$core yMin] + int(ceil(double($y_low - [$core yMin]) / $row_height)) * $row_height }]
  set y_high [expr { [$core yMin] + int(floor(double($y_high - [$core yMin]) / $row_height)) * $row_height }]
  set cells {}
  foreach inst [cells_under $prefixes] {
    if { [$inst getGroup] eq "NULL" } {
      lappend cells $inst
    }
  }
  if { [llength $cells] == 0 } {
    utl::error FLW 922 "Region $name has no cells."
  }
  foreach other [$block getRegions] {
    foreach box [$other getBoundaries] {
      if { [$box xMin] < $x_high && $x_low < [$box xMax] && [$box yMin] < $y_high && $y_low < [$box yMax] } {
        utl::error FLW 923 "Region $name overlaps region [$other getName]."
      }
    }
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  odb::dbStringProperty_create $region prefixes $prefixes
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  set area [cell_area $cells]
  utl::report [format "Region %-8s %5d cells %9.0f um2 %8.2f %8.2f %8.2f %8.2f, %.0f%% full" $name [llength $cells] \
    $area [um $x_low] [um $y_low] [um $x_high] [um $y_high] \
    [expr { 100 * $area / ([um [expr { $x_high - $x_low }]] * [um [expr { $y_high - $y_low }]]) }]]
}

# READ CAPTURE
# The read data of a lane memory or the noise map leaves about 1 ns of the
# period, so its capture registers and test-mode gates get a strip of their own
# right at the pins. Left to the placer, they drifted up to 450 um towards
# their loads. The strip is named after the memory's role with _read.
proc add_read_strip { name inst halo } {
  set cells {}
  foreach pin [read_pins $inst] {
    lappend cells {*}[read_chain $pin]
  }
  # Duplicates are dropped by name, because sorted handles follow memory
  # addresses, which change from run to run, and the group keeps the order.
  set unique [dict create]
  foreach cell $cells {
    dict set unique [$cell getName] $cell
  }
  set cells [dict values $unique]
  set box [$inst getBBox]
  if { [$inst getOrient] eq "R0" } {
    return [make_region $name {} $cells [$box xMin] [$box xMax] [expr { [$box yMin] - $halo }] -1]
  }
  return [make_region $name {} $cells [$box xMin] [$box xMax] [expr { [$box yMax] + $halo }] 1]
}

# LANE TILES
# Each tile fills the space in front of its accumulator macro, beyond the read
# strip, up to the noise map in the south and to the detector in the north.
set noise_box [[dict get $macros noise] getBBox]
set profile_box [[dict get $macros profile] getBBox]
set detector_top [$profile_box yMax]
for { set lane 0 } { [dict exists $macros lane$lane] } { incr lane } {
  set inst [dict get $macros lane$lane]
  set box [$inst getBBox]
  set edge [add_read_strip lane${lane}_read $inst $halo]
  if { [$inst getOrient] eq "R0" } {
    make_box_region lane$lane [list "u_core.g_tile\[$lane\]."] [$box xMin] [expr { $detector_top + $halo }] \
      [$box xMax] $edge
  } else {
    make_box_region lane$lane [list "u_core.g_tile\[$lane\]."] [$box xMin] $edge \
      [$box xMax] [expr { [$noise_box yMin] - $halo }]
  }
}

# DETECTOR
# The detector stands on the noise map's pins and reaches east to the core
# edge, up to the north lane tiles, with the profile memory in its east
# corner. The report FIFO, which the detector fills, shares its region.
set edge [add_read_strip noise_read [dict get $macros noise] $halo]
make_box_region detector {u_core.u_detector. u_core.u_report_fifo.} [$noise_box xMin] $edge [$core xMax] $detector_top

# HOST INTERFACE
# Register file and SPI target take the gap between the two north macros, down
# to the detector, under the SPI pads.
set west_box [[dict get $macros lane0] getBBox]
set east_box [[dict get $macros lane1] getBBox]
make_box_region host {u_core.u_regfile. u_core.u_spi.} [expr { [$west_box xMax] + $halo }] \
  $detector_top [expr { [$east_box xMin] - $halo }] [$core yMax]

# AFE RECEIVER
# The receiver fills the gap between the south macros, next to afe_clk.
# The half-rate divider, its test mux and reset synchronizer join the
# receiver, which holds every clk_half register. In the old slot region the
# divider's output ran 780 um to the mux and its slew reached 1.5 ns.
set divider [[ord::get_db_block] findInst {u_core.u_clk_rst.half_div$_DFF_PN0_}]
if { $divider eq "NULL" } {
  utl::error FLW 932 "The half-rate divider flop is missing."
}
set feedback [[[$divider findITerm D] getNet] getITerms]
set half_clock_prefixes {u_core.u_clk_rst.half_div u_core.u_clk_rst.u_half_mux. u_core.u_clk_rst.u_half_sync.}
foreach iterm $feedback {
  if { [$iterm isOutputSignal] } {
    lappend half_clock_prefixes [plain_name [$iterm getInst]]
  }
}
set south_west [[dict get $macros lane2] getBBox]
set south_east [[dict get $macros lane3] getBBox]
make_box_region afe_rx [list u_core.u_afe_rx. {*}$half_clock_prefixes] [expr { [$south_west xMax] + $halo }] \
  [$core yMin] [expr { [$south_east xMin] - $halo }] [$south_west yMax]

# SLOT LOOP, BIST AND CLOCKS
# The slot loop, the memory BIST and the clock and reset unit take the passage
# west of the noise map and the detector. It lies between the lanes that the
# slot loop and the BIST reach and next to the osc_clk pad, which keeps the
# always-on clock branch short.
make_box_region slot {u_core.u_slot_loop. u_core.u_mbist. u_core.u_clk_rst.} [$core xMin] \
  [expr { [$noise_box yMin] - $halo }] [expr { [$noise_box xMin] - $halo }] [expr { $detector_top + $halo }]
