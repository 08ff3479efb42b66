include = "signoff/srx_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/ihp-sg13g2/srx_chip/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/srx_chip/base/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/srx_chip/base/6_final_fill.gds"

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/srx_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/srx_chip.shift.sdc"]

# SCAN INPUTS
# In functional mode the scan inputs are timed against clk_core, with a quarter
# period for the tester, like the flow's own constraints.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.17]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# PADS
# The output pads' Liberty limits (1.2 ns of slew) lie below the 10 pF board load of the specification, while their delay tables reach 30 pF.
[[timing.macro_pin]]
name = ["u_pad_afe_gain_2/pad", "u_pad_afe_gain_1/pad", "u_pad_afe_gain_0/pad", "u_pad_afe_run/pad", "u_pad_afe_conv_clk/pad", "u_pad_scan_out_3/pad", "u_pad_scan_out_2/pad", "u_pad_scan_out_1/pad", "u_pad_scan_out_0/pad", "u_pad_spi_miso/pad", "u_pad_irq_n/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "output pads drive the board's 10 pF; their Liberty slew and capacitance limits are below it, and their tables cover it"

# MEMORIES
# The bench's models of release 1.2 behave as the kit's and corrupt an access
# on the edge before, of or after a change of BIST_EN, which the memories'
# datasheet forbids.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["build/eco/src/tb/sram_models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/eco/src/tb/sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["build/eco/src/tb/sram_models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv"]

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "the SPI shift logic runs only on spi_sclk, which stops between transfers, so rst_n holds it in reset with spi_cs_n high and spi_cs_n falling releases it, timed as recovery on spi_cs_n; bench resets makes an access right after rst_n rises"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.transfer_armed", "spi_cs_n"]
to = ["u_core.u_spi.*"]
reason = "spi_cs_n and the transfer flag that its falling edge sets release the SPI shift resets at least half an SCLK period before the first rising edge, bounded by one core period from clk_cs; the flag is cleared only by rst_n, asynchronously; bench resets starts transfers in reset and one core period after it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clk_rst.dp_release", "u_core.u_clk_rst.afe_hold", "u_core.u_clk_rst.u_afe_sync.stage2", "u_core.u_afe_rx.u_core_up.stage2"]
reason = "each reset is released in every clock domain through that domain's own reset synchronizer and asserts asynchronously; a soft-reset assertion that a clk_core register launches is timed through the clear arcs, on to the registers that load from the cleared ones, by the project's reset-arc check on the final database"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "asynchronous BIST start pin, edge detected after two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_afe_rx.wr_gray", "u_core.u_afe_rx.rd_gray", "u_core.u_afe_rx.rd_bin"]
reason = "Gray-coded FIFO pointers; synthesis shares the top bit of the binary and Gray read counts"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_afe_rx.overflow_toggle", "u_core.u_spi.req_toggle"]
reason = "toggles that announce an event in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_afe_rx.fifo_mem"]
reason = "FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.hold_addr", "u_core.u_spi.hold_wdata", "u_core.u_spi.hold_write"]
reason = "the request is held on the SPI side from before its toggle until the next transfer, and the core takes it on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.rsp_hold"]
to = ["u_core.u_spi.miso_shift"]
reason = "read data is held in the core a few core cycles after the synchronized request, and the SPI side loads it on its own bit count after the eight turnaround clocks, about 800 ns later at 10 MHz; bench host reads at full SCLK rate"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the four chains are stitched after global placement, so the RTL ties scan_out low; the test enables of the inferred clock gates are joined to scan_en at the floorplan, where synthesis tied them low"

[[allow]]
what = "latch"
names = ["*_lockup"]
reason = "lockup latches where a scan chain passes from one clock to another"

# SYNTHESIS
[[retimed]]
registers = ["u_core.u_detector.u_divider.steps_left", "u_core.u_afe_rx.wr_bin[3]", "u_core.u_afe_rx.g_ptr_sync[3].u_rd_sync.d", "u_core.tag_tip_last", "u_core.u_detector.previous_winner", "u_core.u_detector.previous_winner_valid", "u_core.u_detector.fraction_num[0]"]
reason = "Yosys recodes the divider's step count as a state machine, and merges registers that always hold the same value: the top bits of the binary and Gray FIFO counts, and copies of the winner and the tip tag"

# POWER
[power]
workload = "test=workload"

# DECKS
# The release bars leave out the kit's extra DRC rules above 10,000 cells. This
# is the chip that is handed off, so its sign-off runs them.
[decks]
extra_rules = true
