# CROSSINGS
# Proven in shift, as in the shift SDC.
set_false_path -hold -from [get_clocks clk_spi] -to [get_pins {u_core.u_spi.req_*/D}]
# The lockup latches are no scan flops.
set_false_path -hold -to [get_pins {u_core.u_spi.*lockup/D}]
# No instance has this name.
set_false_path -hold -to [get_pins {u_core.u_spi.request_*/D}]
# A path through a pin is not a form that the proof reads.
set_false_path -hold -through [get_pins {u_core.u_spi.req_*/D}]
