source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# SESSION
# One mode and one corner a session, as sign-off times them. With several
# corners loaded, clk_half and clk_conv take the slow corner's latency up to
# the divider at the fast one too.
set corner $::env(CORNERS)
set mode $::env(SRX_ECO_MODE)
set spef $::env(SRX_ECO_SPEF_DIR)/$corner.spef
set report $::env(SRX_ECO_REPORT_DIR)/${mode}_$corner.rpt
if { [llength $corner] != 1 } {
  utl::error FLW 960 "One corner a session, not $corner."
}
if { ![file exists $spef] } {
  utl::error FLW 961 "No parasitics for the $corner corner in $spef."
}

# DESIGN
read_db $::env(SRX_ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(SRX_SDC_DIR)/srx_chip.$mode.sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# UNANNOTATED NETS
# Every routed net must have parasitics, or it is timed as an ideal wire. Pads,
# unused macro outputs and the tree's dummy loads drive no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listed [sta::redirect_string_end]
if { ![regexp {Found \d+ unannotated drivers} $listed] } {
  utl::error FLW 962 "Cannot read the parasitic annotation report."
}
set bare [dict create]
foreach line [split $listed \n] {
  dict set bare [string map {\\ {}} [string trim $line]] 1
}
set unannotated 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if { [$iterm isOutputSignal] && [dict exists $bare [string map {\\ {}} $pin]] } {
      incr unannotated
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" && [dict exists $bare [string map {\\ {}} [$bterm getName]]] } {
      incr unannotated
    }
  }
}

# WORST SLACK
set result [dict create]
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack_cmd $delay]
  set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
  dict set result $check [list $worst $failing]
}

# REPORT
set stream [open $report w]
puts $stream "Mode $mode, corner $corner, parasitics [file tail $spef]"
puts $stream "routed nets without parasitics: $unannotated"
dict for {check values} $result {
  lassign $values worst failing
  puts $stream [format "%-5s WNS %8.4f ns, %d endpoints at 0 or below" $check [expr { $worst * 1e9 }] $failing]
}
puts $stream ""
close $stream
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 4 >> $report
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 4 >> $report

# SPI PINS
# The mode 0 budgets run from the falling edge of spi_sclk, so the report
# shows each SPI path with its launch and capture edges.
if { $mode eq "func" } {
  foreach {from to} {spi_mosi {} spi_cs_n {} {} spi_miso} {
    set ends [expr { $from ne "" ? [list -from [get_ports $from]] : [list -to [get_ports $to]] }]
    report_checks {*}$ends -path_delay min_max -format full_clock_expanded -digits 4 >> $report
  }
}

lassign [dict get $result setup] setup setup_failing
lassign [dict get $result hold] hold hold_failing
set summary [format "ECO timing %s %s: setup %+.3f ns (%d at 0 or below), hold %+.3f ns (%d at 0 or below), %d routed nets without parasitics" \
  $mode $corner [expr { $setup * 1e9 }] $setup_failing [expr { $hold * 1e9 }] $hold_failing $unannotated]
utl::report $summary
if { $setup < 0 || $hold < 0 || $unannotated > 0 } {
  utl::error FLW 963 "Timing not met after the hold ECO. $summary"
}
