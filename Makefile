# Set here rather than taken from the environment, where a runner may export
# its own core count and change every stage's thread count with it. Results
# repeat only at one thread count.
NUM_CORES     = 8
FLOW_VARIANT  ?= base
WORK_HOME     ?= build/orfs

# The flow builds from the patched copy of the sources that sources.mk makes.
ECO_SRC = build/eco/src
RTL_DIR = $(ECO_SRC)/rtl
SDC_DIR = $(ECO_SRC)/constraints
export SRX_SDC_DIR = $(SDC_DIR)
SDC_FILE      ?= $(SDC_DIR)/srx_chip.flow.sdc
VERILOG_FILES ?= $(patsubst rtl/%,$(RTL_DIR)/%,$(sort $(wildcard rtl/*.sv)))

# Yosys's ABC can hang when TMPDIR is a long path.
export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  SDC_FILE=$(SDC_FILE) \
  VERILOG_FILES="$(VERILOG_FILES)"

RESULTS = $(WORK_HOME)/results/ihp-sg13g2/srx_chip/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/srx_chip/$(FLOW_VARIANT)
STAMPS  = $(WORK_HOME)/stamps/$(FLOW_VARIANT)
PLACED  = $(RESULTS)/3_place.odb

.PHONY: all synth floorplan place place_detail cts grt route final cell-area check-floorplan check-place timing-place \
        congestion-place signoff-early ci-flow clean FORCE

all: place

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_3_place_gp.odb
place_detail: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# STAGE INPUTS
# A stamp holds the hashes of a step's inputs and is rewritten only when they
# change, so that make restarts at the first step whose inputs changed.
synth_inputs     = $(VERILOG_FILES) $(SDC_FILE) $(SDC_DIR)/srx_chip.func.sdc flow/config.mk flow/synth.tcl
floorplan_inputs = flow/floorplan.mk flow/lib.tcl flow/floorplan.tcl flow/make_tracks.tcl \
                   flow/fastroute.tcl flow/pad.tcl flow/scan.tcl
floorplan_values = $(SRX_CELL_AREA_UM2)
macro_inputs     = flow/macro_place.tcl flow/regions.tcl
tapcell_inputs   = flow/tapcell.tcl
pdn_inputs       = flow/pdn.tcl
place_inputs     = flow/place.mk flow/place.tcl flow/read_capture.tcl flow/scan_stitch.tcl
detail_inputs    = flow/detail_place.tcl flow/detail_place_check.tcl
cts_inputs       = flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_size.tcl flow/clock_balance.tcl
cts_values       = $(SRX_CLOCK_SIZING)
grt_inputs       = flow/route.mk flow/global_route.tcl

$(STAMPS)/%.sha: FORCE | $(ECO_SRC)/patched
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) > $@.new
	@echo "$($*_values)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STEPS
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb $(STAMPS)/macro.sha
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb $(STAMPS)/tapcell.sha
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_3_floorplan_tapcell.odb $(STAMPS)/pdn.sha
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/detail.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) do-4_1_cts do-4_cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sha
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

include flow/eco.mk

# The hold ECO's database stands in for the density fill step, which the
# platform leaves off (USE_FILL), so that step would only copy 5_route.odb.
$(RESULTS)/6_final.gds: $(ECO_DB)
	cp $(ECO_DB) $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds

include flow/finish.mk
include flow/images.mk

# CHECKS
cell-area: $(RESULTS)/2_1_floorplan.odb
	SRX_FLOORPLAN_DB=$< openroad -no_init -no_splash -exit flow/cell_area.tcl

check-floorplan: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) vars
	openroad -python -no_splash -exit scripts/check_floorplan.py \
	  $< $(WORK_HOME)/objects/ihp-sg13g2/srx_chip/$(FLOW_VARIANT)/vars.sh

check-place: $(PLACED)
	SRX_CHECK_DB=$< openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/check_layout.tcl
	SRX_CHECK_DB=$< SRX_CHECK_SDC=$(SDC_DIR)/srx_chip.func.sdc \
	  $(ORFS) run RUN_SCRIPT=flow/check_constraints.tcl RUN_LOG_NAME_STEM=check_func
	SRX_CHECK_DB=$< SRX_CHECK_SDC=$(SDC_DIR)/srx_chip.shift.sdc \
	  $(ORFS) run RUN_SCRIPT=flow/check_constraints.tcl RUN_LOG_NAME_STEM=check_shift

# REPORTS
timing-place: $(PLACED)
	SRX_TIMING_DB=$< SRX_TIMING_SDC=$(SDC_DIR)/srx_chip.func.sdc \
	SRX_TIMING_REPORT=$(REPORTS)/timing_place.txt SRX_TIMING_PATHS=$(REPORTS)/timing_place_paths.txt \
	  $(ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_place

congestion-place: $(PLACED)
	SRX_ROUTE_DB=$< SRX_CONGESTION_REPORT=$(REPORTS)/congestion_place.rpt \
	  $(ORFS) run RUN_SCRIPT=flow/report_congestion.tcl RUN_LOG_NAME_STEM=congestion_place

# An early sign-off run ends at best in SIGNOFF PARTIAL, so the verdict is checked as well
# as the exit code.
EARLY = build/signoff/early

signoff-early: $(PLACED)
	mkdir -p $(dir $(EARLY))
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(EARLY) > $(EARLY).log 2>&1; \
	  status=$$?; cat $(EARLY).log; \
	  test $$status -eq 0 && grep '^SIGNOFF ' $(EARLY).log | tail -n 1 | grep -q '^SIGNOFF PARTIAL '

# ROUTING LAYERS
# Stands in for the sign-off check of the top routing layer, which also counts
# the port pins on the bond pads.
.PHONY: route-layers
route-layers: $(RESULTS)/6_final.gds
	python3 scripts/check_route_layers.py $(RESULTS)/6_final.def

# HAND-OFF VIEWS
# The views come from the final database, the reports and the SPEF of each
# corner from the sign-off run, so 'make signoff' writes the reports after it.
HANDOFF         = build/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_VIEWS   = srx_chip.gds srx_chip.v srx_chip.lef srx_chip.func.sdc srx_chip.shift.sdc \
                  srx_chip_pinout.csv $(foreach corner,$(HANDOFF_CORNERS),srx_chip_$(corner).lib)

.PHONY: handoff handoff-views handoff-reports
handoff: handoff-views
	$(MAKE) --no-print-directory handoff-reports

handoff-views: $(FINISH_GDS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for corner in $(HANDOFF_CORNERS); do \
	  SRX_HANDOFF_DIR=$(abspath $(HANDOFF)) SRX_HANDOFF_SPEF_DIR=$(abspath $(ECO_SPEF))/after \
	    $(ORFS) run CORNERS=$$corner TYP_LIB_FILES="$(ECO_TYP_LIBS)" \
	    RUN_SCRIPT=flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$$corner || exit 1; \
	done
	cp $(FINISH_GDS) $(HANDOFF)/srx_chip.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/srx_chip.v
	cp $(SDC_DIR)/srx_chip.func.sdc $(SDC_DIR)/srx_chip.shift.sdc $(HANDOFF)/
	openroad -python -no_splash -threads 1 -exit flow/pinout.py \
	  $(RESULTS)/6_final.odb doc/interface.rst $(HANDOFF)/srx_chip_pinout.csv
	cd $(HANDOFF) && for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff-views: no $$view"; exit 1; }; \
	done && ls -l $(HANDOFF_VIEWS)

# A report that the sign-off run did not write fails the target, and so does a
# run on another database or GDS, or a SPEF other than the hold ECO's last
# extraction, which the Liberty models read.
handoff-reports:
	python3 flow/handoff_reports.py --config $(SIGNOFF_CONFIG) --signoff $(SIGNOFF_OUT) \
	  --odb $(RESULTS)/6_final.odb --gds $(FINISH_GDS) --spef $(ECO_SPEF)/after \
	  --power $(CHECKS_OUT)/power --corners "$(HANDOFF_CORNERS)" --out $(HANDOFF)

# SIGN-OFF
# From a clean checkout: the flow to the finished GDS and the hand-off views,
# the sign-off run and the project's own checks side by side, and then the
# hand-off reports, which take the power of each operating mode from the
# power-ratio check. A failing check does not stop the ones after it, and the
# target fails if any failed. 'make signoff SIGNOFF_ARGS=--record' also writes
# the run's figures to runs/signoff.csv, which is then committed.
SIGNOFF_OUT     = build/signoff/srx_chip
SIGNOFF_ARGS   ?=
PROJECT_CHECKS  = scan-shift scan-faults power-ratios clock-tree utilization route-layers gated-share xcheck clock-stop \
                  control-gate-proof shift-exceptions reset-arcs
CHECK_CORES    ?= 3
SIGNOFF_CORES  ?= 6

.PHONY: signoff
signoff: handoff-views image-route image-tile
	mkdir -p build/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 & run=$$!; \
	for check in $(PROJECT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check NUM_CORES=$(CHECK_CORES) > build/signoff/$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	  else \
	    echo "FAIL  $$check, see build/signoff/$$check.log"; status=1; \
	  fi; \
	done; \
	wait $$run || status=1; \
	grep -v '^        ' $(SIGNOFF_OUT).log; \
	if $(MAKE) --no-print-directory handoff-reports > build/signoff/handoff-reports.log 2>&1; then \
	  echo "PASS  handoff-reports"; \
	else \
	  echo "FAIL  handoff-reports, see build/signoff/handoff-reports.log"; status=1; \
	fi; \
	exit $$status

# RELEASE
# The sign-off run with the release bars, into a folder of its own, on the
# same built files as 'make signoff'.
.PHONY: signoff-release
signoff-release:
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) --release -j $(NUM_CORES) --out build/signoff/release \
	  > build/signoff/release.log 2>&1; status=$$?; \
	grep -v '^        ' build/signoff/release.log; exit $$status

# CI
ci-flow: place_detail check-floorplan check-place timing-place signoff-early

clean:
	rm -rf $(WORK_HOME)

include verify.mk
include checks.mk
include scan.mk
include sources.mk
