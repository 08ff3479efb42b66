# HOLD ECO
# Hold is repaired once more on the routed database, with sign-off's
# extraction, because the repair on estimated parasitics left misses of up to
# 27 ps at sign-off (R13). Each mode and corner is timed again afterwards. A
# miss left there is reported and judged by sign-off, so that the flow still
# reaches the GDS.
ECO_DB      = $(RESULTS)/5_4_eco.odb
ECO_SPEF    = $(RESULTS)/5_4_eco
ECO_REPORTS = $(REPORTS)/5_4_eco

export SRX_ECO_HOLD_MARGIN  = 0.03
export SRX_ECO_SETUP_MARGIN = 0.02

# The flow times slow and fast only, so the typical views are listed here.
ECO_KIT_LIB  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
ECO_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ECO_TYP_LIBS = $(ECO_KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(ECO_KIT_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
               $(ECO_SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
               $(ECO_SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
               $(ECO_SRAM_LIB)/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib

eco_inputs = flow/eco.mk flow/eco_extract.tcl flow/eco_hold.tcl flow/scan_ends.tcl flow/eco_timing.tcl $(SDC_DIR)/srx_chip.shift.sdc

.PHONY: eco eco-timing

eco: $(ECO_DB)

# The first round splits long clock nets, which moves clock arrivals on nets
# whose parasitics that session can only estimate (R17: hold -0.107 ns after
# it). A second round repairs hold again on the first round's extraction, and
# a third on the second's, since the second round's estimate of its own delay
# cells' nets was up to 0.058 ns short of the extraction (R21b: hold -0.026 ns
# left at the fast corner). The third round resizes the buffers of heavy nets
# in place and puts delay cells in front of the endpoints left inside the
# margin, without repair_timing, which there judged that miss mended without
# touching its path (R24, R25, R27). Every round ends with an
# incremental route, since a repair that is tried and taken back still removes
# the wires of the nets that it edited (seen when a round without edits
# skipped the route: R22).
ifneq ($(FLOW_VARIANT),eco)
$(ECO_DB): $(RESULTS)/5_route.odb $(STAMPS)/eco.sha
	rm -f $@ $(@:.odb=_unchecked.odb) $(@:.odb=_round1.odb) $(@:.odb=_round2.odb)
	SRX_ECO_EXTRACT_DB=$(abspath $<) SRX_ECO_SPEF_DIR=$(abspath $(ECO_SPEF))/before \
	  $(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_before
	SRX_ECO_ROUND=1 SRX_ECO_INPUT=$(abspath $<) SRX_ECO_SPEF_IN=$(abspath $(ECO_SPEF))/before \
	  SRX_ECO_ODB=$(abspath $(@:.odb=_round1.odb)) \
	  $(ORFS) run CORNERS="slow typ fast" TYP_LIB_FILES="$(ECO_TYP_LIBS)" \
	  RUN_SCRIPT=flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_round1
	SRX_ECO_EXTRACT_DB=$(abspath $(@:.odb=_round1.odb)) SRX_ECO_SPEF_DIR=$(abspath $(ECO_SPEF))/round1 \
	  $(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_round1
	SRX_ECO_ROUND=2 SRX_ECO_INPUT=$(abspath $(@:.odb=_round1.odb)) SRX_ECO_SPEF_IN=$(abspath $(ECO_SPEF))/round1 \
	  SRX_ECO_ODB=$(abspath $(@:.odb=_round2.odb)) \
	  $(ORFS) run CORNERS="slow typ fast" TYP_LIB_FILES="$(ECO_TYP_LIBS)" \
	  RUN_SCRIPT=flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_round2
	SRX_ECO_EXTRACT_DB=$(abspath $(@:.odb=_round2.odb)) SRX_ECO_SPEF_DIR=$(abspath $(ECO_SPEF))/round2 \
	  $(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_round2
	SRX_ECO_ROUND=3 SRX_ECO_INPUT=$(abspath $(@:.odb=_round2.odb)) SRX_ECO_SPEF_IN=$(abspath $(ECO_SPEF))/round2 \
	  SRX_ECO_ODB=$(abspath $(@:.odb=_unchecked.odb)) \
	  $(ORFS) run CORNERS="slow typ fast" TYP_LIB_FILES="$(ECO_TYP_LIBS)" \
	  RUN_SCRIPT=flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_round3
	SRX_ECO_EXTRACT_DB=$(abspath $(@:.odb=_unchecked.odb)) SRX_ECO_SPEF_DIR=$(abspath $(ECO_SPEF))/after \
	  $(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_after
	$(MAKE) --no-print-directory eco-timing ECO_TIMING_DB=$(@:.odb=_unchecked.odb) \
	  || echo "ECO timing: misses remain after the hold ECO, see $(ECO_REPORTS)"
	mv $(@:.odb=_unchecked.odb) $@
endif

# TIMING CHECK
# One session for each mode and corner. Every session runs, and the target
# fails if any of them fails or prints no result.
ECO_TIMING_DB   ?= $(ECO_DB)
ECO_TIMING_SPEF ?= $(ECO_SPEF)/after

eco-timing:
	mkdir -p $(ECO_REPORTS)
	status=0; \
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    rm -f $(ECO_REPORTS)/$${mode}_$$corner.log $(ECO_REPORTS)/$${mode}_$$corner.rpt; \
	    SRX_ECO_DB=$(abspath $(ECO_TIMING_DB)) SRX_ECO_MODE=$$mode \
	    SRX_ECO_SPEF_DIR=$(abspath $(ECO_TIMING_SPEF)) SRX_ECO_REPORT_DIR=$(abspath $(ECO_REPORTS)) \
	      $(ORFS) run CORNERS=$$corner NUM_CORES=1 TYP_LIB_FILES="$(ECO_TYP_LIBS)" \
	      RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=$${mode}_$$corner \
	      LOG_DIR=$(abspath $(ECO_REPORTS)) > /dev/null || status=1; \
	    grep -h 'ECO timing' $(ECO_REPORTS)/$${mode}_$$corner.log | grep -v '^\[ERROR' \
	      || { echo "ECO timing $$mode $$corner: no result"; status=1; }; \
	  done; \
	done; \
	exit $$status
