source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/lib.tcl

set start [clock seconds]
set stem 5_2_route

# DESIGN
# The release database, with its fill cells, is the start.
read_db $::env(SRX_ECO_START)
set ::block [ord::get_db_block]
set block $::block
set db [ord::get_db]

# NETS OVER THEIR LIMITS
# The repair below may change only the ECO's own nets and the nets that are
# already over a slew or capacitance limit on the extraction of the
# start database. Elsewhere it would work from placement estimates on nets
# that the base's hold ECO sized on the extraction, and in R38 it put a
# sg13g2_buf_1 on a detour of 800 um that the extraction then found at
# 411 fF.
set ::clock_tree_built 1
read_sdc $::env(SRX_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SRX_ECO_START_SPEF)
sta::redirect_string_begin
report_check_types -max_capacitance -max_slew -violators
set listed [sta::redirect_string_end]
set over_limit [dict create]
foreach line [split $listed \n] {
  if { ![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} [string trim $line] -> pin_name] } {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net ne "NULL" && ![string match u_pad_* $pin_name] } {
    dict set over_limit [$net getName] 1
  }
}
puts "Nets over a limit on the start extraction: [dict size $over_limit]"
foreach name [dict keys $over_limit] {
  puts "  $name"
}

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

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# NETLIST EDITS
# Written by flow/eco_diff.py: new cells and nets, and the anchor pins that
# take a new cone.
source $::env(SRX_ECO_PATCH)
utl::report "ECO netlist: [llength $::eco_new_insts] cells added, [llength $::eco_removed] registers removed."

# STARTING PLACES
# Each new cell starts at the mean place of the placed cells on its nets.
# Nets of more than 30 pins (clocks, resets, scan enable) are left out, and
# three passes let a chain of new cells settle between its ends.
proc net_is_local { net } {
  return [expr { $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getITermCount] <= 30 }]
}
set placed [dict create]
for { set pass 0 } { $pass < 3 } { incr pass } {
  foreach inst $::eco_new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![net_is_local $net] } {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if { $cell eq $inst } {
          continue
        }
        if { [dict exists $before_insts [$cell getName]] || [dict exists $placed $cell] } {
          lassign [$cell getLocation] x y
          set sum_x [expr { $sum_x + $x }]
          set sum_y [expr { $sum_y + $y }]
          incr count
        }
      }
    }
    if { $count > 0 } {
      $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
      dict set placed $inst 1
    }
  }
}
# A new cell that drives clock pins goes next to them instead, so that its
# output wire is short and the clock edge stays sharp.
foreach inst $::eco_new_insts {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set sink [$other getInst]
      if { $sink ne $inst && [[$other getMTerm] getName] eq "CLK" && [$other isInputSignal]
           && ([dict exists $before_insts [$sink getName]] || [dict exists $placed $sink]) } {
        lassign [$sink getLocation] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
    }
  }
  if { $count > 0 } {
    $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
    dict set placed $inst 1
  }
}
# A cell whose nets are all large, such as a tie cell, takes the mean place of
# the placed cells on those nets.
foreach inst $::eco_new_insts {
  if { [dict exists $placed $inst] } {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell ne $inst && ([dict exists $before_insts [$cell getName]] || [dict exists $placed $cell]) } {
        lassign [$cell getLocation] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
    }
  }
  if { $count > 0 } {
    $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
    dict set placed $inst 1
  }
}
foreach inst $::eco_new_insts {
  if { ![dict exists $placed $inst] } {
    utl::error FLW 980 "New cell [$inst getName] has no placed neighbour."
  }
  $inst setPlacementStatus PLACED
}

proc distance { inst other } {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [expr { abs($x - $other_x) + abs($y - $other_y) }]
}

proc nearest { inst candidates } {
  set best ""
  set best_distance 1e30
  foreach name $candidates {
    set other [$::block findInst $name]
    if { $other eq $inst } {
      continue
    }
    set length [distance $inst $other]
    if { $length < $best_distance } {
      set best $other
      set best_distance $length
    }
  }
  return $best
}

# CLOCKS
# A new register, or a release register that the ECO moves to another clock,
# takes the leaf clock net of the nearest other release register on the same
# source, so that it sits on the tree at the depth of its neighbours.
foreach entry $::eco_clock_pins {
  lassign $entry inst pin key
  set sibling [nearest $inst [dict get $::eco_clock_siblings $key]]
  if { $sibling eq "" } {
    utl::error FLW 983 "Register [$inst getName] has no other register on its clock source."
  }
  set term [$inst findITerm $pin]
  if { [$term getNet] ne "NULL" } {
    lappend ::eco_old_nets [$term getNet]
    $term disconnect
  }
  $term connect [[$sibling findITerm CLK] getNet]
  utl::report "Clock of [$inst getName] from the leaf net of [$sibling getName]."
}

# SCAN
# New clock gates open for shift like the rest, and each new register goes
# into the chain between a neighbour on its own clock and that neighbour's
# successor, so that no chain changes clock at the new register.
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
foreach inst $::eco_new_insts {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  set enable [$inst findITerm SCE]
  set tie [$enable getNet]
  $enable disconnect
  $enable connect $scan_enable
  if { $tie ne "NULL" } {
    lappend ::eco_old_nets $tie
  }
}

# The scan data pin (or lockup latch input) that a net reaches through
# buffers and delay cells, searched breadth first, or nothing.
proc next_scan_pin { net } {
  set nets [list $net]
  for { set depth 0 } { $depth < 20 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set cell [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$cell getMaster] getName]
        if { $pin eq "SCD" || ([string match sg13g2_dllrq* $master] && $pin eq "D") } {
          return $iterm
        }
        if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
          lappend next [[$cell findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

proc chain_successor { flop } {
  return [next_scan_pin [[$flop findITerm Q] getNet]]
}

# Chain of each scan flop, traced from the scan input pads through buffers,
# delay cells and lockup latches.
proc trace_chains { } {
  set chain_of [dict create]
  set lengths {}
  for { set chain 0 } { $chain < 4 } { incr chain } {
    set pin [next_scan_pin [[[$::block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]]
    set length 0
    while { $pin ne "" && $length < 100000 } {
      set cell [$pin getInst]
      if { [[$pin getMTerm] getName] eq "SCD" } {
        dict set chain_of [$cell getName] $chain
        incr length
      }
      set pin [next_scan_pin [[$cell findITerm Q] getNet]]
    }
    lappend lengths $length
  }
  return [list $chain_of $lengths]
}

# Each new register goes into the shortest chain that holds a neighbour on its
# own clock, next to the nearest such neighbour, so that the chain lengths stay
# within one of each other.
lassign [trace_chains] chain_of chain_lengths
utl::report "Scan chains before the ECO: $chain_lengths flops."
set stitched 0
foreach inst $::eco_new_flops {
  [$inst findITerm SCE] connect $scan_enable
  set key ""
  foreach entry $::eco_clock_pins {
    if { [lindex $entry 0] eq $inst } {
      set key [lindex $entry 2]
    }
  }
  if { $key eq "" } {
    utl::error FLW 981 "New register [$inst getName] has no clock neighbours to share a chain with."
  }
  set siblings [dict get $::eco_clock_siblings $key]
  set ranked {}
  foreach name $siblings {
    if { ![dict exists $chain_of $name] } {
      continue
    }
    set chain [dict get $chain_of $name]
    lappend ranked [list [lindex $chain_lengths $chain] [distance $inst [$block findInst $name]] $name]
  }
  set done 0
  foreach candidate [lsort -integer -index 0 [lsort -real -index 1 $ranked]] {
    lassign $candidate length length_um name
    set previous [$block findInst $name]
    set successor [chain_successor $previous]
    if { $successor eq "" } {
      continue
    }
    set next_cell [$successor getInst]
    if { [lsearch -exact $siblings [$next_cell getName]] < 0 } {
      continue
    }
    set data [$successor getNet]
    $successor disconnect
    [$inst findITerm SCD] connect $data
    $successor connect [[$inst findITerm Q] getNet]
    set chain [dict get $chain_of $name]
    lset chain_lengths $chain [expr { [lindex $chain_lengths $chain] + 1 }]
    dict set chain_of [$inst getName] $chain
    utl::report "Scan: [$inst getName] stitched into chain $chain between [$previous getName] and [$next_cell getName]."
    incr stitched
    set done 1
    break
  }
  if { !$done } {
    utl::error FLW 982 "No place for [$inst getName] in a chain next to a register on its clock."
  }
}
utl::report "Scan chains after the ECO: $chain_lengths flops."

# DEAD CELLS
# A cell whose outputs drive nothing after the edits is removed, and so are
# the cells that then drive only it. Registers, clock gates, memories and
# pads are never removed here.
proc net_has_loads { net } {
  if { [$net getBTermCount] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

set work {}
foreach net $::eco_old_nets {
  lappend work [$net getName]
}
set removed_anchor_names {}
foreach inst $::eco_removed {
  lappend removed_anchor_names [$inst getName]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm isInputSignal] } {
      lappend work [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

set swept 0
set removed_names $removed_anchor_names
while { [llength $work] > 0 } {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [net_has_loads $net] } {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  foreach cell $drivers {
    set master [$cell getMaster]
    if { [$master isBlock] || [$master isPad] || [$master isSequential] || [string match sg13g2_slgcp* [$master getName]] } {
      continue
    }
    set dead 1
    foreach iterm [$cell getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_has_loads [$iterm getNet]] } {
        set dead 0
      }
    }
    if { !$dead } {
      continue
    }
    foreach iterm [$cell getITerms] {
      set other [$iterm getNet]
      if { $other ne "NULL" && [$other getSigType] ni {POWER GROUND} } {
        lappend work [$other getName]
      }
    }
    lappend removed_names [$cell getName]
    odb::dbInst_destroy $cell
    incr swept
  }
}
utl::report "ECO sweep: $swept dead cells removed."

# REGIONS
# New cells join the region of their unit, found by the region's name prefixes.
foreach region [$block getRegions] {
  set prefixes [[odb::dbStringProperty_find $region prefixes] getValue]
  set group [lindex [$region getGroups] 0]
  foreach inst $::eco_new_insts {
    if { [$inst getGroup] ne "NULL" } {
      continue
    }
    set name [regsub {^eco_} [plain_name $inst] {}]
    foreach prefix $prefixes {
      if { [string first $prefix $name] == 0 } {
        $group addInst $inst
        break
      }
    }
  }
}

# ELECTRICAL REPAIR
# New nets can carry far more load than the cone they replace (the shift
# resets of the SPI target on one gate, BIST_EN to every memory), so slew,
# capacitance and fanout are repaired as the first round of the hold ECO
# does, on placement estimates with the flow's margins.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set held {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] ne "SIGNAL" || [dict exists $over_limit $name] } {
    continue
  }
  if { ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net] } {
    continue
  }
  $net setDoNotTouch 1
  lappend held $net
}
utl::report "Nets held out of the electrical repair: [llength $held]"
log_cmd repair_design -cap_margin 10 -slew_margin 10
foreach net $held {
  $net setDoNotTouch 0
}

# A net over its limit only on the extraction looks well within it on the
# estimates, so the repair leaves it. Its driver takes the next size instead
# (R38: a slice score flop at 305 fF against 300 fF).
set upsized 0
foreach name [dict keys $over_limit] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if { ![regexp {^(sg13g2_\w+)_(\d+)$} $master -> base size] } {
      continue
    }
    set bigger [$db findMaster ${base}_[expr { 2 * $size }]]
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      set barred [expr { $barred || [string match $pattern ${base}_[expr { 2 * $size }]] }]
    }
    if { $bigger eq "NULL" || $barred } {
      utl::warn FLW 986 "No larger cell than $master for the driver of $name."
      continue
    }
    $driver swapMaster $bigger
    utl::report "Driver [$driver getName] of $name: $master to [$bigger getName]"
    incr upsized
  }
}

# FANOUT ON CLOCK NETS
# The repair leaves alone the nets that a clock reaches, such as the shift
# resets of the SPI target, which spi_cs_n gates and which now hang on one new
# gate. Each new net with more loads than the fanout bar gets a buffer for
# every eight loads, taken in order along the row.
set fanout_bar 8
set fanout_buffers 0
set repeaters 0
set repeater_length [expr { 500 * [$block getDbUnitsPerMicron] }]
foreach inst [concat $::eco_new_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    set loads {}
    foreach other [$net getITerms] {
      if { [$other isInputSignal] } {
        lassign [[$other getInst] getLocation] x y
        lappend loads [list $x $y $other]
      }
    }
    if { [llength $loads] <= $fanout_bar } {
      continue
    }
    # A sg13g2_buf_8 at the loads' centre drives the group buffers, so that
    # the new gate sees one short load.
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      set sum_x [expr { $sum_x + [lindex $load 0] }]
      set sum_y [expr { $sum_y + [lindex $load 1] }]
    }
    set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] eco_fanout_root$fanout_buffers]
    set trunk [odb::dbNet_create $block eco_fanout_trunk$fanout_buffers]
    [$root findITerm A] connect $net
    [$root findITerm X] connect $trunk
    set root_x [expr { $sum_x / [llength $loads] }]
    set root_y [expr { $sum_y / [llength $loads] }]
    $root setLocation $root_x $root_y
    $root setPlacementStatus PLACED
    lappend ::eco_new_insts $root
    # The new gate stays by its inputs, and may be far from its loads (R38:
    # the SPI shift reset gate 1.7 mm from its trunk, at 315 fF and 4.0 ns).
    # A sg13g2_buf_4 every repeater_length along the L path from the gate to
    # the trunk keeps each stretch of wire short.
    lassign [$inst getLocation] gate_x gate_y
    set span_x [expr { abs($root_x - $gate_x) }]
    set span [expr { $span_x + abs($root_y - $gate_y) }]
    set hops [expr { int(ceil(double($span) / $repeater_length)) - 1 }]
    set hop_net $net
    for { set hop 1 } { $hop <= $hops } { incr hop } {
      set along [expr { $span * $hop / ($hops + 1) }]
      if { $along <= $span_x } {
        set x [expr { $gate_x + ($root_x >= $gate_x ? $along : -$along) }]
        set y $gate_y
      } else {
        set x $root_x
        set y [expr { $gate_y + ($root_y >= $gate_y ? 1 : -1) * ($along - $span_x) }]
      }
      set repeater [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_fanout_repeater$repeaters]
      set next_net [odb::dbNet_create $block eco_fanout_hop$repeaters]
      [$repeater findITerm A] connect $hop_net
      [$repeater findITerm X] connect $next_net
      $repeater setLocation [expr { int($x) }] [expr { int($y) }]
      $repeater setPlacementStatus PLACED
      lappend ::eco_new_insts $repeater
      set hop_net $next_net
      incr repeaters
    }
    if { $hop_net ne $net } {
      [$root findITerm A] disconnect
      [$root findITerm A] connect $hop_net
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    for { set first 0 } { $first < [llength $loads] } { incr first $fanout_bar } {
      set group [lrange $loads $first [expr { $first + $fanout_bar - 1 }]]
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_fanout$fanout_buffers]
      set branch [odb::dbNet_create $block eco_fanout_net$fanout_buffers]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y pin
        $pin disconnect
        $pin connect $branch
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
      [$buffer findITerm A] connect $trunk
      [$buffer findITerm X] connect $branch
      $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $buffer setPlacementStatus PLACED
      lappend ::eco_new_insts $buffer
      incr fanout_buffers
    }
  }
}
utl::report "Fanout buffers on new nets: $fanout_buffers, with $repeaters repeaters."

# PLACEMENT
# Only new and resized cells move: every other release cell is locked while
# the legalizer runs, and gets its own status back afterwards.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before_insts $name] } {
    $inst setPlacementStatus [lindex [dict get $before_insts $name] 2]
  }
}
check_placement -verbose

# ROUTE
# A net is routed again if its pins changed or one of its cells is new,
# resized or moved.
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net] } {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 1] eq [$inst getLocation]
       && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName] } {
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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stem}_eco_congestion.rpt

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
  utl::error FLW 983 "Antenna violations remain after $antenna_rounds repair rounds."
}
if { ![design_is_routed] } {
  utl::error FLW 984 "The ECO route left unrouted nets."
}
set markers 0
set stream [open $::env(REPORTS_DIR)/${stem}_drc.rpt]
foreach line [split [read $stream] \n] {
  if { [string match "violation type:*" [string trim $line]] } {
    incr markers
  }
}
close $stream
if { $markers > 0 } {
  utl::error FLW 985 "The ECO route ends with $markers violations."
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The names of the cells removed and added, for the frozen check's exceptions.
set stream [open $::env(REPORTS_DIR)/${stem}_eco_cells.txt w]
foreach name [lsort $removed_names] {
  puts $stream "removed $name"
}
foreach inst $::eco_new_insts {
  puts $stream "added [$inst getName] [[$inst getMaster] getName]"
}
close $stream

write_db $::env(SRX_ECO_ODB)
write_sdc $::env(SRX_ECO_SDC)
utl::report [format "Functional ECO: %d cells added, %d swept, %d registers stitched, %d antenna rounds, %.1f min." \
  [llength $::eco_new_insts] $swept $stitched $antenna_rounds [expr { ([clock seconds] - $start) / 60.0 }]]
