# CONSTRAINTS AFTER THE TREE
# The SDC is read again with the tree built, which defines the forwarded clock
# on afe_conv_clk. The flow no longer holds SDC_FILE at this step.
set ::clock_tree_built 1
read_sdc $::env(SRX_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK GATE OUTPUTS
# The builder places the first buffer under a gate at the centre of that
# gate's sinks. Where the sinks are far from the gate, sg13g2_slgcp_1 then
# drives the whole wire out to them (host gate in a probe at the tree: 133 fF
# and 0.84 ns of slew at the slow corner, 0.64 ns of delay). A gate whose output
# slew is over 0.3 ns gets a buffer right next to it, which the sizing below
# brings down to its load.
set block [ord::get_db_block]
set gate_buffers 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp* [[$inst getMaster] getName]] } {
    continue
  }
  set gclk [get_pins -quiet "[$inst getName]/GCLK"]
  if { [llength $gclk] != 1 } {
    continue
  }
  set slew [get_property $gclk slew_max]
  if { $slew <= 0.3 } {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_gate_buffer$gate_buffers -net_name clock_gate_net$gate_buffers
  utl::report [format "Clock gate %s: output slew %.3f ns, buffered" [$inst getName] $slew]
  incr gate_buffers
}
estimate_parasitics -placement

# CLOCK BUFFER SIZING
# On by default since R29, a probe to the routed database with 11% less
# full-load power; SRX_CLOCK_SIZING=0 gives the tree of R28.
if { $::env(SRX_CLOCK_SIZING) } {
  source flow/clock_size.tcl
}
source flow/clock_balance.tcl
estimate_parasitics -placement

# AFE OUTPUT DELAY
# The forwarded clock runs from the clk_half mux straight to its pad, while the
# AFE outputs start from registers behind the tree. The flow cannot repair
# their hold to clk_conv, because with both corners loaded the clock's latency
# mixes them, so each output gets two delay cells in front of its pad (one
# left afe_run 66 ps short at the fast corner). The outputs have about 10 ns
# of setup slack.
set block [ord::get_db_block]
foreach port {afe_run afe_gain[0] afe_gain[1] afe_gain[2]} {
  set name [string map {[ _ ] {}} $port]
  set pad_pin [[$block findInst u_pad_$name] findITerm c2p]
  set driver ""
  foreach iterm [[$pad_pin getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" } {
    utl::error FLW 985 "The pad of $port has no driver."
  }
  lassign [$driver getLocation] x y
  foreach stage {0 1} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins u_pad_$name/c2p] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_hold_delay$stage -net_name ${name}_delayed$stage
  }
}

# TIMING REPAIR
# Recovery and removal are repaired with setup and hold, since sign-off
# checks them too (the release of spi_cs_n into the falling-edge SPI registers).
set ::sta_recovery_removal_checks_enabled 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
