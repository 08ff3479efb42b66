# GLOBAL PLACEMENT
# Timing-driven placement stays off, the setting under which scan insertion in
# the flow is known to work on this kit. The regions are sized to about 40%
# fill, and the density is kept just above it so that every region is used
# evenly. At 0.65 the cells gathered in the half of each region nearest its
# pins and left empty squares of 360 um.
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 0

# The routability mode inflated cells for a congestion that global routing
# never showed (11% of the tracks used, no overflow), and legalization then
# moved cells 11 um on average. Without it the placed slack went from -2.93 ns
# to +0.76 ns on the same floorplan.
export GPL_ROUTABILITY_DRIVEN = 0
export DONT_BUFFER_PORTS      = 1

# Scan chains are stitched by location on a rough placement, before the pads'
# pins are placed and the cells are placed again.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL  = flow/place.tcl
export POST_GLOBAL_PLACE_TCL = flow/read_capture.tcl

# DETAILED PLACEMENT
export PRE_DETAIL_PLACE_TCL  = flow/detail_place.tcl
export POST_DETAIL_PLACE_TCL = flow/detail_place_check.tcl

# ELECTRICAL MARGINS
# Sign-off extracts up to 12% more capacitance than the flow estimates, and
# found flop outputs at 378 fF against 300 and memory inputs at 0.77 ns of
# slew against 0.6. Every repair keeps a quarter of the slew limit in hand.
# With a quarter of the capacitance limit, R07 still had one memory capture
# register's output at 309 fF after detailed routing, so that margin is 30%.
export SLEW_MARGIN = 25
export CAP_MARGIN  = 30
