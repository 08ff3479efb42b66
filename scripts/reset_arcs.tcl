source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# OpenSTA builds no timing arc from a clear or preset pin to the register output
# unless this is set before the design is read. With the arcs a soft-reset
# assertion that a clk_core register launches is timed through every register
# that it clears, on to the registers that load from it.
set ::sta_preset_clear_arcs_enabled 1

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 970 "One corner a session, not '$corner'."
}
set mode $::env(SRX_ARCS_MODE)
set report $::env(SRX_ARCS_REPORT)

# DESIGN
read_db $::env(SRX_ARCS_DB)
read_sdc $::env(SRX_ARCS_SDC)
set parasitics $::env(SRX_ARCS_SPEF_DIR)/$corner.spef
if { ![file exists $parasitics] } {
  utl::error FLW 971 "No parasitics at $parasitics."
}
read_spef $parasitics
set_propagated_clock [all_clocks]

# CLEAR AND PRESET PINS
set async_pins {}
foreach cell [all_registers -cells] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if { [lsearch -exact {RESET_B SET_B} [get_property $pin lib_pin_name]] >= 0 } {
      lappend async_pins $pin
    }
  }
}
if { [llength $async_pins] == 0 } {
  utl::error FLW 972 "No clear or preset pin found."
}
set async_names [dict create]
foreach pin $async_pins {
  dict set async_names [get_full_name $pin] 1
}

# LAUNCH POINTS
# A reset synchronizer stage, whose data input is tied high or comes from such
# a stage through buffers, changes at a clock edge only to release its reset.
# It asserts only through its own clear, from rst_n or from a soft-reset
# register, so paths start at the clock pins of every other register. rst_n
# asserts every register's reset at once, and spi_cs_n clears only the SPI
# shift logic, whose output is not read while spi_cs_n is high, so these two
# ports start no path here.
proc pin_of { cell name } {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if { [get_property $pin lib_pin_name] eq $name } {
      return $pin
    }
  }
  return ""
}

proc driver_of { pin } {
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if { [get_property $other direction] eq "output" } {
      return $other
    }
  }
  return ""
}

set release_memo [dict create]
proc release_only { cell } {
  global release_memo
  set name [get_full_name $cell]
  if { [dict exists $release_memo $name] } {
    return [dict get $release_memo $name]
  }
  dict set release_memo $name 0
  set data [pin_of $cell D]
  set result 0
  while { $data ne "" } {
    set driver [driver_of $data]
    if { $driver eq "" } {
      break
    }
    set source [get_cells -of_objects $driver]
    set master [get_property $source ref_name]
    if { [string match "sg13g2_tiehi*" $master] } {
      set result 1
      break
    }
    if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
      set data [pin_of $source A]
      continue
    }
    if { [dict exists $::register_names [get_full_name $source]] } {
      set result [release_only $source]
    }
    break
  }
  dict set release_memo $name $result
  return $result
}

set register_names [dict create]
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}

# RESET SOURCES
# The registers whose assertion reaches each clear or preset pin, found back
# through the combinational reset tree. A synchronizer stage passes on the
# assertion of its own clear, so the search goes on through it.
set source_memo [dict create]
proc net_sources { net } {
  global source_memo
  set name [get_full_name $net]
  if { [dict exists $source_memo $name] } {
    return [dict get $source_memo $name]
  }
  dict set source_memo $name {}
  set sources {}
  set driver [driver_of [lindex [get_pins -quiet -of_objects $net] 0]]
  foreach port [get_ports -quiet -of_objects $net] {
    if { [get_property $port direction] eq "input" } {
      lappend sources "port [get_full_name $port]"
    }
  }
  if { $driver ne "" } {
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    if { [dict exists $::register_names $cell_name] } {
      if { [release_only $cell] } {
        foreach pin [get_pins -quiet -of_objects $cell] {
          if { [lsearch -exact {RESET_B SET_B} [get_property $pin lib_pin_name]] >= 0 } {
            lappend sources {*}[net_sources [get_nets -of_objects $pin]]
          }
        }
      } else {
        lappend sources $cell_name
      }
    } else {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        set input_net [get_nets -quiet -of_objects $pin]
        if { $input_net ne "" } {
          lappend sources {*}[net_sources $input_net]
        }
      }
    }
  }
  set sources [lsort -unique $sources]
  dict set source_memo $name $sources
  return $sources
}

set cleared [dict create]
set reset_sources [dict create]
foreach pin $async_pins {
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  foreach source [net_sources [get_nets -of_objects $pin]] {
    dict lappend reset_sources $cell_name $source
    if { ![string match "port *" $source] } {
      dict lappend cleared $source $cell_name
    }
  }
}

# Registers that each clock gate clocks, through buffers and further gates
proc gated_registers { gate } {
  set found {}
  set nets [list [get_nets -quiet -of_objects [pin_of $gate GCLK]]]
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net eq "" || $net eq "NULL" || [dict exists $seen [get_full_name $net]] } {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [get_property $pin direction] ne "input" } {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell eq "" } {
        continue
      }
      set master [get_property $cell ref_name]
      if { [dict exists $::register_names [get_full_name $cell]] } {
        lappend found [get_full_name $cell]
      } elseif { [string match "sg13g2_slgcp*" $master] } {
        lappend nets [get_nets -quiet -of_objects [pin_of $cell GCLK]]
      } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend nets [get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# A register that the assertion does not clear counts only if some reset
# defines its state, since a register with no reset holds an undefined value
# after any reset until the datapath loads it, as it does after power-up.
proc kept_by { cell_name source } {
  if { ![dict exists $::reset_sources $cell_name] } {
    return 0
  }
  return [expr { [lsearch -exact [dict get $::reset_sources $cell_name] $source] < 0 }]
}
set synchronizers {}
foreach cell [all_registers -edge_triggered -cells] {
  if { [release_only $cell] } {
    lappend synchronizers [get_full_name $cell]
  }
}
if { [llength $synchronizers] == 0 } {
  utl::error FLW 976 "No reset synchronizer stage found."
}
if { [dict size $cleared] == 0 } {
  utl::error FLW 977 "No register drives a clear or preset pin."
}

# PATHS THROUGH THE ARCS
# Each path starts at the clock pin of a register that drives clear or preset
# pins, and is counted only where it ends at a register that the same
# assertion does not hold in reset: the soft resets are held for many cycles,
# so a register that they clear ignores its data input meanwhile. Recovery and
# removal at the clear pins themselves are timed by sign-off.
set out [open $report w]
puts $out "mode $mode corner $corner parasitics $parasitics"
puts $out "clear and preset pins: [llength $async_pins]"
puts $out "synchronizer stages, passing on their clear: [llength $synchronizers]"
foreach name [lsort $synchronizers] {
  puts $out "  $name"
}
puts $out "registers that drive clear or preset pins: [dict size $cleared]"
foreach name [lsort [dict keys $cleared]] {
  puts $out "  $name clears [llength [lsort -unique [dict get $cleared $name]]] registers"
}
set failed 0
foreach delay {max min} {
  set check [expr { $delay eq "max" ? "setup" : "hold" }]
  set count 0
  set held 0
  set unreset 0
  set at_pins 0
  set worst ""
  set worst_start ""
  set worst_end ""
  set negative {}
  set launches [dict create]
  dict for {source targets} $cleared {
    set clock_pin [pin_of [get_cells $source] CLK]
    if { $clock_pin eq "" } {
      utl::error FLW 978 "No clock pin on $source."
    }
    set in_reset [dict create]
    foreach target $targets {
      dict set in_reset $target 1
    }
    set ends [find_timing_paths -from $clock_pin -through $async_pins -path_delay $delay -sort_by_slack \
                -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set endpoint [get_property $end endpoint]
      set endpoint_name [get_full_name $endpoint]
      if { [dict exists $async_names $endpoint_name] } {
        incr at_pins
        continue
      }
      set endpoint_cell [get_cells -quiet -of_objects $endpoint]
      if { $endpoint_cell ne "" } {
        set endpoint_cell_name [get_full_name $endpoint_cell]
        if { [string match "sg13g2_slgcp*" [get_property $endpoint_cell ref_name]] } {
          set kept 0
          foreach register [gated_registers $endpoint_cell] {
            if { [kept_by $register $source] } {
              set kept 1
              break
            }
          }
          if { !$kept } {
            incr held
            continue
          }
        } elseif { [dict exists $::register_names $endpoint_cell_name] } {
          if { [dict exists $in_reset $endpoint_cell_name] } {
            incr held
            continue
          }
          if { ![kept_by $endpoint_cell_name $source] } {
            incr unreset
            continue
          }
        }
      }
      set slack [get_property $end slack]
      if { ![string is double -strict $slack] } {
        utl::error FLW 973 "Unparsed slack '$slack' at $endpoint_name."
      }
      incr count
      dict incr launches $source
      if { $slack < 0 } {
        lappend negative "[format %.3f $slack] $source $endpoint_name"
      }
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
        set worst_start [get_full_name [get_property $end startpoint]]
        set worst_end $endpoint_name
      }
    }
  }
  puts $out "$check endpoints: $count"
  puts $out "$check endpoints held in reset by the same assertion, or clock gates of such registers alone: $held"
  puts $out "$check endpoints at registers without reset: $unreset"
  puts $out "[expr { $delay eq "max" ? "recovery" : "removal" }] endpoints: $at_pins"
  # Paths to the clear pins with none through them mean that the arcs are missing.
  if { $count + $held + $unreset == 0 && $at_pins > 0 } {
    utl::error FLW 975 "$at_pins $check paths reach clear or preset pins and none goes through one."
  }
  if { $count == 0 } {
    puts $out "$check worst slack: none, every clear and preset pin is constant in this mode"
    continue
  }
  set worst_ns [format "%.3f" $worst]
  puts $out "$check worst slack: $worst_ns ns"
  puts $out "$check launch points: [dict size $launches]"
  foreach launch [lsort [dict keys $launches]] {
    puts $out "  $launch [dict get $launches $launch]"
  }
  if { $worst < 0 } {
    incr failed
    puts $out "$check endpoints with negative slack: [llength $negative]"
    foreach line [lsort -real -index 0 $negative] {
      puts $out "  $line"
    }
  }
  close $out
  report_checks -from [get_pins $worst_start] -through $async_pins -to [get_pins $worst_end] -path_delay $delay \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 3 >> $report
  set out [open $report a]
}
close $out

if { $failed > 0 } {
  utl::error FLW 974 "Negative slack through a clear or preset arc, see $report."
}
