source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Arrival properties take the worst over all loaded corners, so each corner is
# analysed in a session of its own.
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 960 "One corner a session, not '$corner'."
}

# DESIGN
set database $::env(SRX_CLOCK_DB)
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SRX_CLOCK_SDC)
if { [file exists [file rootname $database].spef] } {
  set parasitics [file rootname $database].spef
  read_spef $parasitics
} else {
  set parasitics "estimated from placement"
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The figures describe the tree itself, so the SDC's derates are taken off.
set_propagated_clock [all_clocks]
unset_timing_derate

# SINKS
# The register samples at the rising edge of its clock pin. Where the tree
# inverts the clock, that edge comes from the source's falling edge, which is
# taken off the arrival.
proc pin_latency { pin clock } {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if { ![string is double -strict $rise] || ![string is double -strict $fall] } {
    utl::error FLW 961 "No clock arrival at [get_full_name $pin]."
  }
  lassign [lmap edge [$clock waveform] { sta::time_sta_ui $edge }] rise_edge fall_edge
  if { $rise > $fall } {
    return [expr { $rise - $fall_edge }]
  }
  return [expr { $rise - $rise_edge }]
}

set clocks {clk_core clk_half clk_afe clk_spi}
foreach clock $clocks {
  if { [llength [get_clocks -quiet $clock]] == 0 } {
    utl::error FLW 962 "Clock $clock is not defined."
  }
  set sinks($clock,register) {}
  set sinks($clock,sram) {}
}
set unclocked 0
set shared 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set pin_clocks [get_property $pin clocks]
  if { [llength $pin_clocks] == 0 } {
    incr unclocked
    continue
  }
  if { [llength $pin_clocks] > 1 } {
    incr shared
  }
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  set kind [expr { [$master isBlock] ? "sram" : "register" }]
  foreach clock $pin_clocks {
    set name [get_name $clock]
    if { [info exists sinks($name,$kind)] } {
      set latency [pin_latency $pin $clock]
      lappend sinks($name,$kind) $latency
      if { $kind eq "register" } {
        lappend named($name) [list $latency [get_full_name $pin]]
        set pin_inst([get_full_name $pin]) [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      }
    }
  }
}

proc summary { values } {
  if { [llength $values] == 0 } {
    return [list 0 - - -]
  }
  set sorted [lsort -real $values]
  set total [tcl::mathop::+ {*}$values]
  return [list [llength $values] [lindex $sorted 0] [expr { $total / [llength $values] }] [lindex $sorted end]]
}

# REPORT
set report [open $::env(SRX_CLOCK_REPORT) w]
puts $report "Clock arrival at the $corner corner in [file tail $database], propagated clocks, parasitics [file tail $parasitics], no derates."
puts $report "Times in ns from the clock's source edge at its port.\n"
puts $report [format "%-9s %6s %8s %8s %8s %8s %5s %8s %8s %8s" clock registers min mean max skew srams min mean max]
foreach clock $clocks {
  lassign [summary $sinks($clock,register)] count minimum mean maximum
  if { $count == 0 } {
    utl::error FLW 963 "Clock $clock reaches no register."
  }
  set skew [expr { $maximum - $minimum }]
  set line [format "%-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock $count $minimum $mean $maximum $skew]
  lassign [summary $sinks($clock,sram)] count minimum mean maximum
  if { $count == 0 } {
    append line [format " %5d %8s %8s %8s" 0 - - -]
  } else {
    append line [format " %5d %8.3f %8.3f %8.3f" $count $minimum $mean $maximum]
  }
  puts $report $line
}
puts $report "\nClock pins of registers without a clock: $unclocked, with more than one clock: $shared"

# SPREAD
# A few registers, such as the divider that feeds the forwarded clock, stay
# early on purpose, so the spread of the middle 98% is given beside the skew.
puts $report "\n[format "%-9s %8s %8s %8s" clock 1% 99% spread]"
foreach clock $clocks {
  set sorted [lsort -real -index 0 $named($clock)]
  set count [llength $sorted]
  set low [lindex $sorted [expr { int(0.01 * ($count - 1)) }] 0]
  set high [lindex $sorted [expr { int(ceil(0.99 * ($count - 1))) }] 0]
  puts $report [format "%-9s %8.3f %8.3f %8.3f" $clock $low $high [expr { $high - $low }]]
}
puts $report "\nEarliest and latest clk_core registers:"
set sorted [lsort -real -index 0 $named(clk_core)]
foreach entry [concat [lrange $sorted 0 4] [lrange $sorted end-4 end]] {
  puts $report [format "  %8.3f  %s" {*}$entry]
}

# BRANCHES
# Each clk_core register is labelled by the gates between it and the clock
# entry. Hold cells of the flow (hold*) and cells of the ECO (eco_*) count
# with the branch of the register that they feed, or that they clock.
set block [ord::get_db_block]
proc branch_of_net { net } {
  global branch_cache
  if { [info exists branch_cache($net)] } {
    return $branch_cache($net)
  }
  set label {}
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver ne "" } {
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    set input ""
    if { [string match sg13g2_slgcp* $master] } {
      set input CLK
      if { [string match *u_host_gate* $name] } {
        set label [list host]
      } elseif { [string match *u_hyp_gate* $name] } {
        set label [list hypothesis]
      } elseif { [string match *u_root_gate* $name] } {
        set label [list root]
      } elseif { [string match *u_control_gate* $name] } {
        set label [list control]
      } else {
        set label [list group]
      }
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      set input A
      if { $name eq "clock_always_on" } {
        set label [list always-on]
      }
    }
    if { $input ne "" } {
      set above [[$driver findITerm $input] getNet]
      if { $above ne "NULL" } {
        set label [concat [branch_of_net $above] $label]
      }
    }
  }
  set branch_cache($net) $label
  return $label
}
proc branch_name { label } {
  foreach gate {host hypothesis control root always-on} {
    if { $gate in $label } {
      set name [dict get {host "host gate" hypothesis "hypothesis gate" control "detector control gate" root "root gate only" always-on "always-on branch"} $gate]
      if { [lindex $label end] eq "group" } {
        append name ", group gate"
      }
      return $name
    }
  }
  return [expr { [lindex $label end] eq "group" ? "clock entry, group gate" : "clock entry" }]
}
set register_branch [dict create]
set branch_latencies [dict create]
foreach entry $named(clk_core) {
  lassign $entry latency pin_name
  set inst $pin_inst($pin_name)
  set branch [branch_name [branch_of_net [[$inst findITerm CLK] getNet]]]
  dict set register_branch [$inst getName] $branch
  dict lappend branch_latencies $branch $latency
}

# Follows a cell's output through buffers and delay cells to the first
# register, or to a register below it on the clock.
proc cell_target { inst depth } {
  global register_branch
  if { $depth > 40 } {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isOutputSignal] } {
        continue
      }
      set next [$load getInst]
      if { [dict exists $register_branch [$next getName]] } {
        return [dict get $register_branch [$next getName]]
      }
      if { [regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$next getMaster] getName]] } {
        set found [cell_target $next [expr { $depth + 1 }]]
        if { $found ne "" } {
          return $found
        }
      }
    }
  }
  return ""
}
set hold_cells [dict create]
set eco_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match hold* $name] } {
    set kind hold_cells
  } elseif { [string match eco_* $name] } {
    set kind eco_cells
  } else {
    continue
  }
  set target [cell_target $inst 0]
  if { $target eq "" } {
    set target "other clocks or ports"
  }
  dict incr $kind $target
}

puts $report "\nclk_core registers by branch (times in ns; hold cells hold*, ECO cells eco_*):"
puts $report [format "  %-34s %9s %8s %8s %8s %8s %6s %6s" branch registers median 1% 99% spread hold eco]
set branches [dict create]
foreach branch [lsort [dict keys $branch_latencies]] {
  dict set branches $branch 1
}
foreach branch [concat [dict keys $hold_cells] [dict keys $eco_cells]] {
  dict set branches $branch 1
}
foreach branch [dict keys $branches] {
  set holds [expr { [dict exists $hold_cells $branch] ? [dict get $hold_cells $branch] : 0 }]
  set ecos [expr { [dict exists $eco_cells $branch] ? [dict get $eco_cells $branch] : 0 }]
  if { ![dict exists $branch_latencies $branch] } {
    puts $report [format "  %-34s %9d %8s %8s %8s %8s %6d %6d" $branch 0 - - - - $holds $ecos]
    continue
  }
  set sorted [lsort -real [dict get $branch_latencies $branch]]
  set count [llength $sorted]
  set median [lindex $sorted [expr { $count / 2 }]]
  set low [lindex $sorted [expr { int(0.01 * ($count - 1)) }]]
  set high [lindex $sorted [expr { int(ceil(0.99 * ($count - 1))) }]]
  puts $report [format "  %-34s %9d %8.3f %8.3f %8.3f %8.3f %6d %6d" $branch $count $median $low $high \
    [expr { $high - $low }] $holds $ecos]
}

close $report

set stream [open $::env(SRX_CLOCK_REPORT)]
puts [read $stream]
close $stream
