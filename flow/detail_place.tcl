source flow/lib.tcl

# SUPPLIES
# Buffers from repair_design are not on the supply nets yet.
global_connect

# REPAIR BUFFERS
# Buffers from repair_design join no group, and the legalizer pushes any that
# stand inside an exclusive region out of it, some 250 um away. Each one joins
# the region that holds its centre instead. A buffer left on a memory or in
# the halo beside one, where every free row around is a region's, joins the
# nearest region, because the nearest free site outside them can be 700 um away.
set block [ord::get_db_block]
set regions [$block getRegions]
foreach region $regions {
  set joined([$region getName]) 0
}
set memories {}
set margin [expr { [dbu $::env(SRX_MACRO_HALO)] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend memories [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }
}
foreach inst [$block getInsts] {
  if { [$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set nearest ""
  set on_memory 0
  foreach memory $memories {
    lassign $memory x_low y_low x_high y_high
    if { $x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high } {
      set on_memory 1
    }
  }
  foreach region $regions {
    set bounds [lindex [$region getBoundaries] 0]
    set dx [expr { max(0, [$bounds xMin] - $x, $x - [$bounds xMax]) }]
    set dy [expr { max(0, [$bounds yMin] - $y, $y - [$bounds yMax]) }]
    if { $dx + $dy == 0 || ($on_memory && ($nearest eq "" || $dx + $dy < $distance)) } {
      set nearest $region
      set distance [expr { $dx + $dy }]
    }
    if { $dx + $dy == 0 } {
      break
    }
  }
  if { $nearest ne "" } {
    [lindex [$nearest getGroups] 0] addInst $inst
    incr joined([$nearest getName])
  }
}

# The legalizer starts a region's cell at its nearest site and searches only
# inside the region. A cell that stands more than half a site west or half a
# row south of its region fails at once, and the legalizer then places the
# whole region again from its corners. Cells are therefore moved wholly inside
# their region first, which takes less than a cell width.
foreach region $regions {
  set bounds [lindex [$region getBoundaries] 0]
  set moved($region) 0
  foreach inst [[lindex [$region getGroups] 0] getInsts] {
    set box [$inst getBBox]
    set x [expr { max([$bounds xMin], min([$box xMin], [$bounds xMax] - [$box getDX])) }]
    set y [expr { max([$bounds yMin], min([$box yMin], [$bounds yMax] - [$box getDY])) }]
    if { $x != [$box xMin] || $y != [$box yMin] } {
      lassign [$inst getLocation] location_x location_y
      $inst setLocation [expr { $location_x + $x - [$box xMin] }] [expr { $location_y + $y - [$box yMin] }]
      incr moved($region)
    }
  }
}

# Start of legalization, for the check after it
foreach region $regions {
  foreach inst [[lindex [$region getGroups] 0] getInsts] {
    set ::region_start([$inst getName]) [$inst getLocation]
  }
}

foreach region $regions {
  set fill [region_fill $region]
  utl::report [format "Region %-8s %5d cells joined, %3d moved inside, %.0f%% full" [$region getName] \
    $joined([$region getName]) $moved($region) [expr { 100 * $fill }]]
  if { $fill > 0.9 } {
    utl::error FLW 931 "Region [$region getName] is too full to legalize."
  }
}
