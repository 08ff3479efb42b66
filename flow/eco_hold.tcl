source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set start [clock seconds]
set stem 5_4_eco_round$::env(SRX_ECO_ROUND)

# DESIGN
read_db $::env(SRX_ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SRX_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# With three corners loaded, clk_half takes the slow corner's latency up to
# its divider at the fast and typical corners too. That shows false hold
# misses of up to 50 ps from clk_core into clk_half (afe_gain, afe_run), so
# hold between the two is left out here and judged by the one-corner checks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_half]
set_false_path -hold -from [get_clocks clk_half] -to [get_clocks clk_core]

# PARASITICS
# Sign-off's extraction of the input database, from a session of its own.
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(SRX_ECO_SPEF_IN)/$corner.spef
}

proc report_corners { label } {
  foreach corner {slow typ fast} {
    set worst {max 1e9 min 1e9}
    foreach delay {max min} {
      foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
        dict set worst $delay [expr { min([dict get $worst $delay], [get_property $path slack]) }]
      }
    }
    utl::report [format "%s, %s corner: setup %+.3f ns, hold %+.3f ns" $label $corner \
      [dict get $worst max] [dict get $worst min]]
  }
}

report_corners "Before the ECO"

# STARTING POINT
# Instances and the pins of each net, to find what the repair changed.
remove_fillers
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
  dict set before_nets [$net getName] [net_pins $net]
}

# HOLD REPAIR
# The routing layers and adjustments of the flow's global route.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
# LONG CLOCK NETS
# Where the always-on registers are few and far apart, the tree left leaf
# nets of up to 2 mm behind one buffer, and sign-off saw clock slews of 414 ps
# at the typical corner (R16). Loads more than 400 um from the driver get a
# buffer of their own for each group of them within 400 um of each other.
# Only the first round splits, because the new buffers stand far from their
# drivers in turn.
set reach [expr { 400 * [$block getDbUnitsPerMicron] }]
set clock_buffers 0
foreach net [expr { $::env(SRX_ECO_ROUND) == 1 ? [$block getNets] : {} }] {
  if { [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [[$net getWire] getLength] < 2 * $reach } {
    continue
  }
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    if { $distance > $reach } {
      lappend far [list $iterm $x $y $distance]
    }
  }
  set far [lsort -real -decreasing -index 3 $far]
  while { [llength $far] > 0 } {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if { abs($x - $seed_x) + abs($y - $seed_y) <= $reach } {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry iterm x y
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set location [list [ord::dbu_to_microns [expr { $sum_x / [llength $group] }]] \
      [ord::dbu_to_microns [expr { $sum_y / [llength $group] }]]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
      -buffer_name eco_clock_buffer$clock_buffers -net_name eco_clock_net$clock_buffers
    incr clock_buffers
  }
}
utl::report "Buffers on long clock nets: $clock_buffers"

# DATA NETS
# Sign-off's extraction found one flop output at 323 fF against 300 (R16).
log_cmd repair_design -cap_margin 10 -slew_margin 10

log_cmd repair_timing -hold -hold_margin $::env(SRX_ECO_HOLD_MARGIN) \
  -setup_margin $::env(SRX_ECO_SETUP_MARGIN) -verbose

# The repair can leave a few endpoints inside the margin (RSZ-0064). Each gets
# a delay cell in front of its pin. The cell adds about 0.25 ns at the slow
# corner, so it goes only where setup has 0.4 ns to spare. Pins are collected
# first, because an insertion invalidates the paths found before it.
set delay_cell sg13g2_dlygate4sd1_1
set setup_room 0.4
set leftover {}
foreach path [find_timing_paths -path_delay min -slack_max $::env(SRX_ECO_HOLD_MARGIN) \
                -group_path_count 1000 -endpoint_path_count 1] {
  lappend leftover [get_full_name [get_property $path endpoint]]
}
set delay_cells 0
foreach pin_name $leftover {
  set pin [get_pins $pin_name]
  set setup 1e9
  foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
    set setup [expr { min($setup, [get_property $path slack]) }]
  }
  if { $setup < $setup_room } {
    utl::warn FLW 971 "Hold at $pin_name stays inside the margin: [format %.3f $setup] ns of setup to spare."
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $delay_cell -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_delay$delay_cells -net_name eco_hold_net$delay_cells
  incr delay_cells
}
utl::report "Delay cells in front of $delay_cells of [llength $leftover] endpoints left by repair_timing."
report_corners "After the repair, new nets estimated"

# LEGALIZATION
# Only the new cells move. Every other instance is locked around the placer
# and gets its own status back after it.
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before_insts $name] } {
    lappend added $inst
    continue
  }
  lassign [dict get $before_insts $name] master location status
  if { [[$inst getMaster] getName] ne $master } {
    lappend resized $inst
    continue
  }
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before_insts $name] } {
    $inst setPlacementStatus [lindex [dict get $before_insts $name] 2]
  }
}
check_placement -verbose
utl::report "ECO cells: [llength $added] added, [llength $resized] resized."

# ECO ROUTE
# A net is routed again if its pins changed or one of its cells is new,
# resized or moved.
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net] } {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr { ![dict exists $before_insts $name]
    || [lindex [dict get $before_insts $name] 1] ne [$inst getLocation]
    || [lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName] }]
  if { !$moved } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::report "ECO route: [dict size $touched] nets touched, $destroyed wires removed."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
log_cmd detailed_route {*}$route_args
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  log_cmd detailed_route {*}$route_args
  incr antenna_rounds
}
if { [check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log] } {
  utl::error FLW 974 "Antenna violations remain after $antenna_rounds repair rounds."
}
if { ![design_is_routed] } {
  utl::error FLW 972 "The ECO route left unrouted nets."
}

# The router's marker report is empty when the route is clean.
set markers 0
set stream [open $::env(REPORTS_DIR)/${stem}_drc.rpt]
foreach line [split [read $stream] \n] {
  if { [string match "violation type:*" [string trim $line]] } {
    incr markers
  }
}
close $stream
if { $markers > 0 } {
  utl::error FLW 973 "The ECO route ends with $markers violations."
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULT
write_db $::env(SRX_ECO_ODB)
set new_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $before_insts [$inst getName]] && $master ni $::env(FILL_CELLS) } {
    dict incr new_cells $master
  }
}
utl::report "Hold ECO cells added: $new_cells; $delay_cells delay cells, [llength $resized] resized, $antenna_rounds antenna rounds."
utl::report [format "Hold ECO took %.1f min." [expr { ([clock seconds] - $start) / 60.0 }]]
