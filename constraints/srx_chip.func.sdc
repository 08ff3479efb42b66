# CLOCKS
create_clock -name clk_core -period 8.68 [get_ports osc_clk]
create_clock -name clk_afe -period 17.36 [get_ports afe_clk]
create_clock -name clk_spi -period 100.0 [get_ports spi_sclk]

# The divider's clock is defined on the test clock mux after the register, because a generated clock on the divider's own output stops the tree builder.
create_generated_clock -name clk_half -source [get_ports osc_clk] -divide_by 2 [get_pins u_core.u_clk_rst.u_half_mux.u_cell/X]

# Forwarded conversion clock: AFE outputs are timed to it at the pad. It is
# defined only once the tree is built, because the tree builder takes a clock
# defined on an output port for a root and puts buffers beside the pad, outside
# the core. Until then the outputs are timed to clk_half.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name clk_conv -source [get_pins u_core.u_clk_rst.u_half_mux.u_cell/X] -divide_by 1 [get_ports afe_conv_clk]
  set conv_clock clk_conv
} else {
  set conv_clock clk_half
}

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: the clock gates follow their enables, clk_half comes from the divider, memories drive their outputs.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# AFE INTERFACE
set_input_delay -clock clk_afe -max 7.8 [get_ports {afe_data[*] afe_valid afe_frame}]
set_input_delay -clock clk_afe -min 0.0 [get_ports {afe_data[*] afe_valid afe_frame}]
set_output_delay -clock $conv_clock -max 6.9 [get_ports {afe_run afe_gain[*]}]
set_output_delay -clock $conv_clock -min 0.0 [get_ports {afe_run afe_gain[*]}]

# SPI INTERFACE
# A mode 0 host changes spi_mosi on the falling edge of spi_sclk, so its 40 ns
# count from that edge and leave 10 ns before the rising edge that samples it.
# spi_cs_n falls half a period or more before the first rising edge, on the
# same grid, and is timed the same way. Its release is then also checked
# against a falling edge at the same instant, which the idle clock never makes;
# the flow repairs that removal check like hold rather than waiving it.
set_input_delay -clock clk_spi -clock_fall -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock clk_spi -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
# spi_miso is launched on the falling edge, and the host samples it on the
# next rising edge, which the output delay counts to.
set_output_delay -clock clk_spi -max 36.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# ASYNCHRONOUS INPUTS AND STATUS OUTPUTS
# rst_n and bist_start enter through synchronizers, so only their delay to the first stage is bounded.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {rst_n bist_start}]
set_false_path -hold -from [get_ports {rst_n bist_start}]
# irq_n, bist_done and bist_fail are levels that the host samples without a clock of ours.
set_max_delay 8.68 -ignore_clock_latency -to [get_ports {irq_n bist_done bist_fail}]
set_false_path -hold -to [get_ports {irq_n bist_done bist_fail}]

# SCAN PINS
# The tester drives the scan inputs from the osc_clk edge. Here they reach only deselected scan data pins, but they are timed against clk_core, with a quarter period for the tester, so that the chain heads keep the hold delay that shift mode needs. Bounded like an asynchronous input, that delay alone took a full period.
set_input_delay -clock clk_core -max 2.17 [get_ports {scan_in[*]}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_in[*]}]
# Scan outputs are watched only in test mode, where the shift constraints time them. Here each gets one core period from its last flop, like the status outputs.
set_max_delay 8.68 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# CLOCK DOMAIN CROSSINGS
# clk_afe and clk_core meet only at the receiver FIFO (Gray pointers through two-flop synchronizers, words read after the synchronized pointer) and at reset synchronizers.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_afe] -to [get_clocks clk_core]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_afe]
set_false_path -hold -from [get_clocks clk_afe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_afe]
# clk_spi and clk_core meet at a request toggle through a synchronizer, with address, data and read data held for microseconds around it.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
