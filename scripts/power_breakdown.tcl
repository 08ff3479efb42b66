# LIBRARIES
foreach library $::env(SRX_BREAKDOWN_LIBS) {
  read_liberty $library
}

# DESIGN
read_db $::env(SRX_BREAKDOWN_DB)
set ::clock_tree_built 1
read_sdc $::env(SRX_BREAKDOWN_SDC)
if { $::env(SRX_BREAKDOWN_SPEF) ne "" } {
  read_spef $::env(SRX_BREAKDOWN_SPEF)
} else {
  source $::env(SRX_BREAKDOWN_SET_RC)
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# ACTIVITY
read_saif -scope $::env(SRX_BREAKDOWN_SCOPE) $::env(SRX_BREAKDOWN_SAIF)
set scene [sta::cmd_scene]
set powers [sta::design_power $scene]
foreach group {total sequential combinational clock macro pad} {
  puts "SRX_POWER $group [lrange $powers 0 3]"
  set powers [lrange $powers 4 end]
}

# INSTANCES AND PINS
# The tree builder's dummy loads leave their outputs unconnected.
set instances [open $::env(SRX_BREAKDOWN_INSTANCES) w]
set pins [open $::env(SRX_BREAKDOWN_PINS) w]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  puts $instances "$name\t$master\t[join [sta::instance_power $inst $scene] \t]"
  foreach pin [get_pins -quiet -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || $net eq "NULL" } {
      continue
    }
    set activity [get_property $pin activity]
    puts $pins "$name\t[get_property $pin lib_pin_name]\t[get_property $pin direction]\t[get_full_name $net]\t[join $activity \t]"
  }
}
close $instances
close $pins
puts "SRX_BREAKDOWN_DONE"
