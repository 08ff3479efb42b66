source flow/lib.tcl

read_db $::env(SRX_ROUTED_DB)
set lane $::env(SRX_IMAGE_LANE)
set macros [sram_macros]
if { ![dict exists $macros lane$lane] } {
  utl::error FLW 953 "No lane $lane memory to draw."
}
set macro [dict get $macros lane$lane]
set cells [cells_under [list "u_core.g_tile\[$lane\]."]]

# AREA
# The memory and every cell of its tile, with a margin.
set box [$macro getBBox]
set x_low [$box xMin]
set y_low [$box yMin]
set x_high [$box xMax]
set y_high [$box yMax]
foreach inst $cells {
  set box [$inst getBBox]
  set x_low [expr { min($x_low, [$box xMin]) }]
  set y_low [expr { min($y_low, [$box yMin]) }]
  set x_high [expr { max($x_high, [$box xMax]) }]
  set y_high [expr { max($y_high, [$box yMax]) }]
}
set margin [dbu 15]
set area [list [um [expr { $x_low - $margin }]] [um [expr { $y_low - $margin }]] \
  [um [expr { $x_high + $margin }]] [um [expr { $y_high + $margin }]]]

# VIEW
# Cells and the memory's pins without wires, as in the routed picture.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# TILE AND READ CAPTURE
set capture {}
foreach pin [read_pins $macro] {
  lappend capture {*}[read_chain $pin]
}
foreach inst $cells {
  if { $inst ni $capture } {
    gui::highlight_inst [$inst getName] 0
  }
}
foreach inst $capture {
  gui::highlight_inst [$inst getName] 1
}

save_image -area $area -width $::env(SRX_IMAGE_WIDTH) $::env(SRX_IMAGE)
exit
