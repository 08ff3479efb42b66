# CLOCK BALANCE
# The tree builder balances each gated net on its own and takes a clock gate's
# CLK pin for a sink. The always-on registers and the group gates on clk_core
# therefore see the clock about 2 ns before the registers behind the root and
# hypothesis gates. Each early branch gets a chain of delay cells at its entry
# here, ahead of timing repair, so that its mean arrival meets the median of
# all clk_core registers. Branches that reach a memory clock pin stay early,
# because the plan puts the memories ahead of their capture registers.
set ::balance_clock clk_core
set balance_root [[[ord::get_db_block] findInst u_pad_osc_clk] findITerm p2c]
set ::balance_least 0.25
set ::balance_spread 0.6

# DIVIDER REGISTERS
# A register that drives a generated clock stays where the tree put it. The
# flow times both corners in one session, where a divided clock takes the slow
# latency up to its divider at the fast corner too, so a late divider showed
# hold misses of 3 ns that no single corner has.
proc balance_drivers { inst } {
  set registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] || $net eq "NULL" || [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set source [$driver getInst]
      if { [$source findITerm CLK] ne "NULL" } {
        lappend registers $source
      } elseif { [regexp {^sg13g2_(buf|inv|mux2)} [[$source getMaster] getName]] } {
        lappend registers {*}[balance_drivers $source]
      }
    }
  }
  return $registers
}

set ::balance_fixed {}
foreach clock [all_clocks] {
  if { ![get_property $clock is_generated] } {
    continue
  }
  foreach source [get_property $clock sources] {
    if { [catch { sta::sta_to_db_pin $source } iterm] || $iterm eq "NULL" } {
      continue
    }
    lappend ::balance_fixed {*}[balance_drivers [$iterm getInst]]
  }
}
utl::report "Clock balance: [llength $::balance_fixed] divider registers kept in place"

# REGISTER ARRIVALS
# Arrivals are the latest over the loaded corners, which is the slow one.
proc balance_arrivals { clock } {
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set names [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }]
    if { $clock ni $names } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] isBlock] || $inst in $::balance_fixed } {
      continue
    }
    dict set arrivals $inst [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# TREE WALK
# Returns the registers below a net, or -1 if a memory or a cell other than a
# buffer, an inverter, a clock gate or a lockup latch hangs below it.
proc balance_sinks { net arrivals } {
  if { $net eq "NULL" } {
    return {}
  }
  set sinks {}
  set fixed 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if { [$master isBlock] } {
      set fixed 1
    } elseif { [string match sg13g2_dllrq* [$master getName]] } {
      continue
    } elseif { [dict exists $arrivals $inst] } {
      lappend sinks $inst
    } elseif { [string match sg13g2_slgcp* [$master getName]] && $pin eq "CLK" } {
      set below [balance_sinks [[$inst findITerm GCLK] getNet] $arrivals]
      if { $below == -1 } { set fixed 1 } else { lappend sinks {*}$below }
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] } {
      set output [expr { [$inst findITerm X] ne "NULL" ? "X" : "Y" }]
      set below [balance_sinks [[$inst findITerm $output] getNet] $arrivals]
      if { $below == -1 } { set fixed 1 } else { lappend sinks {*}$below }
    } else {
      set fixed 1
    }
  }
  return [expr { $fixed ? -1 : $sinks }]
}

proc balance_stats { insts arrivals } {
  set values [lmap inst $insts { dict get $arrivals $inst }]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# ENTRY POINTS
# A load pin whose branch holds only registers, all early and within the
# spread of each other, is an entry. Other branches are searched further down.
# Early registers on a net that also reaches a memory or the divider share
# one entry of their own.
proc balance_entries { net arrivals target entries } {
  set direct {}
  set direct_pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [dict exists $arrivals $inst] } {
      lappend direct $inst
      lappend direct_pins $iterm
      continue
    }
    if { [string match sg13g2_slgcp* $master] && $pin eq "CLK" } {
      set output GCLK
    } elseif { [regexp {^sg13g2_(buf|dlygate)} $master] } {
      set output X
    } else {
      continue
    }
    set below [[$inst findITerm $output] getNet]
    if { $below eq "NULL" } {
      continue
    }
    set sinks [balance_sinks $below $arrivals]
    if { $sinks != -1 && [llength $sinks] > 0 } {
      lassign [balance_stats $sinks $arrivals] mean low high
      if { $target - $mean < $::balance_least } {
        continue
      }
      if { $high - $low < $::balance_spread } {
        lappend entries [list [list $iterm] $sinks [expr { $target - $mean }]]
        continue
      }
    }
    set entries [balance_entries $below $arrivals $target $entries]
  }
  if { [llength $direct] > 0 } {
    lassign [balance_stats $direct $arrivals] mean low high
    if { $target - $mean >= $::balance_least && $high - $low < $::balance_spread } {
      lappend entries [list $direct_pins $direct [expr { $target - $mean }]]
    }
  }
  return $entries
}

# EARLY BRANCH BUFFERS
# Buffers that reach only registers, ahead of the root gate or beside it,
# switch in every mode, idle included, and the builder made them buf_8.
# Between buffers the segments are at most 100 um long, so buf_4 drives them
# within the slew limit, and their extra delay is delay that these branches
# need anyway. Leaf buffers keep buf_8, because the always-on registers are
# few and far apart and a leaf net can span a millimetre (R12: 240 ps of
# slew behind a buf_4 leaf). The path to the memories and the root gate keeps
# buf_8 too.
proc balance_downsize { net arrivals } {
  set buffers {}
  if { $net eq "NULL" } {
    return $buffers
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$iterm isOutputSignal] || ![string match sg13g2_buf_* $master] } {
      continue
    }
    set below [[$inst findITerm X] getNet]
    set leaf 0
    if { $below ne "NULL" } {
      foreach load [$below getITerms] {
        if { [dict exists $arrivals [$load getInst]] } {
          set leaf 1
        }
      }
    }
    if { $master eq "sg13g2_buf_8" && !$leaf && [balance_sinks $below $arrivals] != -1 } {
      lappend buffers $inst
    }
    lappend buffers {*}[balance_downsize $below $arrivals]
  }
  return $buffers
}

# With every tree buffer sized to its load (flow/clock_size.tcl), this step
# is left out.
if { !$::env(SRX_CLOCK_SIZING) } {
  set arrivals [balance_arrivals $::balance_clock]
  set smaller [[ord::get_db] findMaster sg13g2_buf_4]
  set downsized [balance_downsize [$balance_root getNet] $arrivals]
  foreach inst $downsized {
    $inst swapMaster $smaller
  }
  utl::report "Clock balance: [llength $downsized] buffers on early branches swapped to sg13g2_buf_4"
  estimate_parasitics -placement
}

set arrivals [balance_arrivals $::balance_clock]
set values [lsort -real [dict values $arrivals]]
set target [lindex $values [expr { [llength $values] / 2 }]]

# DELAY CHAINS
# Each chain is built from the load pins backwards, the largest cell first,
# and the arrival is measured again after every cell. Where the entry is a
# group of registers, a clock buffer goes last, between the chain and the
# registers, because a delay cell's output is too weak for the clock slew
# limit.
set ::balance_delay [dict create sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd1_1 0.3 sg13g2_buf_2 0.1]
set ::balance_inserted 0

proc balance_chain { iterms sinks lift clock } {
  set load_pins {}
  foreach iterm $iterms {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set load_pin [get_pins -quiet $pin_name]
    if { [llength $load_pin] != 1 } {
      utl::error FLW 990 "Clock balance finds no pin $pin_name."
    }
    lappend load_pins $load_pin
  }
  set inst [[lindex $iterms 0] getInst]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set start [lindex [balance_stats $sinks [balance_arrivals $clock]] 0]
  set mean $start
  set chain 0
  while { $chain < 12 } {
    set remaining [expr { $start + $lift - $mean }]
    set cell ""
    foreach candidate {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
      if { [dict get $::balance_delay $candidate] <= $remaining + 0.05 } {
        set cell $candidate
        break
      }
    }
    if { $cell eq "" } {
      break
    }
    set name clock_balance_${::balance_inserted}
    insert_buffer -buffer_cell $cell -load_pins $load_pins -location $location \
      -buffer_name $name -net_name ${name}_net
    incr ::balance_inserted
    incr chain
    set now [lindex [balance_stats $sinks [balance_arrivals $clock]] 0]
    dict set ::balance_delay $cell [expr { max(0.02, $now - $mean) }]
    set mean $now
  }
  if { $chain > 0 && [llength $load_pins] > 1 } {
    set name clock_balance_${::balance_inserted}
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load_pins -location $location \
      -buffer_name $name -net_name ${name}_net
    incr ::balance_inserted
    set mean [lindex [balance_stats $sinks [balance_arrivals $clock]] 0]
  }
  utl::report [format "  %-60s %5d registers, mean %.3f to %.3f ns, %d cells" \
    $pin_name [llength $sinks] $start $mean $chain]
}

# ALWAYS-ON BRANCH
# The branch behind clock_always_on (flow/pre_cts.tcl) takes one chain at its
# top, up to where its latest tenth meets the median. The search below then
# finds only what stays early after that.
set always_on [[ord::get_db_block] findInst clock_always_on]
if { $always_on ne "NULL" } {
  set sinks [balance_sinks [[$always_on findITerm X] getNet] $arrivals]
  if { $sinks != -1 && [llength $sinks] > 0 } {
    set branch [lsort -real [lmap inst $sinks { dict get $arrivals $inst }]]
    set late [lindex $branch [expr { [llength $branch] * 9 / 10 }]]
    if { $target - $late >= $::balance_least } {
      balance_chain [list [$always_on findITerm A]] $sinks [expr { $target - $late }] $::balance_clock
      set arrivals [balance_arrivals $::balance_clock]
    }
  }
}

set entries [balance_entries [$balance_root getNet] $arrivals $target {}]
utl::report [format "Clock balance: %d registers on %s from %.3f to %.3f ns, median %.3f ns, %d early branches" \
  [llength $values] $::balance_clock [lindex $values 0] [lindex $values end] $target [llength $entries]]

foreach entry $entries {
  balance_chain {*}$entry $::balance_clock
}

# DIVIDED CLOCK
# The clk_half registers hang behind the divider and the clock mux, which stay
# where they are. Their branches are raised to the same median behind the
# mux, so that clk_half meets clk_core in functional mode and the test clock
# path through the mux meets the other chains in shift mode.
foreach clock [all_clocks] {
  if { ![get_property $clock is_generated] } {
    continue
  }
  foreach source [get_property $clock sources] {
    if { [catch { sta::sta_to_db_pin $source } iterm] || $iterm eq "NULL" } {
      continue
    }
    set arrivals [balance_arrivals [get_name $clock]]
    if { [dict size $arrivals] == 0 } {
      continue
    }
    set divided [balance_entries [$iterm getNet] $arrivals $target {}]
    utl::report [format "Clock balance: %d registers on %s, %d early branches" \
      [dict size $arrivals] [get_name $clock] [llength $divided]]
    foreach entry $divided {
      balance_chain {*}$entry [get_name $clock]
    }
  }
}

# TEST CLOCK LEG
# In shift mode the mux passes osc_clk straight to the clk_half registers, and
# that leg came 1.5 ns ahead of the divider's output (R13: port skew 1.25 ns
# in shift). Delay cells on the mux's test input bring it to the divider's
# arrival, so the registers see the same clock in both modes.
set mux_test [get_pins u_core.u_clk_rst.u_half_mux.u_cell/A1]
set mux_divider [get_pins u_core.u_clk_rst.u_half_mux.u_cell/A0]
if { [llength $mux_test] != 1 || [llength $mux_divider] != 1 } {
  utl::error FLW 991 "Clock balance finds no clk_half mux."
}
set mux_inst [sta::sta_to_db_inst [get_cells -of_objects $mux_test]]
lassign [$mux_inst getLocation] x y
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
set start [get_property $mux_test arrival_max_rise]
set test_cells 0
while { $test_cells < 6 } {
  set remaining [expr { [get_property $mux_divider arrival_max_rise] - [get_property $mux_test arrival_max_rise] }]
  set cell ""
  foreach candidate {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
    if { [dict get $::balance_delay $candidate] <= $remaining + 0.05 } {
      set cell $candidate
      break
    }
  }
  if { $cell eq "" } {
    break
  }
  set name clock_balance_${::balance_inserted}
  insert_buffer -buffer_cell $cell -load_pins $mux_test -location $location \
    -buffer_name $name -net_name ${name}_net
  incr ::balance_inserted
  incr test_cells
}
utl::report [format "Clock balance: clk_half test leg from %.3f to %.3f ns, divider leg %.3f ns, %d cells" \
  $start [get_property $mux_test arrival_max_rise] [get_property $mux_divider arrival_max_rise] $test_cells]

set values [lsort -real [dict values [balance_arrivals $::balance_clock]]]
utl::report [format "Clock balance: %d cells, clk_core registers now from %.3f to %.3f ns" \
  $::balance_inserted [lindex $values 0] [lindex $values end]]
