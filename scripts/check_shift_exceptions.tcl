proc fail { message } {
  puts "SHIFT EXCEPTIONS FAIL: $message"
  exit 1
}

# INPUTS
foreach name {SRX_PROOF_NETLIST SRX_PROOF_SDC SRX_PROOF_LIBS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set netlist $::env(SRX_PROOF_NETLIST)
set sdc $::env(SRX_PROOF_SDC)
foreach file [concat $netlist $sdc $::env(SRX_PROOF_LIBS)] {
  if { ![file isfile $file] } {
    fail "$file is missing"
  }
}

foreach library $::env(SRX_PROOF_LIBS) {
  if { [catch { read_liberty $library } message] } {
    fail "$library does not read: $message"
  }
}
if { [catch { read_verilog $netlist; link_design srx_chip } message] || $message != 1 } {
  fail "$netlist does not link: $message"
}

# Any instance left without a Liberty cell is a black box whose outputs the
# propagation cannot know, so a missing library stops the proof.
set cells [get_cells *]
set unlinked {}
foreach cell $cells {
  if { [$cell liberty_cell] eq "NULL" } {
    lappend unlinked [get_full_name $cell]
  }
}
if { [llength $cells] == 0 || [llength $unlinked] > 0 } {
  fail "[llength $unlinked] of [llength $cells] instances have no Liberty cell, such as [lrange $unlinked 0 2]"
}
puts "netlist: $netlist, [llength $cells] instances"

# EXCEPTIONS
# Every command of the CROSSINGS section must be a hold-only false path to a
# get_pins list, and the list is expanded by the timer exactly as written.
set handle [open $sdc]
set lines [split [read $handle] "\n"]
close $handle
set start [lsearch -exact $lines "# CROSSINGS"]
if { $start < 0 } {
  fail "$sdc has no CROSSINGS section"
}
set commands {}
set command ""
foreach line [lrange $lines [expr { $start + 1 }] end] {
  if { $command eq "" && [regexp {^# [A-Z][A-Z ]*$} $line] } {
    break
  }
  if { $command eq "" && [regexp {^\s*(#|$)} $line] } {
    continue
  }
  append command [string trimright $line "\\"] " "
  if { [string index $line end] ne "\\" && [info complete $command] } {
    lappend commands [string trim $command]
    set command ""
  }
}
if { $command ne "" } {
  lappend commands [string trim $command]
}
if { [llength $commands] == 0 } {
  fail "the CROSSINGS section of $sdc holds no exception"
}
set exception_form {^set_false_path\s+-hold(?:\s+-from\s+\[get_clocks\s+[^][]+\])?\s+-to\s+\[(get_pins\s+[^][]+)\]$}

# CASE ANALYSIS
# Shift mode is set by the two ports alone. Every other value comes from the
# netlist's ties and the cells' Liberty functions.
foreach port {test_mode scan_en} {
  if { [llength [get_ports -quiet $port]] != 1 } {
    fail "port $port is missing"
  }
  set_case_analysis 1 [get_ports $port]
}

# PROOF
set failed 0
set total_proven 0
foreach command $commands {
  if { ![regexp $exception_form $command -> query] } {
    puts "FAIL  not a hold false path to get_pins: $command"
    incr failed
    continue
  }
  if { [catch { set pins [eval $query] } message] } {
    puts "FAIL  $query does not evaluate: $message"
    incr failed
    continue
  }
  set proven 0
  set misses {}
  foreach pin $pins {
    set instance [$pin instance]
    set cell_type [get_property $instance ref_name]
    set pin_name [get_property $pin lib_pin_name]
    if { !(([string match sg13g2_sdf* $cell_type] && $pin_name eq "D")
           || ([string match sg13g2_slgcp_* $cell_type] && $pin_name eq "GATE")) } {
      lappend misses "[get_full_name $pin] ($cell_type, not a scan flop D or clock gate GATE)"
      continue
    }
    set enable [$instance find_pin SCE]
    set value [expr { $enable eq "NULL" ? "none" : [sta::pin_sim_logic_value $enable] }]
    if { $value eq "1" } {
      incr proven
    } else {
      lappend misses "[get_full_name $pin] ($cell_type, SCE $value)"
    }
  }
  set verdict [expr { [llength $pins] > 0 && $proven == [llength $pins] ? "PASS" : "FAIL" }]
  puts "$verdict  $query: [llength $pins] pins matched, $proven proven"
  foreach miss [lrange $misses 0 9] {
    puts "        $miss"
  }
  if { [llength $misses] > 10 } {
    puts "        and [expr { [llength $misses] - 10 }] more"
  }
  if { $verdict eq "FAIL" } {
    incr failed
  }
  incr total_proven $proven
}

if { $failed > 0 } {
  fail "$failed of [llength $commands] exceptions are not proven"
}
puts "SHIFT EXCEPTIONS PASS: [llength $commands] exceptions, $total_proven pins deselected in shift"
