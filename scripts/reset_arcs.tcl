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

# PATHS THROUGH THE ARCS
# Paths start at register clock pins. rst_n asserts every register's reset at
# once, and spi_cs_n clears only the SPI shift logic, whose output is not read
# while spi_cs_n is high, so their assertions need no bound. Recovery and
# removal at the clear pins themselves are timed by sign-off, so only paths
# that go on through a register output are counted here.
set launch_pins [all_registers -clock_pins]
set out [open $report w]
puts $out "mode $mode corner $corner parasitics $parasitics"
puts $out "clear and preset pins: [llength $async_pins]"
set failed 0
foreach delay {max min} {
  set check [expr { $delay eq "max" ? "setup" : "hold" }]
  set ends [find_timing_paths -from $launch_pins -through $async_pins -path_delay $delay -sort_by_slack \
              -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set count 0
  set at_pins 0
  set worst ""
  set worst_end ""
  set launches [dict create]
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if { [dict exists $async_names $endpoint] } {
      incr at_pins
      continue
    }
    set slack [get_property $end slack]
    if { ![string is double -strict $slack] } {
      utl::error FLW 973 "Unparsed slack '$slack' at $endpoint."
    }
    incr count
    dict incr launches [get_full_name [get_property $end startpoint]]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
      set worst_end $end
    }
  }
  puts $out "$check endpoints: $count"
  puts $out "[expr { $delay eq "max" ? "recovery" : "removal" }] endpoints: $at_pins"
  # Paths to the clear pins with none through them mean that the arcs are missing.
  if { $count == 0 && $at_pins > 0 } {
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
  }
  close $out
  report_checks -from $launch_pins -through $async_pins -to [get_property $worst_end endpoint] -path_delay $delay \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 3 >> $report
  set out [open $report a]
}
close $out

if { $failed > 0 } {
  utl::error FLW 974 "Negative slack through a clear or preset arc, see $report."
}
