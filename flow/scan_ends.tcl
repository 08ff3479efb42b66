# SCAN CHAIN ENDS
# The first flop of a chain captures from a scan_in port and the last one
# launches to a scan_out port, so sign-off holds their clock arrivals near the
# mean of their clock's registers (port skew): within 3% of the period or
# 0.5 ns, whichever is more, in each mode. The stitch picks the ends by
# location, before the tree exists, and the tree builder balances each gated
# net on its own, so a flop behind two gates can be clocked over a nanosecond
# after the mean.
#
# The hold ECO's first round sources this file on the routed database with
# sign-off's extraction, where arrivals come within a few tens of
# picoseconds of sign-off's. Each end that lies more than half its clock's
# tightest bar from the mean at a loaded corner is swapped for a flop of the
# same clock domain and segment of that chain that lies within
# scan_end_target of the mean at every loaded corner (else scan_end_wider),
# the nearest one on the die. That flop leaves its place in the chain, whose
# neighbours are joined, and becomes the new end. A head is swapped only when
# it is late, since the ECO then lifts early heads with delay cells. Arrivals
# and means come from the procedures that sign-off documents for port budgets
# (mean_clock_arrival). The ECO routes the changed nets and repairs their hold.
source flow/lib.tcl
if { ![file exists /opt/signoff/sdc.tcl] } {
  utl::error FLW 998 "Scan ends need the sign-off procedures in /opt/signoff/sdc.tcl."
}
source /opt/signoff/sdc.tcl

if { ![info exists ::scan_end_report] } {
  utl::error FLW 999 "Scan ends: no report file named."
}
set ::scan_end_share  0.5
set ::scan_end_target 0.10
set ::scan_end_wider  0.20

set block [ord::get_db_block]

# CHAIN TRACE
# From a net, the chain goes on at a scan data pin, a lockup latch or the
# scan_out pad, through any buffers that placement repair put on the way.
proc scan_next_pins { net targets } {
  set found {}
  if { $net eq "NULL" } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if { $iterm in $targets || $pin eq "SCD"
         || ($pin eq "D" && [string match *_lockup [$inst getName]]) } {
      lappend found $iterm
    } elseif { [regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A" } {
      lappend found {*}[scan_next_pins [[$inst findITerm X] getNet] $targets]
    }
  }
  return $found
}

# Returns the chain as a list of {kind inst input_iterm} from head to tail,
# kind flop or lockup, and the scan_out pad pin.
proc scan_trace { index } {
  set block [ord::get_db_block]
  set net [[[$block findInst u_pad_scan_in_$index] findITerm p2c] getNet]
  set target [[$block findInst u_pad_scan_out_$index] findITerm c2p]
  set chain {}
  while { 1 } {
    set next [scan_next_pins $net [list $target]]
    if { [llength $next] != 1 } {
      utl::error FLW 992 "Scan chain $index forks or breaks after the tree at net [$net getName]."
    }
    set iterm [lindex $next 0]
    if { $iterm eq $target } {
      break
    }
    set inst [$iterm getInst]
    set kind [expr { [[$iterm getMTerm] getName] eq "SCD" ? "flop" : "lockup" }]
    lappend chain [list $kind $inst $iterm]
    set net [[$inst findITerm Q] getNet]
    if { [llength $chain] > 10000 } {
      utl::error FLW 993 "Scan chain $index loops."
    }
  }
  return $chain
}

# CLOCK DOMAIN
# The root and edge of a flop's clock, walked up through the tree.
set ::scan_end_roots {
  u_pad_osc_clk                      clk_core
  u_pad_afe_clk                      clk_afe
  u_pad_spi_sclk                     clk_spi
  u_core.u_clk_rst.u_half_mux.u_cell clk_half
}
proc scan_end_domain { net inverted } {
  for { set depth 0 } { $depth < 200 && $net ne "NULL" } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return {}
    }
    set inst [$driver getInst]
    set name [plain_name $inst]
    if { [dict exists $::scan_end_roots $name] } {
      return [list [dict get $::scan_end_roots $name] [expr { $inverted ? "fall" : "rise" }]]
    }
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
      sg13g2_inv_*                   { set net [[$inst findITerm A] getNet]; set inverted [expr { !$inverted }] }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
      default                        { return {} }
    }
  }
  return {}
}

# ARRIVALS
# {clock {pin_name {corner ns}}} and {clock {corner mean}} from the sign-off
# procedures that the SDC sources.
set ::scan_end_latency [dict create]
set ::scan_end_mean [dict create]
proc scan_end_measure { clock } {
  lassign [::clock_arrival::measure $clock] name pins means
  set ::scan_end_latency [dict create]
  dict for {pin corners} $pins {
    dict set ::scan_end_latency [sta::sta_to_db_inst [$pin instance]] $corners
  }
  set ::scan_end_mean $means
}

# {early late}: the largest distances before and after the mean over the
# loaded corners, in ns, each 0 or more; "" for a flop whose clock pin has
# no latency.
proc scan_end_offsets { inst } {
  if { ![dict exists $::scan_end_latency $inst] } {
    return ""
  }
  set early 0.0
  set late 0.0
  dict for {corner time} [dict get $::scan_end_latency $inst] {
    set offset [expr { ($time - [dict get $::scan_end_mean $corner]) / [sta::time_ui_sta 1.0] }]
    set early [expr { max($early, -$offset) }]
    set late [expr { max($late, $offset) }]
  }
  return [list $early $late]
}

proc scan_end_offset { inst } {
  set offsets [scan_end_offsets $inst]
  return [expr { $offsets eq "" ? "" : max(0.0, [tcl::mathfunc::max {*}$offsets]) }]
}

# Sign-off's tightest port-skew bar for a clock: 3% of its period in the
# loaded (functional) constraints, and not under 0.5 ns.
proc scan_end_bar { clock } {
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  return [expr { max(0.03 * $period, 0.5) }]
}

proc scan_end_clock { inst } {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if { [llength $pin] != 1 } {
    return ""
  }
  set names [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
  return [expr { [llength $names] == 1 ? [lindex $names 0] : "" }]
}

# A flop that may end a chain: no synchronizer stage, whose pair is stitched
# as one unit, and no neighbour of a lockup latch.
proc scan_end_movable { chain position } {
  lassign [lindex $chain $position] kind inst
  if { $position == 0 || $position == [llength $chain] - 1 } {
    return 0
  }
  if { $kind ne "flop" || [regexp {\.stage[12]\M} [plain_name $inst]] } {
    return 0
  }
  foreach side {-1 1} {
    set other [lindex $chain [expr { $position + $side }]]
    if { $other ne {} && [lindex $other 0] ne "flop" } {
      return 0
    }
  }
  return 1
}

# The net and the load pin that carry a flop's Q onward to the chain; for the
# scan_out pad, the first pin on its path that no other load shares.
proc scan_pad_entry { pad_pin } {
  set iterm $pad_pin
  while { 1 } {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver eq "" } {
      return $iterm
    }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
         || [llength [$net getITerms]] != 2 || [$net getBTermCount] != 0 } {
      return $iterm
    }
    set iterm [$inst findITerm A]
  }
}

proc scan_move { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

proc scan_distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# SWAPS
set swaps {}
set unmended {}
set left_nets {}
for { set index 0 } { $index < 4 } { incr index } {
  foreach end {head tail} {
    set chain [scan_trace $index]
    set end_position [expr { $end eq "head" ? 0 : [llength $chain] - 1 }]
    lassign [lindex $chain $end_position] kind end_inst
    if { $kind ne "flop" } {
      utl::error FLW 994 "Scan chain $index has a lockup latch at its $end."
    }
    set clock [scan_end_clock $end_inst]
    set offsets ""
    if { $clock ne "" } {
      scan_end_measure $clock
      set offsets [scan_end_offsets $end_inst]
    }
    if { $offsets eq "" } {
      lappend unmended [format "chain %d %s %s without one clock latency" $index $end [plain_name $end_inst]]
      continue
    }
    set limit [expr { $::scan_end_share * [scan_end_bar $clock] }]
    set offset [expr { $end eq "head" ? [lindex $offsets 1] : max(0.0, [tcl::mathfunc::max {*}$offsets]) }]
    if { $offset <= $limit } {
      continue
    }
    # The segment: the flops of the same domain next to the end, up to a
    # lockup latch or a change of edge.
    set domain [scan_end_domain [[$end_inst findITerm CLK] getNet] 0]
    set step [expr { $end eq "head" ? 1 : -1 }]
    set best ""
    foreach bound [list $::scan_end_target $::scan_end_wider] {
      for { set position [expr { $end_position + $step }] } \
          { $position >= 0 && $position < [llength $chain] } { incr position $step } {
        lassign [lindex $chain $position] kind inst
        if { $kind ne "flop" || [scan_end_domain [[$inst findITerm CLK] getNet] 0] ne $domain } {
          break
        }
        if { ![scan_end_movable $chain $position] || [scan_end_clock $inst] ne $clock } {
          continue
        }
        set candidate [scan_end_offset $inst]
        if { $candidate eq "" || $candidate > $bound } {
          continue
        }
        set distance [scan_distance $inst $end_inst]
        if { $best eq "" || $distance < $best_distance } {
          set best $position
          set best_distance $distance
          set best_offset $candidate
        }
      }
      if { $best ne "" } {
        break
      }
    }
    if { $best eq "" } {
      lappend unmended [format "chain %d %s %s %.3f ns from the mean, and no flop of its segment near it" \
        $index $end [plain_name $end_inst] $offset]
      continue
    }

    # Take the flop out: its successor's scan pin joins the net that fed it.
    lassign [lindex $chain $best] kind flop flop_input
    set fed_by [$flop_input getNet]
    set successor [lindex $chain [expr { $best + 1 }]]
    if { $successor ne {} } {
      lappend left_nets [[[lindex $successor 2] getNet] getName]
      scan_move [lindex $successor 2] $fed_by
    } else {
      utl::error FLW 995 "Scan chain $index: the flop to move is its own tail."
    }
    if { $end eq "tail" } {
      # After the old tail: the pad's path moves to the flop's Q.
      set pad_entry [scan_pad_entry [[$block findInst u_pad_scan_out_$index] findITerm c2p]]
      set tail_net [$pad_entry getNet]
      lappend left_nets [$tail_net getName]
      scan_move $pad_entry [[$flop findITerm Q] getNet]
      scan_move $flop_input $tail_net
    } else {
      # Before the old head: the flop takes scan_in's net and drives the head.
      set head_input [lindex [lindex $chain 0] 2]
      set in_net [$head_input getNet]
      lappend left_nets [$in_net getName]
      scan_move $head_input [[$flop findITerm Q] getNet]
      scan_move $flop_input $in_net
    }
    lappend swaps [format "chain %d %s: %s at %.3f ns from the mean of %s replaced by %s at %.3f ns, %.0f um away" \
      $index $end [plain_name $end_inst] $offset $clock [plain_name $flop] $best_offset [um $best_distance]]
  }
}

# A buffer that fed only a moved scan pin is left without loads, and goes.
proc scan_prune { net } {
  set dead 0
  while { $net ne "NULL" && [llength [$net getITerms]] == 1 && [$net getBTermCount] == 0 } {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if { ![$driver isOutputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr dead
    set net $input
  }
  return $dead
}
set dead 0
foreach name [lsort -unique $left_nets] {
  incr dead [scan_prune [$block findNet $name]]
}

# CHECK AND REPORT
# Every chain is traced again and each end measured; the list goes beside
# the stitch's report.
set file [open $::scan_end_report w]
puts $file "Scan chain ends on the routed database (flow/scan_ends.tcl), at the corners [dict keys $::scan_end_mean], with sign-off's extraction"
puts $file "Limit [format %.0f%% [expr { 100 * $::scan_end_share }]] of the clock's tightest port-skew bar from its mean (heads: late only); replacement within [format %.2f $::scan_end_target] ns, else [format %.2f $::scan_end_wider] ns"
puts $file ""
foreach swap $swaps {
  puts $file "swap     $swap"
  utl::report "Scan ends: $swap"
}
foreach miss $unmended {
  puts $file "unmended $miss"
  utl::warn FLW 996 "Scan ends: $miss"
}
set total 0
for { set index 0 } { $index < 4 } { incr index } {
  set chain [scan_trace $index]
  set flops [llength [lsearch -all -index 0 $chain flop]]
  incr total $flops
  foreach end {head tail} position [list 0 [expr { [llength $chain] - 1 }]] {
    set inst [lindex [lindex $chain $position] 1]
    set clock [scan_end_clock $inst]
    set offset ""
    if { $clock ne "" } {
      scan_end_measure $clock
      set offset [scan_end_offset $inst]
    }
    puts $file [format "chain %d %-4s %-60s %-8s %s" $index $end [plain_name $inst] $clock \
      [expr { $offset eq "" ? "no latency" : [format "%.3f ns from the mean" $offset] }]]
  }
}
close $file
set scan_count 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] ne "NULL" } {
    incr scan_count
  }
}
if { $total != $scan_count } {
  utl::error FLW 997 "Scan chains reach $total of $scan_count scan flops after the end swaps."
}
utl::report "Scan ends: [llength $swaps] swapped, [llength $unmended] left, $dead unloaded buffers removed, chains hold $total flops"
