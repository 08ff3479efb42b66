# CONSTRAINTS AFTER THE TREE
# The SDC is read again with the tree built, which defines the forwarded clock
# on afe_conv_clk. The flow no longer holds SDC_FILE at this step.
set ::clock_tree_built 1
read_sdc $::env(SRX_SDC_FILE)
set_propagated_clock [all_clocks]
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
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
