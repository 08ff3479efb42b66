--- a/constraints/srx_chip.func.sdc
+++ b/constraints/srx_chip.func.sdc
@@ -2,6 +2,11 @@
 create_clock -name clk_core -period 8.68 [get_ports osc_clk]
 create_clock -name clk_afe -period 17.36 [get_ports afe_clk]
 create_clock -name clk_spi -period 100.0 [get_ports spi_sclk]
+# The SPI transfer flag is the only register on spi_cs_n, set by its falling
+# edge. Its one path, to the SPI shift resets, is bounded below by a maximum
+# delay, so the period times nothing. It is the core period, which the
+# specification's limits ask of every other functional clock.
+create_clock -name clk_cs -period 8.68 [get_ports spi_cs_n]
 
 # The divider's clock is defined on the test clock mux after the register, because a generated clock on the divider's own output stops the tree builder.
 create_generated_clock -name clk_half -source [get_ports osc_clk] -divide_by 2 [get_pins u_core.u_clk_rst.u_half_mux.u_cell/X]
@@ -83,3 +88,9 @@
 set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
 set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
 set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
+# clk_cs reaches clk_spi only at the asynchronous resets of the SPI shift logic,
+# which the transfer flag releases after spi_cs_n falls. The first SCLK edge
+# comes at least 50 ns later and the last one at least half an SCLK period
+# before, so the release is bounded like a crossing and has no removal check.
+set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_cs] -to [get_clocks clk_spi]
+set_false_path -hold -from [get_clocks clk_cs] -to [get_clocks clk_spi]
--- a/constraints/srx_chip.shift.sdc
+++ b/constraints/srx_chip.shift.sdc
@@ -4,6 +4,10 @@
 create_clock -name clk_afe -period 40.0 [get_ports afe_clk]
 create_clock -name clk_spi -period 40.0 [get_ports spi_sclk]
 create_generated_clock -name clk_conv -source [get_ports osc_clk] -divide_by 1 [get_ports afe_conv_clk]
+# spi_cs_n clocks only the SPI transfer flag, which test mode masks. The case
+# analysis below holds spi_cs_n low, so this clock times no path. Without it
+# the flag's clock pin is reported unclocked in this mode.
+create_clock -name clk_cs -period 40.0 [get_ports spi_cs_n]
 
 set_clock_uncertainty -setup 0.26 [all_clocks]
 set_clock_uncertainty -hold 0.05 [all_clocks]
