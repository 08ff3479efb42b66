# PLACEMENT REGIONS
# The regions have placed every unit by now. They go before the tree, because
# the legalizer keeps tree and repair buffers out of an exclusive region and
# moves some of them hundreds of microns from their sinks.
set block [ord::get_db_block]
set regions 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr regions
}
utl::report "Placement regions removed before the clock tree: $regions"

# ALWAYS-ON BRANCH
# The builder puts the clock gates on the memories' tree, so the clock balance
# found no branch above the leaves that reaches only registers, and it built
# 33 delay chains of 130 cells in all, which switch in every mode (R30). The
# always-on registers and the group gates go on a net of their own behind one
# buffer at the clock entry. The memories with their gates, the root gate,
# the clk_half divider and mux and the lockup latch stay on the pad's net, and
# the balance can then delay the new branch once at its top.
set root_gate [$block findInst u_core.u_clk_rst.u_root_gate.u_cell]
set clock_net [[[$block findInst u_pad_osc_clk] findITerm p2c] getNet]
set always_on_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [$iterm isOutputSignal] || $inst eq $root_gate } {
    continue
  }
  if { [string match u_core.u_clk_rst.half_div* [$inst getName]] } {
    continue
  }
  set memory_gate 0
  if { [regexp {^sg13g2_slgcp_\d+$} $master] } {
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if { [[[$load getInst] getMaster] isBlock] } {
        set memory_gate 1
      }
    }
  }
  if { $memory_gate } {
    continue
  }
  if { [regexp {^sg13g2_(sdfrbpq|sdfrbp|dfrbpq|dfrbp)_\d+$} $master] || [regexp {^sg13g2_slgcp_\d+$} $master] } {
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { [llength $pin] != 1 } {
      utl::error FLW 986 "Always-on clock branch finds no pin on [$inst getName]."
    }
    lappend always_on_pins $pin
  }
}
# The buffer is a size outside the tree's list, because the builder leaves a
# net alone that already holds one of its own buffers (CTS-0105). The tree
# sizing after the builder gives it its final size.
lassign [$root_gate getLocation] x y
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $always_on_pins \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
  -buffer_name clock_always_on -net_name clk_core_always_on
set always_on_net [[sta::sta_to_db_pin [lindex $always_on_pins 0]] getNet]
foreach iterm [$always_on_net getITerms] {
  if { [$iterm isOutputSignal] } {
    [$iterm getInst] rename clock_always_on
    $always_on_net rename clk_core_always_on
  }
}
if { [$block findInst clock_always_on] eq "NULL" } {
  utl::error FLW 987 "Always-on clock branch has no buffer."
}
utl::report "Always-on clock branch: [llength $always_on_pins] pins behind clock_always_on"
