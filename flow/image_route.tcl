source flow/lib.tcl

read_db $::env(SRX_ROUTED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]

# VIEW
# Cells, memories and pads without wires. At 800 px the Metal1 rails and the
# top-metal straps fill every pixel row of the core, so the supply nets are
# hidden along with the signal routing.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# UNITS
# The placement regions are removed before the clock tree, so each unit is
# found again by the name prefixes of its region (flow/regions.tcl). The
# clk_half cells stand in the receiver's region and are taken before the
# clock unit claims them. Cells of no unit, mostly tree and hold buffers, keep
# the plain outline.
set macros [sram_macros]
set units {}
for { set lane 0 } { [dict exists $macros lane$lane] } { incr lane } {
  lappend units lane$lane [list "u_core.g_tile\[$lane\]."]
}
lappend units \
  detector {u_core.u_detector. u_core.u_report_fifo.} \
  host {u_core.u_regfile. u_core.u_spi.} \
  afe_rx {u_core.u_afe_rx. u_core.u_clk_rst.half_div u_core.u_clk_rst.u_half_mux. u_core.u_clk_rst.u_half_sync.} \
  slot {u_core.u_slot_loop. u_core.u_mbist. u_core.u_clk_rst.}
if { [llength $units] > 16 } {
  utl::error FLW 951 "The GUI has eight highlight colours for [expr { [llength $units] / 2 }] units."
}

# ONE COLOUR PER UNIT
# White names are unreadable on the lighter colours, so a lane tile is named
# only by its memory's label.
set group 0
set coloured [dict create]
foreach {unit prefixes} $units {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [cells_under $prefixes] {
    if { [dict exists $coloured $inst] } {
      continue
    }
    dict set coloured $inst 1
    gui::highlight_inst [$inst getName] $group
    lassign [$inst getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 952 "Unit $unit has no cells in [$block getName]."
  }
  if { ![string match lane* $unit] } {
    add_label -position [list [um [expr { $sum_x / $count }]] [um [expr { $sum_y / $count }]]] -color white $unit
  }
  incr group
}

# MEMORIES
dict for {role inst} $macros {
  set box [$inst getBBox]
  set name [regsub {^lane(\d+)$} $role {lane \1}]
  add_label -position [list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]] -color white "$name memory"
}

save_image -area $area -width $::env(SRX_IMAGE_WIDTH) $::env(SRX_IMAGE)
exit
