source flow/lib.tcl

# REGION LEGALIZATION
# When a single cell of a region finds no site, the legalizer says nothing and
# places the whole region again from its corners. Otherwise a few percent of a
# region's cells move more than 20 um, so a quarter stops the step.
foreach region [[ord::get_db_block] getRegions] {
  set insts [[lindex [$region getGroups] 0] getInsts]
  set far 0
  foreach inst $insts {
    lassign $::region_start([$inst getName]) start_x start_y
    lassign [$inst getLocation] x y
    if { abs($x - $start_x) + abs($y - $start_y) > [dbu 20] } {
      incr far
    }
  }
  utl::report [format "Region %-8s %5d of %5d cells moved over 20 um" [$region getName] $far [llength $insts]]
  if { $far > 0.25 * [llength $insts] } {
    utl::error FLW 933 "Region [$region getName] was legalized from its corners."
  }
}
