source flow/lib.tcl

# SCAN FLOPS
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] ne "NULL" } {
    lappend flops $inst
  }
}
if { [llength $flops] < 4 } {
  utl::error FLW 970 "Only [llength $flops] scan flops, too few for four chains."
}

# ROUGH PLACEMENT
# The pad ring places every pin, so the flow skips its placement without IOs
# and the flops reach this step without a location. A short placement gives
# them one. The next global placement starts again from the centre.
set unplaced 0
foreach inst $flops {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  utl::report "Scan flops without a location: $unplaced, placing roughly"
  global_placement -density $::env(PLACE_DENSITY) -overflow 0.2
}

# CLOCK DOMAINS
# Each flop belongs to the root of its clock and the edge it samples on. The
# half-rate mux is a root of its own although it selects osc_clk in test mode.
set ::scan_roots {
  u_pad_osc_clk                      clk_core
  u_pad_afe_clk                      clk_afe
  u_pad_spi_sclk                     clk_spi
  u_core.u_clk_rst.u_half_mux.u_cell clk_half
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Returns {clock edge}, or nothing if the net leads to no root.
proc clock_root { net inverted } {
  if { $net eq "NULL" } {
    return {}
  }
  set driver [net_driver $net]
  if { $driver eq "NULL" } {
    return {}
  }
  set inst [$driver getInst]
  set name [plain_name $inst]
  if { [dict exists $::scan_roots $name] } {
    return [list [dict get $::scan_roots $name] [expr { $inverted ? "fall" : "rise" }]]
  }
  switch -glob [[$inst getMaster] getName] {
    sg13g2_buf_* -
    sg13g2_dlygate* {
      return [clock_root [[$inst findITerm A] getNet] $inverted]
    }
    sg13g2_inv_* {
      return [clock_root [[$inst findITerm A] getNet] [expr { !$inverted }]]
    }
    sg13g2_slgcp_1 {
      return [clock_root [[$inst findITerm CLK] getNet] $inverted]
    }
    sg13g2_mux2_* {
      set roots {}
      foreach pin {A0 A1} {
        set root [clock_root [[$inst findITerm $pin] getNet] $inverted]
        if { $root ne {} && $root ni $roots } {
          lappend roots $root
        }
      }
      if { [llength $roots] == 1 } {
        return [lindex $roots 0]
      }
    }
  }
  return {}
}

set domain [dict create]
foreach inst $flops {
  set root [clock_root [[$inst findITerm CLK] getNet] 0]
  if { $root eq {} } {
    utl::error FLW 971 "Scan flop [plain_name $inst] has a clock with no known root."
  }
  dict set domain $inst $root
}

# SYNCHRONIZER PAIRS
# A first stage may feed only its own second stage, so the two are stitched
# as one unit. The first stage then never ends a chain or drives a lockup.
set second_stage [dict create]
set paired [dict create]
foreach inst $flops {
  if { ![regexp {\.stage1\M} [plain_name $inst]] } {
    continue
  }
  set prefix [lindex [regexp -inline {^.*\.stage} [plain_name $inst]] 0]
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "D" && [$load findITerm SCD] ne "NULL"
         && [string first ${prefix}2 [plain_name $load]] == 0 } {
      lappend next $load
    }
  }
  if { [llength $next] != 1 } {
    utl::error FLW 972 "Synchronizer stage [plain_name $inst] has no single second stage."
  }
  if { [dict get $domain $inst] ne [dict get $domain [lindex $next 0]] } {
    utl::error FLW 973 "Synchronizer stages of [plain_name $inst] are in different clock domains."
  }
  dict set second_stage $inst [lindex $next 0]
  dict set paired [lindex $next 0] 1
}

# GROUPS
set groups [dict create]
foreach inst $flops {
  if { [dict exists $paired $inst] } {
    continue
  }
  set unit [list $inst]
  if { [dict exists $second_stage $inst] } {
    lappend unit [dict get $second_stage $inst]
  }
  dict lappend groups [dict get $domain $inst] $unit
}

# Falling-edge groups come first, so that a chain only ever steps from a
# falling to a rising edge, which is a half-cycle path and needs no lockup.
# The rest run from north to south in the order of the floorplan. The order
# is fixed rather than taken from the rough placement, where the clk_half and
# clk_afe groups share the receiver's region and could swap between builds.
set keyed {}
foreach key {{clk_spi fall} {clk_spi rise} {clk_core rise} {clk_half rise} {clk_afe rise}} {
  if { [dict exists $groups $key] } {
    lappend keyed [list $key]
  }
}
if { [llength $keyed] != [dict size $groups] } {
  utl::error FLW 988 "Scan domains [dict keys $groups] are not all in the chain order."
}

# SERPENTINE ORDER
# Strips run east-west from the north edge of the group and alternate in
# direction. The strip pitch of sqrt(3 A / n) roughly minimizes wire for n
# flops spread over an area A.
proc serpentine { units } {
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr { max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) }]
  set top [tcl::mathfunc::max {*}$ys]
  set height [expr { max(1, $top - [tcl::mathfunc::min {*}$ys]) }]
  set pitch [expr { max([dbu 4], sqrt(3.0 * $width * $height / [llength $units])) }]

  set keyed {}
  foreach unit $units x $xs y $ys {
    set strip [expr { int(($top - $y) / $pitch) }]
    lappend keyed [list $unit $strip [expr { $strip % 2 ? -$x : $x }]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

set order {}
foreach entry $keyed {
  lappend order {*}[serpentine [dict get $groups [lindex $entry 0]]]
}

# CHAIN HEADS
# scan_in is timed against clk_core in functional mode, so the first flop of
# each chain is a port register, and the port skew limit binds their clock
# arrivals. Heads picked by location across the die were 0.58 ns apart (R13).
# The chains that start on clk_core therefore start on bits of one register
# next to the scan_in pads, which share a clock branch.
set pad_x 0
set pad_y 0
for { set index 0 } { $index < 4 } { incr index } {
  lassign [[$block findInst u_pad_scan_in_$index] getLocation] x y
  set pad_x [expr { $pad_x + $x / 4.0 }]
  set pad_y [expr { $pad_y + $y / 4.0 }]
}
# The scan wire from a head to the rest of its chain is long, so only
# registers whose bits drive one or two loads qualify. A select register with a
# wide fanout lost 0.5 ns of placed slack as a head.
set vectors [dict create]
foreach unit [dict get $groups {clk_core rise}] {
  if { [llength $unit] != 1 || ![regexp {^(.*)\[\d+\]\$[^.]*$} [plain_name $unit] -> base] } {
    continue
  }
  set output [[lindex $unit 0] findITerm Q]
  if { [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] <= 3 } {
    dict lappend vectors $base $unit
  }
}
set best ""
dict for {base bits} $vectors {
  if { [llength $bits] < 4 } {
    continue
  }
  set distance 0
  foreach bit $bits {
    lassign [$bit getLocation] x y
    set distance [expr { $distance + (abs($x - $pad_x) + abs($y - $pad_y)) / [llength $bits] }]
  }
  if { $best eq "" || $distance < $best_distance } {
    set best $base
    set best_distance $distance
  }
}
if { $best eq "" } {
  utl::error FLW 981 "No clk_core register of four bits is left to start the chains."
}
set keyed {}
foreach bit [dict get $vectors $best] {
  lassign [$bit getLocation] x y
  lappend keyed [list $bit [expr { abs($x - $pad_x) + abs($y - $pad_y) }]]
}
set heads [lmap entry [lrange [lsort -real -index 1 $keyed] 0 3] { lindex $entry 0 }]

# FOUR CHAINS
# A unit goes to the chain in whose share of the order its middle falls. A
# chain that starts on clk_core takes a head and one unit less from the order,
# and the shares are settled again until the heads stay put.
set total [llength $flops]
proc split_chains { units heads_taken total } {
  set bounds {}
  set sum 0
  foreach taken [lrange $heads_taken 0 2] {
    set sum [expr { $sum + $total / 4.0 - $taken }]
    lappend bounds $sum
  }
  set chains [list {} {} {} {}]
  set count 0
  foreach unit $units {
    set middle [expr { $count + 0.5 * [llength $unit] }]
    set chain 0
    foreach bound $bounds {
      if { $middle >= $bound } {
        incr chain
      }
    }
    lset chains $chain [concat [lindex $chains $chain] $unit]
    incr count [llength $unit]
  }
  return $chains
}
proc without { units removed } {
  set kept {}
  foreach unit $units {
    if { [llength $unit] != 1 || $unit ni $removed } {
      lappend kept $unit
    }
  }
  return $kept
}
set heads_taken {0 1 1 1}
for { set round 0 } { $round < 4 } { incr round } {
  set used [tcl::mathop::+ {*}$heads_taken]
  set chains [split_chains [without $order [lrange $heads 0 [expr { $used - 1 }]]] $heads_taken $total]
  set taken {}
  foreach chain $chains {
    lappend taken [expr { [llength $chain] > 0 && [dict get $domain [lindex $chain 0]] eq {clk_core rise} }]
  }
  if { $taken eq $heads_taken } {
    break
  }
  set heads_taken $taken
}
if { $taken ne $heads_taken } {
  utl::error FLW 982 "The chain heads do not settle."
}
set used 0
for { set index 0 } { $index < 4 } { incr index } {
  if { [lindex $heads_taken $index] } {
    lset chains $index [concat [list [lindex $heads $used]] [lindex $chains $index]]
    incr used
  }
}
set count $total
utl::report "Scan chain heads: $used bits of $best"

set seen [dict create]
foreach chain $chains {
  if { [llength $chain] == 0 } {
    utl::error FLW 974 "A scan chain is empty."
  }
  foreach inst $chain {
    dict set seen $inst 1
  }
}
if { [dict size $seen] != $total || $count != $total } {
  utl::error FLW 975 "[expr { $total - [dict size $seen] }] scan flops are in no chain."
}

# LOCKUP LATCHES
# The latch is open while the launching clock is low, so a bit launched on
# one clock waits for the next edge of another. Its name starts with the
# launching flop's, so that it joins that flop's region.
proc lockup_latch { flop } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name "[$flop getName]_lockup"
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie_hi]
  set output [odb::dbNet_create $block ${name}_q]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect [[$flop findITerm Q] getNet]
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm Q] connect $output

  lassign [$flop getLocation] x y
  set x [expr { $x + [[$flop getMaster] getWidth] }]
  foreach cell [list $latch $tie] {
    $cell setOrient [$flop getOrient]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set x [expr { $x + [[$cell getMaster] getWidth] }]
  }
  return $latch
}

# STITCHING
set report {}
set latches 0
for { set index 0 } { $index < 4 } { incr index } {
  set pad [$block findInst u_pad_scan_in_$index]
  set net [[$pad findITerm p2c] getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block scan_in_${index}_core]
    [$pad findITerm p2c] connect $net
  }

  set chain [lindex $chains $index]
  set segments {}
  set start [lindex $chain 0]
  set length 0
  set previous ""
  foreach flop $chain {
    if { $previous ne "" && [dict get $domain $previous] ne [dict get $domain $flop] } {
      set from_edge [lindex [dict get $domain $previous] 1]
      set to_edge [lindex [dict get $domain $flop] 1]
      if { $from_edge eq "rise" && $to_edge eq "fall" } {
        utl::error FLW 976 "Chain $index steps from a rising to a falling edge at [plain_name $flop]."
      }
      lappend segments [list flops [dict get $domain $previous] $start $previous $length]
      if { $from_edge eq $to_edge } {
        set latch [lockup_latch $previous]
        set net [[$latch findITerm Q] getNet]
        lappend segments [list lockup [plain_name $latch]]
        incr latches
      } else {
        lappend segments [list edge]
      }
      set start $flop
      set length 0
    }
    set data [$flop findITerm SCD]
    $data disconnect
    $data connect $net
    set net [[$flop findITerm Q] getNet]
    set previous $flop
    incr length
  }
  lappend segments [list flops [dict get $domain $previous] $start $previous $length]

  if { [regexp {\.stage1\M} [plain_name $previous]] } {
    utl::error FLW 977 "Chain $index ends on synchronizer stage [plain_name $previous]."
  }

  # The RTL ties scan_out low until this point.
  set output [[$block findInst u_pad_scan_out_$index] findITerm c2p]
  set old [$output getNet]
  $output disconnect
  $output connect $net
  if { $old ne "NULL" } {
    set driver [net_driver $old]
    if { [$old getITermCount] == 1 && $driver ne "NULL"
         && [string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$driver getInst]
    }
    if { [$old getITermCount] == 0 && [$old getBTermCount] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  lappend report [list $index [llength $chain] $segments]
}

# CHECK BY TRACE
# Each chain is followed again through the database from its scan_in pad to
# its scan_out pad, taking only scan data pins and lockup latches.
set visited 0
for { set index 0 } { $index < 4 } { incr index } {
  set net [[[$block findInst u_pad_scan_in_$index] findITerm p2c] getNet]
  set target [[$block findInst u_pad_scan_out_$index] findITerm c2p]
  set steps 0
  while { 1 } {
    set next {}
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if { $iterm eq $target || $pin eq "SCD"
           || ($pin eq "D" && [string match *_lockup [$inst getName]]) } {
        lappend next $iterm
      }
    }
    if { [llength $next] != 1 } {
      utl::error FLW 978 "Chain $index forks or breaks at net [$net getName]."
    }
    set iterm [lindex $next 0]
    if { $iterm eq $target } {
      break
    }
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      incr visited
    }
    set net [[[$iterm getInst] findITerm Q] getNet]
    if { [incr steps] > $total + 16 } {
      utl::error FLW 979 "Chain $index loops."
    }
  }
}
if { $visited != $total } {
  utl::error FLW 980 "The chains reach [expr { $total - $visited }] scan flops fewer than there are."
}

# REPORT
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lengths {}
foreach entry $report {
  lassign $entry index length segments
  lappend lengths $length
  set crossings [llength [lsearch -all -index 0 $segments lockup]]
  puts $file "chain $index: scan_in\[$index\] to scan_out\[$index\], $length flops, lockup latches $crossings"
  foreach segment $segments {
    switch [lindex $segment 0] {
      flops {
        lassign $segment kind key first last count
        puts $file [format "  %-8s %-4s %5d flops, %s to %s" {*}$key $count \
          [plain_name $first] [plain_name $last]]
      }
      lockup {
        puts $file "  lockup latch [lindex $segment 1]"
      }
      edge {
        puts $file "  falling to rising edge, half a cycle without a lockup latch"
      }
    }
  }
  puts $file ""
}
close $file

set summary {}
foreach key [lsort [dict keys $groups]] {
  set count 0
  foreach unit [dict get $groups $key] {
    incr count [llength $unit]
  }
  lappend summary "[join $key /] $count"
}
utl::report "Scan domains: [join $summary {, }]"
utl::report "Scan chains: lengths [join $lengths { }], [dict size $second_stage] synchronizer pairs kept together, $latches lockup latches"
