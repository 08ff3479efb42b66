# CLOCK TREE
# Liberty limits every cell on this kit to a fanout of 8, the tree's buffers too,
# so leaf clusters hold at most 8 sinks. The macro clock pins sit on the clk_core
# net ahead of the root gate, so the tree reaches them one gate delay before the
# capture registers at their read data pins.
# With 100 um clusters and 200 um between buffers the builder drove up to 16
# sinks from one buffer on small gated nets, so the tighter settings stay.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 100

# Left to infer its buffers, the builder put 1,449 sg13g2_buf_16 in the tree,
# which took 11 mW of the 30 mW of standard-cell power at full load and most
# of the power left in idle. A leaf drives at most 8 flops.
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# Each tree buffer sized to its load after the tree (flow/clock_size.tcl): 0 or 1.
export SRX_CLOCK_SIZING ?= 1

export PRE_CTS_TCL  = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl

# TIMING REPAIR
# Repair waits for the constraints that the post-tree step reads, so the flow's
# own repair after the tree is skipped.
export SKIP_CTS_REPAIR_TIMING = 1
export SRX_SDC_FILE           = $(abspath $(SDC_FILE))
# Hold is repaired with margin at both corners because the flow's figure at the
# fast corner reads up to 30 ps better than a one-corner analysis. A margin of
# 0.2 ns, tried against R10's hold misses, found 4,204 endpoints to repair
# after the tree and left hold at -0.79 ns (R11).
export HOLD_SLACK_MARGIN  = 0.08
export SETUP_SLACK_MARGIN = 0.02
export TNS_END_PERCENT    = 100
