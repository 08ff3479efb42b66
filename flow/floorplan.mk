# CORE AND DIE
# The core holds the cells and macros at SRX_UTILIZATION percent and keeps at
# least SRX_RING_SPACE um to the pad cells for the core ring. Neighbouring pads
# keep SRX_PAD_GAP um of filler between them. SRX_CELL_AREA_UM2 is the
# standard-cell area that placement starts from, which 'make cell-area'
# measures after the first floorplan step.
export SRX_CELL_AREA_UM2 ?= 585000
export SRX_UTILIZATION    = 52
export SRX_RING_SPACE     = 80
export SRX_PAD_GAP        = 2

export PRE_FLOORPLAN_TCL  = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan.tcl
export MAKE_TRACKS        = flow/make_tracks.tcl
export FASTROUTE_TCL      = flow/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1

# PAD RING
# The south and north rows run west to east, the west and east rows south to
# north. A bus runs from its most significant bit in the same direction.
export FOOTPRINT_TCL = flow/pad.tcl

export SRX_PADS_SOUTH = u_pad_iovdd_south u_pad_afe_gain_2 u_pad_afe_gain_1 u_pad_afe_gain_0 \
                        u_pad_afe_run u_pad_afe_conv_clk u_pad_vdd_south u_pad_afe_data_11 \
                        u_pad_afe_data_10 u_pad_afe_data_9 u_pad_afe_data_8 u_pad_afe_data_7 \
                        u_pad_afe_data_6 u_pad_afe_clk u_pad_vss_south u_pad_afe_data_5 \
                        u_pad_afe_data_4 u_pad_afe_data_3 u_pad_afe_data_2 u_pad_afe_data_1 \
                        u_pad_afe_data_0 u_pad_afe_frame u_pad_afe_valid u_pad_iovss_south

export SRX_PADS_WEST = u_pad_iovss_west u_pad_vss_west_0 u_pad_vdd_west_0 u_pad_rst_n \
                       u_pad_osc_clk u_pad_test_mode u_pad_scan_en u_pad_scan_in_3 \
                       u_pad_scan_in_2 u_pad_scan_in_1 u_pad_scan_in_0 u_pad_scan_out_3 \
                       u_pad_scan_out_2 u_pad_scan_out_1 u_pad_scan_out_0 u_pad_vdd_west_1 \
                       u_pad_vss_west_1 u_pad_iovdd_west

export SRX_PADS_NORTH = u_pad_iovdd_north u_pad_vdd_north u_pad_spi_sclk u_pad_spi_cs_n \
                        u_pad_spi_mosi u_pad_spi_miso u_pad_irq_n u_pad_bist_start \
                        u_pad_bist_done u_pad_bist_fail u_pad_vss_north u_pad_iovss_north

export SRX_PADS_EAST = u_pad_vdd_east_0 u_pad_vss_east_0 u_pad_iovdd_east u_pad_iovss_east \
                       u_pad_vdd_east_1 u_pad_vss_east_1

# MACROS AND REGIONS
# The read strips at the memory pins are sized for this density.
export SRX_MACRO_HALO       = 4
export SRX_REGION_DENSITY   = 0.40

export MACRO_PLACEMENT_TCL  = flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = flow/regions.tcl

# ROWS AND POWER GRID
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL     = flow/pdn.tcl
