# CLOCKS
# Every clock pad is driven by the tester at 40 ns, in phase.
create_clock -name clk_core -period 40.0 [get_ports osc_clk]
create_clock -name clk_afe -period 40.0 [get_ports afe_clk]
create_clock -name clk_spi -period 40.0 [get_ports spi_sclk]
create_generated_clock -name clk_conv -source [get_ports osc_clk] -divide_by 1 [get_ports afe_conv_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode: clock gates open, clk_half domain on osc_clk, reset synchronizers bypassed, memory outputs forced low.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# The tester holds rst_n high through shift, which with the reset synchronizers bypassed reaches every flop.
set_case_analysis 1 [get_ports rst_n]
# BIST start stays low in shift.
set_case_analysis 0 [get_ports bist_start]
# SPI shift registers are reset while spi_cs_n is high.
set_case_analysis 0 [get_ports spi_cs_n]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# TESTER TIMING
set_input_delay -clock clk_core -max 16.0 [get_ports {scan_in[*] rst_n bist_start afe_data[*] afe_valid afe_frame spi_mosi spi_cs_n}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_in[*] rst_n bist_start afe_data[*] afe_valid afe_frame spi_mosi spi_cs_n}]
set_output_delay -clock clk_core -max 16.0 [get_ports {scan_out[*] afe_run afe_gain[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {scan_out[*] afe_run afe_gain[*]}]
# irq_n, bist_done and bist_fail are levels without a clock of ours, read by the tester after a test, so they are bounded as in functional mode.
set_max_delay 8.68 -ignore_clock_latency -to [get_ports {irq_n bist_done bist_fail}]
set_false_path -hold -to [get_ports {irq_n bist_done bist_fail}]
# spi_miso changes on the falling edge of spi_sclk, so the tester strobes it on the falling edge.
set_output_delay -clock clk_core -clock_fall -max 16.0 [get_ports spi_miso]
set_output_delay -clock clk_core -clock_fall -min 0.0 [get_ports spi_miso]

# CROSSINGS
# In shift every scan flop takes SCD, so the functional crossings into synchronizer first stages and into the core's SPI request registers carry nothing. Their hold at D is not timed; chain steps between clocks go through lockup latches and stay timed.
set_false_path -hold -to [get_pins {u_core.*.stage1*/D}]
# The SPI request registers take address, data and direction from the SPI side.
set_false_path -hold -from [get_clocks clk_spi] -to [get_pins {u_core.u_spi.req_*/D}]
# The receiver's read side takes FIFO words from the clk_afe side. The D pins are those of its flops only, so that a lockup latch on a chain stays timed.
set_false_path -hold -from [get_clocks clk_afe] -to [get_pins {u_core.u_afe_rx.*$_*_/D u_core.u_afe_rx.*/GATE}]
