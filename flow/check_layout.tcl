source flow/lib.tcl

read_db $::env(SRX_CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc check { ok message } {
  if { $ok } {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
check [expr { [llength $macros] > 0 }] "[llength $macros] macros found"

foreach inst $macros {
  set name [plain_name $inst]
  set master [$inst getMaster]
  set box [$inst getBBox]
  check [expr { [$inst getPlacementStatus] in {FIRM LOCKED COVER} }] \
    "$name is fixed ([$inst getPlacementStatus])"
  check [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }] "$name lies inside the core"
  lassign [$inst getOrigin] x y
  check [expr { $x % $grid == 0 && $y % $grid == 0 }] \
    "$name origin ([um $x], [um $y]) is on the manufacturing grid"
  set orient [$inst getOrient]
  set allowed [expr { $orient eq "R0" \
    || $orient eq "MX" && [$master getSymmetryX] \
    || $orient eq "MY" && [$master getSymmetryY] \
    || $orient eq "R180" && [$master getSymmetryX] && [$master getSymmetryY] }]
  check $allowed "$name orientation $orient is allowed by [$master getName]"
}

for { set first 0 } { $first < [llength $macros] } { incr first } {
  set box_a [[lindex $macros $first] getBBox]
  for { set second [expr { $first + 1 }] } { $second < [llength $macros] } { incr second } {
    set box_b [[lindex $macros $second] getBBox]
    if { [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] \
      && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax] } {
      check 0 "[plain_name [lindex $macros $first]] overlaps [plain_name [lindex $macros $second]]"
    }
  }
}

# SUPPLY PINS
# Every supply pin of every cell, macro and pad must sit on a supply net.
set supply_nets {VDD VSS IOVDD IOVSS}
set loose {}
set wrong {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      lappend loose "[plain_name $inst]/[[$iterm getMTerm] getName]"
    } elseif { [$net getName] ni $supply_nets || ![$net isSpecial] } {
      lappend wrong "[plain_name $inst]/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
check [expr { $pins > 0 }] "$pins supply pins found"
check [expr { [llength $loose] == 0 }] "[llength $loose] supply pins unconnected [lrange $loose 0 4]"
check [expr { [llength $wrong] == 0 }] "[llength $wrong] supply pins on other nets [lrange $wrong 0 4]"

# SCAN
# Every flop is a scan flop with its enable on scan_en and its scan input
# driven, and every clock gate opens on test_mode. Both pad nets reach their
# pins through the buffer trees that placement repair builds.
proc buffer_tree { net } {
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        set output [[$inst findITerm X] getNet]
        if { $output ne "NULL" && $output ni $nets } {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

set scan_enable [buffer_tree [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]]
set test_mode [buffer_tree [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]]
# The SPI transfer flag, clocked by spi_cs_n, is the one flop left out of the
# chains.
proc clock_pad { net } {
  while { $net ne "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match sg13g2_IOPad* $master] } {
      return [$driver getName]
    }
    if { ![string match sg13g2_inv_* $master] && ![string match sg13g2_buf_* $master] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set plain {}
set unscanned {}
set scan_flops 0
set bad_flops {}
set gates 0
set bad_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_df* $master] && [clock_pad [[$inst findITerm CLK] getNet]] eq "u_pad_spi_cs_n" } {
    lappend unscanned [plain_name $inst]
  } elseif { [string match sg13g2_df* $master] } {
    lappend plain [plain_name $inst]
  } elseif { [$inst findITerm SCD] ne "NULL" } {
    incr scan_flops
    if { [[$inst findITerm SCE] getNet] ni $scan_enable || [[$inst findITerm SCD] getNet] eq "NULL" } {
      lappend bad_flops [plain_name $inst]
    }
  } elseif { [string match sg13g2_slgcp* $master] } {
    incr gates
    set wanted [expr { [string match *.u_cell [$inst getName]] ? $test_mode : $scan_enable }]
    if { [[$inst findITerm SCE] getNet] ni $wanted } {
      lappend bad_gates [plain_name $inst]
    }
  }
}
check [expr { $scan_flops > 0 && [llength $plain] == 0 }] \
  "$scan_flops scan flops, [llength $plain] plain flops [lrange $plain 0 4]"
check [expr { [llength $unscanned] == 1 }] \
  "[llength $unscanned] plain flops clocked by spi_cs_n, where the transfer flag is the only one [lrange $unscanned 0 4]"
check [expr { [llength $bad_flops] == 0 }] \
  "[llength $bad_flops] scan flops off scan_en or with a floating scan input [lrange $bad_flops 0 4]"
check [expr { [llength $bad_gates] == 0 }] \
  "[llength $bad_gates] of $gates clock gates with a test enable off test_mode (gates of the RTL) or scan_en (inferred) [lrange $bad_gates 0 4]"

# POWER GRID
# check_power_grid stops with an error where a grid shape or an instance is cut
# off from the pads, so each call is caught and counted.
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    check 0 "$net grid reaches every instance on it ($message)"
  } else {
    check 1 "$net grid reaches every instance on it"
  }
}

if { $failures > 0 } {
  utl::error FLW 960 "$failures layout checks failed."
}
puts "check_layout: all checks passed"
