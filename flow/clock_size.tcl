# CLOCK BUFFER SIZING
# The tree builder made almost every clock buffer sg13g2_buf_8 (1,529 of them
# in R24), also where a buffer drives a short leaf net. A buf_8 takes four
# times the internal energy of a buf_2 on every edge, and the trees ahead of
# the root gate and under it switch in every mode. Each buffer of a clock
# tree therefore gets the smallest of buf_2, buf_4 and buf_8 whose slew,
# at its output and at every load, stays within the bar below at the slow
# corner. A buffer starts at buf_2 and grows one size while it misses; each
# round is judged again on all buffers, since a larger buffer loads the one
# above it more. This runs ahead of the clock balance, which then measures
# the arrivals that the new sizes give. The bar, 0.13 ns on placement
# parasitics, leaves room under the 0.17 ns at which the hold ECO splits a
# clock net on the extraction of the routed database. Dummy loads of the
# builder and buf_16 stay as they are.
set ::size_slew_ns 0.13
set ::size_steps {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# TREE WALK
# From the clock pads' core-side pins through buffers, inverters, delay
# cells, clock gates and the clk_half mux.
proc size_tree_buffers { } {
  set block [ord::get_db_block]
  set queue {}
  foreach pad {u_pad_osc_clk u_pad_afe_clk u_pad_spi_sclk} {
    set inst [$block findInst $pad]
    if { $inst eq "NULL" } {
      utl::error FLW 980 "Clock sizing finds no pad $pad."
    }
    lappend queue [[$inst findITerm p2c] getNet]
  }
  set seen [dict create]
  set buffers {}
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^sg13g2_buf_(2|4|8|16)$} $master] } {
        # The builder's dummy loads are buffers with no output net; they stay.
        set out [[$inst findITerm X] getNet]
        if { $out ne "NULL" } {
          lappend buffers $inst
          lappend queue $out
        }
      } elseif { [regexp {^sg13g2_(buf|dlygate)} $master] } {
        lappend queue [[$inst findITerm X] getNet]
      } elseif { [regexp {^sg13g2_inv} $master] } {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif { [string match sg13g2_slgcp* $master] && $pin eq "CLK" } {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif { [string match sg13g2_mux2* $master] && $pin in {A0 A1} } {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  # The walk order is kept, because sorted handles follow memory addresses,
  # which change from run to run, and a sizing round's result depends on the
  # order in which it judges the buffers. Each net is visited once, so no
  # buffer comes twice.
  return $buffers
}

# The worst slow-corner slew on a buffer's output net.
proc size_net_slew { inst } {
  set worst 0.0
  set net [[$inst findITerm X] getNet]
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { [llength $pin] != 1 } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

set size_buffers [size_tree_buffers]
set size_before [dict create]
foreach inst $size_buffers {
  dict incr size_before [[$inst getMaster] getName]
}
set size_db [ord::get_db]
foreach inst $size_buffers {
  if { [[$inst getMaster] getName] ne "sg13g2_buf_16" } {
    $inst swapMaster [$size_db findMaster [lindex $::size_steps 0]]
  }
}
for { set round 1 } { $round <= 8 } { incr round } {
  estimate_parasitics -placement
  set grown 0
  foreach inst $size_buffers {
    set master [[$inst getMaster] getName]
    set step [lsearch $::size_steps $master]
    if { $step < 0 || $step == [llength $::size_steps] - 1 } {
      continue
    }
    if { [size_net_slew $inst] > $::size_slew_ns } {
      $inst swapMaster [$size_db findMaster [lindex $::size_steps [expr { $step + 1 }]]]
      incr grown
    }
  }
  utl::report "Clock sizing round $round: $grown buffers one size larger"
  if { $grown == 0 } {
    break
  }
}
estimate_parasitics -placement
set size_after [dict create]
set size_worst 0.0
foreach inst $size_buffers {
  dict incr size_after [[$inst getMaster] getName]
  set size_worst [expr { max($size_worst, [size_net_slew $inst]) }]
}
utl::report "Clock sizing: [llength $size_buffers] tree buffers, before $size_before, after $size_after"
utl::report [format "Clock sizing: worst slow-corner slew on their nets %.3f ns" $size_worst]
