source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set start [clock seconds]
set stem 5_4_eco_round$::env(SRX_ECO_ROUND)

# DESIGN
read_db $::env(SRX_ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SRX_SDC_FILE)
set_propagated_clock [all_clocks]
set ::sta_recovery_removal_checks_enabled 1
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

# SCAN CHAIN ENDS
# The first round swaps each chain end that the tree left far from its
# clock's mean arrival for a flop near it (flow/scan_ends.tcl), before the
# heads are measured below.
if { $::env(SRX_ECO_ROUND) == 1 } {
  set ::scan_end_report $::env(REPORTS_DIR)/${stem}_scan_ends.txt
  source flow/scan_ends.tcl
}

# PORT REGISTERS
# The chain heads take scan_in, the only input timed against clk_core in
# functional mode, so sign-off holds their clock within 0.5 ns of the mean
# arrival of all clk_core registers. The tree step judges them on placement
# parasitics, and in R31 they came 0.73 ns early on the extraction, behind the
# always-on branch. The first two rounds therefore measure them here, as
# sign-off does (midway between early and late, at the slow corner), and the
# heads on each clock net, when more than 0.15 ns early, get a chain of delay
# cells in front of their clock pins.
# The second round corrects what the first round's estimate of its own cells
# missed. A late head is only reported, because nothing here speeds a clock.
source /opt/signoff/sdc.tcl
set port_least 0.15
set port_cells 0
if { $::env(SRX_ECO_ROUND) < 3 } {
  lassign [::clock_arrival::measure clk_core] clock_name clock_pins clock_means
  if { ![dict exists $clock_means slow] } {
    utl::error FLW 969 "No mean clk_core arrival at the slow corner."
  }
  set port_target [dict get $clock_means slow]
  set heads {}
  foreach path [find_timing_paths -from [get_ports scan_in*] -path_delay max \
                  -group_path_count 100 -endpoint_path_count 1] {
    set head [get_cells -of_objects [get_property $path endpoint]]
    set clock_pin [get_pins -quiet "[get_full_name $head]/CLK"]
    if { [llength $clock_pin] != 1 } {
      continue
    }
    set clocks [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
    if { [dict exists $clocks clk_core slow] } {
      lappend heads [get_full_name $clock_pin]
    }
  }
  if { [llength $heads] == 0 } {
    utl::error FLW 968 "No clk_core register takes scan_in."
  }
  # The path iterator reads stale arrivals until timing is updated.
  proc head_latency { pins } {
    sta::worst_slack_cmd max
    set total 0.0
    foreach pin $pins {
      set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core]
      set total [expr { $total + [dict get $corners slow] }]
    }
    return [expr { $total / [llength $pins] }]
  }

  # Heads on one clock net share one chain, placed at the first of them.
  set head_nets [dict create]
  foreach pin_name [lsort -unique $heads] {
    set pin [get_pins $pin_name]
    dict lappend head_nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net_name pins} $head_nets {
    set head_start [head_latency $pins]
    set latency $head_start
    set chain 0
    while { $chain < 6 } {
      set remaining [sta::time_sta_ui [expr { $port_target - $latency }]]
      set cell ""
      foreach {candidate delay} {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.08} {
        if { $remaining >= $delay + $port_least / 2 || ($candidate eq "sg13g2_buf_2" && $remaining > $port_least) } {
          set cell $candidate
          break
        }
      }
      if { $cell eq "" } {
        break
      }
      set inst [sta::sta_to_db_inst [[lindex $pins 0] instance]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_port_clock$port_cells -net_name eco_port_clock_net$port_cells
      incr port_cells
      incr chain
      set latency [head_latency $pins]
    }
    utl::report [format "Port registers on %s (%d): clock %.3f to %.3f ns against a mean of %.3f ns, %d cells" \
      $net_name [llength $pins] [sta::time_sta_ui $head_start] [sta::time_sta_ui $latency] \
      [sta::time_sta_ui $port_target] $chain]
    if { [sta::time_sta_ui [expr { $latency - $port_target }]] > 0.3 } {
      utl::warn FLW 967 "Port registers on $net_name arrive over 0.3 ns after the mean clk_core arrival."
    }
  }
}
utl::report "Delay cells on port register clocks: $port_cells"
# LONG CLOCK NETS
# Leaf nets whose loads lie on both sides of the noise map detour around it,
# up to four times their span (R17: 1,052 um of wire for loads 260 um apart),
# and the clock pins on them saw up to 213 ps at the typical corner. On each
# net with a load over the slew bar at any corner, every group of loads within
# 250 um of each other gets a buffer at its centre, the driver's own group
# too, so that the detour wire feeds buffer inputs only. A net with a single
# group gets one where that group lies more than 250 um from the driver. Only
# the first round splits, on the extraction of the routed database.
set clock_slew_bar 0.17
set reach [expr { 250 * [$block getDbUnitsPerMicron] }]
set clock_buffers 0
set clock_nets 0

# Each buffer is the smallest that drives its group with 0.13 ns of output
# slew at the slow corner (Liberty tables: 38, 76 and 150 fF for buf_2, _4 and
# _8). The load is 4 fF a pin and 0.3 fF for each micron of the group's span,
# which covers the routed wire that placement estimates leave out. R30 put
# buf_8 everywhere, 19 of its 47 right next to a single load.
set clock_pin_ff 4.0
set clock_wire_ff 0.3
set clock_buffer_ff [dict create sg13g2_buf_2 38.0 sg13g2_buf_4 76.0]
set clock_cells [dict create]
proc load_iterms { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
      lappend loads $iterm
    }
  }
  return $loads
}
proc iterm_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set slow_nets {}
foreach net [expr { $::env(SRX_ECO_ROUND) == 1 ? [$block getNets] : {} }] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set worst 0.0
  foreach iterm [load_iterms $net] {
    set worst [expr { max($worst, [get_property [iterm_pin $iterm] slew_max]) }]
  }
  if { $worst > $clock_slew_bar } {
    lappend slow_nets $net
    utl::report [format "Clock net %s: slew %.3f ns" [$net getName] $worst]
  }
}
foreach net $slow_nets {
  set far {}
  foreach iterm [load_iterms $net] {
    lassign [$iterm getAvgXY] found x y
    lappend far [list $iterm $x $y]
  }
  set groups {}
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
    lappend groups $group
  }
  if { [llength $groups] == 1 } {
    set driver_x ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [$iterm getAvgXY] found driver_x driver_y
      }
    }
    set group [lindex $groups 0]
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      set sum_x [expr { $sum_x + [lindex $entry 1] }]
      set sum_y [expr { $sum_y + [lindex $entry 2] }]
    }
    if { $driver_x eq "" || abs($sum_x / [llength $group] - $driver_x)
         + abs($sum_y / [llength $group] - $driver_y) <= $reach } {
      utl::warn FLW 975 "Clock net [$net getName] has one group of loads next to its driver and is left as it is."
      continue
    }
  }
  incr clock_nets
  foreach group $groups {
    set pins {}
    set sum_x 0
    set sum_y 0
    set xs {}
    set ys {}
    foreach entry $group {
      lassign $entry iterm x y
      lappend pins [iterm_pin $iterm]
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      lappend xs $x
      lappend ys $y
    }
    set center_x [expr { $sum_x / [llength $group] }]
    set center_y [expr { $sum_y / [llength $group] }]
    lappend xs $center_x
    lappend ys $center_y
    set span [ord::dbu_to_microns [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]]
    set load_ff [expr { $clock_pin_ff * [llength $group] + $clock_wire_ff * $span }]
    set cell sg13g2_buf_8
    foreach candidate {sg13g2_buf_2 sg13g2_buf_4} {
      if { $load_ff <= [dict get $clock_buffer_ff $candidate] } {
        set cell $candidate
        break
      }
    }
    dict incr clock_cells $cell
    set location [list [ord::dbu_to_microns $center_x] [ord::dbu_to_microns $center_y]]
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name eco_clock_buffer$clock_buffers -net_name eco_clock_net$clock_buffers
    incr clock_buffers
  }
}
utl::report "Buffers on slow clock nets: $clock_buffers on $clock_nets nets ($clock_cells)."

# LONG DATA NETS
# Where a net detours around the noise map, the extraction's capacitance
# stands well over the estimate that repair_design works from (R17: rx_active
# at 323 fF against 300, not seen by the repair). Each net over the bar on the
# extraction, 80% of its driver's limit at the slow corner, gets a buffer
# beside its driver for the loads more than 100 um away.
set data_cap_share 0.8
set cap_limits [dict create]
foreach lib_file $::env(SLOW_LIB_FILES) {
  if { ![string match *stdcell* $lib_file] } {
    continue
  }
  set stream [open $lib_file]
  set cell ""
  foreach line [split [read $stream] \n] {
    if { [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line all name] } {
      set cell $name
    } elseif { [regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line all limit] && $cell ne "" } {
      if { ![dict exists $cap_limits $cell] || $limit < [dict get $cap_limits $cell] } {
        dict set cap_limits $cell $limit
      }
    }
  }
  close $stream
}
if { [dict size $cap_limits] < 50 } {
  utl::error FLW 978 "Only [dict size $cap_limits] cells with a capacitance limit in $::env(SLOW_LIB_FILES)."
}
set near [expr { 100 * [$block getDbUnitsPerMicron] }]
set span [expr { 400 * [$block getDbUnitsPerMicron] }]
set data_buffers 0
foreach net [expr { $::env(SRX_ECO_ROUND) == 1 ? [$block getNets] : {} }] {
  if { [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if { ![dict exists $cap_limits $master] } {
    continue
  }
  set box [$net getTermBBox]
  if { [$box dx] + [$box dy] < $span } {
    continue
  }
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name [get_nets -of_objects [iterm_pin $driver]]]
  set listing [sta::redirect_string_end]
  if { ![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $listing all low dash high] } {
    utl::error FLW 976 "No capacitance for net [$net getName] in:\n$listing"
  }
  set cap [expr { $high eq "" ? $low : $high }]
  if { $cap <= $data_cap_share * [dict get $cap_limits $master] } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set pins {}
  foreach iterm [load_iterms $net] {
    lassign [$iterm getAvgXY] found x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $near } {
      lappend pins [iterm_pin $iterm]
    }
  }
  if { [llength $pins] == 0 } {
    utl::warn FLW 977 "Net [$net getName] at [format %.0f [expr { $cap * 1000 }]] fF has no load far from its driver."
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
    -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
    -buffer_name eco_data_buffer$data_buffers -net_name eco_data_net$data_buffers
  utl::report [format "Data net %s: %.0f fF, %d far loads buffered" [$net getName] [expr { $cap * 1000 }] [llength $pins]]
  incr data_buffers
}
utl::report "Buffers on heavy data nets: $data_buffers"

# MEMORY PINS
# The memories' Liberty gives their outputs a 64 fF limit and their inputs a
# 0.5952 ns slew limit at the slow corner, which repair_design judges on
# estimates only. In R34 a profile memory output drove 83 fF of routed wire to
# a capture cell 225 um away, and one address pin saw 0.597 ns. An output over
# 80% of its limit on the extraction gets a buffer at the pin for all its
# loads, and an input over 90% gets one at the pin in front of it.
set macro_limits [dict create]
foreach lib_file $::env(SLOW_LIB_FILES) {
  if { [string match *stdcell* $lib_file] || [string match *_io_* $lib_file] } {
    continue
  }
  set stream [open $lib_file]
  set cell ""
  foreach line [split [read $stream] \n] {
    if { [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line all name] } {
      set cell $name
      dict set macro_limits $cell [dict create cap 1e9 slew 1e9]
    } elseif { $cell ne "" && [regexp {^\s*max_capacitance\s*:\s*"?([0-9.]+)} $line all limit] } {
      dict set macro_limits $cell cap [expr { min($limit, [dict get $macro_limits $cell cap]) }]
    } elseif { $cell ne "" && [regexp {^\s*max_transition\s*:\s*"?([0-9.]+)} $line all limit] } {
      dict set macro_limits $cell slew [expr { min($limit, [dict get $macro_limits $cell slew]) }]
    }
  }
  close $stream
}
set macro_buffers 0
foreach inst [expr { $::env(SRX_ECO_ROUND) == 1 ? [$block getInsts] : {} }] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![dict exists $macro_limits $master] } {
    utl::error FLW 966 "No Liberty limits for the memory $master in SLOW_LIB_FILES."
  }
  set cap_limit [dict get $macro_limits $master cap]
  set slew_limit [dict get $macro_limits $master slew]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set pin [iterm_pin $iterm]
    lassign [$iterm getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if { [$iterm isOutputSignal] } {
      set loads [lmap load [load_iterms $net] { iterm_pin $load }]
      if { [llength $loads] == 0 } {
        continue
      }
      sta::redirect_string_begin
      report_net -digits 4 [get_full_name [get_nets -of_objects $pin]]
      set listing [sta::redirect_string_end]
      if { ![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $listing all low dash high] } {
        utl::error FLW 965 "No capacitance for net [$net getName] in:\n$listing"
      }
      set cap [expr { $high eq "" ? $low : $high }]
      if { $cap <= 0.8 * $cap_limit } {
        continue
      }
      utl::report [format "Memory output %s: %.0f fF against %.0f fF, buffered" [get_full_name $pin] \
        [expr { $cap * 1000 }] [expr { $cap_limit * 1000 }]]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location $location \
        -buffer_name eco_memory_buffer$macro_buffers -net_name eco_memory_net$macro_buffers
      incr macro_buffers
    } elseif { [$iterm isInputSignal] } {
      set slew [get_property $pin slew_max]
      if { ![string is double -strict $slew] || $slew <= 0.9 * $slew_limit } {
        continue
      }
      utl::report [format "Memory input %s: slew %.3f ns against %.3f ns, buffered" [get_full_name $pin] \
        $slew $slew_limit]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
        -buffer_name eco_memory_buffer$macro_buffers -net_name eco_memory_net$macro_buffers
      incr macro_buffers
    }
  }
}
utl::report "Buffers at memory pins: $macro_buffers"

# HEAVY BUFFER NETS
# SOFT-RESET TREES
# The flow times no path through a clear arc, so repair_design buffers the
# trees of the two soft resets with sg13g2_buf_1, at 0.4 to 0.8 ns a stage.
# In R43 the assertion of DP_RESET then reached the ERRORS counters' clock gate
# through a cleared register 0.235 ns late at the slow corner. The first round
# gives each sg13g2_buf_1 and sg13g2_buf_2 of those trees the size
# sg13g2_buf_4, in place. A tree is followed from the Q of the soft-reset
# register through buffers, inverters and hold cells, and through at most two
# other gates, such as the test-mode bypass, up to the registers' pins.
proc reset_tree_buffers { net depth visited_name found_name } {
  upvar 1 $visited_name visited $found_name found
  if { $net eq "NULL" || [dict exists $visited [$net getName]] } {
    return
  }
  dict set visited [$net getName] 1
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL" || [$inst findITerm GATE_N] ne "NULL" } {
      continue
    }
    set output [$inst findITerm X]
    if { $output eq "NULL" } {
      set output [$inst findITerm Y]
    }
    if { $output eq "NULL" } {
      continue
    }
    if { [regexp {^sg13g2_buf_\d+$} $master] } {
      if { [regexp {^sg13g2_buf_[12]$} $master] } {
        dict set found [$inst getName] $inst
      }
      reset_tree_buffers [$output getNet] $depth visited found
    } elseif { [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master] } {
      reset_tree_buffers [$output getNet] $depth visited found
    } elseif { $depth < 2 } {
      reset_tree_buffers [$output getNet] [expr { $depth + 1 }] visited found
    }
  }
}
set reset_buffers 0
if { $::env(SRX_ECO_ROUND) == 1 } {
  set launches [get_cells -quiet {u_core.u_clk_rst.dp_release* u_core.u_clk_rst.afe_hold*}]
  if { [llength $launches] != 2 } {
    utl::error FLW 966 "Found [llength $launches] soft-reset registers, not 2."
  }
  set visited [dict create]
  set found [dict create]
  foreach launch $launches {
    set output [[sta::sta_to_db_inst $launch] findITerm Q]
    reset_tree_buffers [$output getNet] 0 visited found
  }
  dict for {name inst} $found {
    replace_cell [[iterm_pin [$inst findITerm X]] instance] [lindex [get_lib_cells */sg13g2_buf_4] 0]
    incr reset_buffers
  }
}
utl::report "Soft-reset tree buffers resized to sg13g2_buf_4: $reset_buffers"

# LATE CHAIN TAILS
# The last flop of a chain drives scan_out, so in shift mode it is a port
# register too, and sign-off holds its clock within 1.2 ns of the mean. In R43
# a tail behind the report FIFO's gates came 1.29 ns late, five buffer levels
# below a gate of 64 flops. The first round gives each sg13g2_buf_2 on the
# clock path of a tail more than 1.0 ns late, from its clock pin up to the
# nearest clock gate, the size sg13g2_buf_4, in place.
set tail_buffers 0
if { $::env(SRX_ECO_ROUND) == 1 } {
  for { set index 0 } { $index < 4 } { incr index } {
    set pad [$block findInst u_pad_scan_out_$index]
    set net [[$pad findITerm c2p] getNet]
    set tail ""
    while { $net ne "NULL" && $tail eq "" } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" } {
        break
      }
      if { [$driver findITerm CLK] ne "NULL" } {
        set tail $driver
      } elseif { [string match sg13g2_buf_* [[$driver getMaster] getName]] } {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    if { $tail eq "" } {
      utl::error FLW 965 "No flop drives scan_out\[$index\] through buffers."
    }
    set clock_pin [iterm_pin [$tail findITerm CLK]]
    set clocks [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
    if { ![dict exists $clocks clk_core slow] } {
      continue
    }
    set late [sta::time_sta_ui [expr { [dict get $clocks clk_core slow] - $port_target }]]
    utl::report [format "Chain %d tail %s: clock %.3f ns after the mean" $index [$tail getName] $late]
    if { $late <= 1.0 } {
      continue
    }
    set net [[$tail findITerm CLK] getNet]
    while { $net ne "NULL" } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
        break
      }
      if { [[$driver getMaster] getName] eq "sg13g2_buf_2" } {
        replace_cell [[iterm_pin [$driver findITerm X]] instance] [lindex [get_lib_cells */sg13g2_buf_4] 0]
        incr tail_buffers
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
utl::report "Clock buffers of late chain tails resized to sg13g2_buf_4: $tail_buffers"

# The first round's repair_design places buffers from estimates, and three of
# its sg13g2_buf_1 later drove 315 to 401 fF of routed wire against 300 fF
# (R24), one of them the scan enable of the hypothesis clock gates. The last
# round resizes every buffer over the bar to sg13g2_buf_4 in place, so that
# the net keeps its extraction and the hold check below still reads true
# delays. A new buffer on such a net instead sped its far loads past hold
# (R26: -0.064 ns at fast).
set resized_buffers 0
foreach net [expr { $::env(SRX_ECO_ROUND) == 3 ? [$block getNets] : {} }] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if { ![regexp {^sg13g2_buf_[12]$} $master] } {
    continue
  }
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name [get_nets -of_objects [iterm_pin $driver]]]
  set listing [sta::redirect_string_end]
  if { ![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $listing all low dash high] } {
    utl::error FLW 975 "No capacitance for net [$net getName] in:\n$listing"
  }
  set cap [expr { $high eq "" ? $low : $high }]
  if { $cap <= $data_cap_share * [dict get $cap_limits $master] } {
    continue
  }
  replace_cell [[iterm_pin $driver] instance] [lindex [get_lib_cells */sg13g2_buf_4] 0]
  utl::report [format "Buffer %s (%s) on net %s: %.0f fF, now sg13g2_buf_4" \
    [[$driver getInst] getName] $master [$net getName] [expr { $cap * 1000 }]]
  incr resized_buffers
}
utl::report "Buffers resized on heavy nets: $resized_buffers"

# NETS OVER A LIMIT
# A net can stay over a limit on every round's extraction without any step
# above taking it: the long-net split of the first round starts at 80% of the
# driver's Liberty limit, repair_design works on estimates, and the step above
# resizes buffers only. In R38 a slice score flop (sg13g2_sdfrbpq_1) drove
# 305 fF against the SDC's 300 fF on every extraction from the first round on.
# The last round gives the driver of each signal net over a capacitance or
# slew limit on the extraction the next size of its cell, in place, as above.
# Clock nets are left to the tree's steps, and the output pads' board side
# (nets at a port) to sign-off, which holds it to the pads' tables.
set resized_drivers 0
if { $::env(SRX_ECO_ROUND) == 3 } {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -violators
  set listed [sta::redirect_string_end]
  set over_nets [dict create]
  foreach line [split $listed \n] {
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} [string trim $line] -> pin_name] } {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0 } {
      dict set over_nets [$net getName] $net
    }
  }
  dict for {name net} $over_nets {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { ![regexp {^(sg13g2_\w+)_(\d+)$} $master -> cell_base size] } {
        utl::warn FLW 969 "Net $name is over a limit, and its driver [[$iterm getInst] getName] ($master) has no sizes."
        continue
      }
      set bigger ${cell_base}_[expr { 2 * $size }]
      set cells [get_lib_cells -quiet */$bigger]
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        set barred [expr { $barred || [string match $pattern $bigger] }]
      }
      if { [llength $cells] == 0 || $barred } {
        utl::warn FLW 970 "Net $name is over a limit, and no cell larger than $master may drive it."
        continue
      }
      replace_cell [[iterm_pin $iterm] instance] [lindex $cells 0]
      utl::report "Driver [[$iterm getInst] getName] of net $name: $master to $bigger"
      incr resized_drivers
    }
  }
}
utl::report "Drivers resized on nets over a limit: $resized_drivers"

# DATA NETS
# Only the first round repairs slew and capacitance. In the second, on nets
# that it can only estimate, repair_design put a sg13g2_buf_1 on a scan enable
# branch of 700 um that the extraction then found at 327 fF (R21).
if { $::env(SRX_ECO_ROUND) == 1 } {
  log_cmd repair_design -cap_margin 10 -slew_margin 10
}

# The second round also repairs setup where the first round's extraction
# misses it. Only hold was repaired in the ECO before, and in R31 the first
# round left the slow corner at -0.048 ns (a hold cell of the tree step
# driving 115 fF from the detector's win_valid into the slot loop), which the
# next two rounds carried to the GDS.
# Round 4 is the one repair after the functional ECO of release 1.2. It
# repairs setup and hold as round 2 does, and leaves out the clock and net
# steps of the first rounds, which the release database has been through.
if { $::env(SRX_ECO_ROUND) == 2 || $::env(SRX_ECO_ROUND) == 4 } {
  set worst_setup 1e9
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    set worst_setup [expr { min($worst_setup, [get_property $path slack]) }]
  }
  if { $worst_setup < 0 } {
    # The resizer needs the wire RC to weigh a new buffer.
    source $::env(PLATFORM_DIR)/setRC.tcl
    log_cmd repair_timing -setup -setup_margin $::env(SRX_ECO_SETUP_MARGIN) -verbose
  }
}

# The last round leaves repair_timing out. In R24 its third round put one
# delay cell on another path and then judged the worst path mended by 0.06 ns,
# which the extraction after it did not show: the path was unchanged.
if { $::env(SRX_ECO_ROUND) < 3 || $::env(SRX_ECO_ROUND) == 4 } {
  log_cmd repair_timing -hold -hold_margin $::env(SRX_ECO_HOLD_MARGIN) \
    -setup_margin $::env(SRX_ECO_SETUP_MARGIN) -verbose
}

# The repair can leave a few endpoints inside the margin (RSZ-0064), and the
# last round starts here. Each endpoint gets a delay cell in front of its pin.
# The cell adds about 0.25 ns at the slow corner, so it goes only where setup
# has 0.4 ns to spare. Pins are collected first, because an insertion
# invalidates the paths found before it.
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
utl::report "Delay cells in front of $delay_cells of [llength $leftover] endpoints inside the margin."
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
