kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # twice the estimate of 32,000 placed cells at five hypotheses

[limits]
ir_drop_pct = 1.6              # 2% at 1.25 times full-load power, judged at full-load power

[timing]
max_delay_ns = 8.68            # one core period on any crossing or asynchronous input

# CLOCKS
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_afe"
modes = ["func"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.26]
optional = true

[[timing.clock]]
name = "clk_conv"
modes = ["func"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_spi"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

# PORTS
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[timing.port]]
name = "afe_*"
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 6.9]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[timing.port]]
name = "spi_*"
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 36.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# LAYOUT
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# GOALS
[[goal]]
figure = "bench_sample_throughput_permille"
min = 1000

[[goal]]
figure = "bench_report_latency_cycles"
max = 640

# OUTLINE
# The derivative keeps the pad ring, so the south pad row fixes its die too:
# 24 pads at an 82 um pitch and 320 um of pad frame on each side, 2,608 um
# square. A 52% core with seven memories is planned to fit inside it, about
# 90 um from the pad cells.
[[goal]]
figure = "die_area_um2"
max = 6801664
