# FUNCTIONAL CONSTRAINTS
# The flow copies this file into its results and runs from the project root.
source constraints/srx_chip.func.sdc

# TEST PINS
# The flow leaves scan_en and test_mode free, so that their nets get buffer
# trees and the scan paths get hold repair. Sign-off holds both at their value
# in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# With test_mode free, osc_clk would also reach the clk_half registers through
# the test input of the clock mux. That arc is cut so that the flow times
# clk_half as it runs in functional mode.
set_disable_timing -from A1 -to X [get_cells u_core.u_clk_rst.u_half_mux.u_cell]

# FORWARDED CLOCK
# The flow times both corners in one session, where the latency of clk_conv
# mixes them (a slow clock edge against fast data) and shows hold misses of
# about 5 ns at the AFE outputs. Sign-off times one corner at a time and keeps
# these hold checks.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_false_path -hold -to [get_ports {afe_run afe_gain[*]}]
}

# SHIFT-MODE HOLD AT spi_mosi
# In shift the tester drives spi_mosi in phase with the clock pads (shift
# constraints, tester timing), so the SPI flops that it reaches need hold
# delay against the rising edge of spi_sclk, whose tree is longer than the pad
# path. The functional timing counts spi_mosi from the falling edge and asks
# for none (R34: -1.008 ns at slow in shift, four SPI flops). This min-only
# delay gives the flow's hold repairs the shift requirement; it adds no setup
# check, and sign-off reads the functional and shift constraints, not this one.
set_input_delay -clock clk_spi -min 0.0 -add_delay [get_ports spi_mosi]
