# FUNCTIONAL ECO SOURCES
# The release 1.1 RTL, bench and constraints stay as they are. The ECO's
# changes are patches in eco/, applied in name order to a copy in the build
# folder, which the ECO's synthesis, its bench and its sign-off read. The flow
# constraints source the functional ones by their path in the project, so the
# copy points at the patched file.
ECO_SRC     = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-src
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	sed -i 's#^source constraints/#source $(ECO_SRC)/constraints/#' $(ECO_SRC)/constraints/srx_chip.flow.sdc
	grep -q '^source $(ECO_SRC)/constraints/srx_chip.func.sdc' $(ECO_SRC)/constraints/srx_chip.flow.sdc
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# ECO ON THE ROUTED DATABASE
# In the eco variant the routed database is the release's final one with the
# ECO's netlist edits, placed and routed incrementally. The hold ECO, the
# reports, the GDS and its seal ring and fill then follow as for the base.
BASE_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/srx_chip/base
ECO_LIBERTY  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

ifeq ($(FLOW_VARIANT),eco)
ecoapply_inputs = flow/eco_diff.py flow/eco_apply.tcl flow/lib.tcl

$(RESULTS)/5_route.odb: $(RESULTS)/1_synth.odb $(BASE_RESULTS)/1_synth.odb $(BASE_RESULTS)/6_final.odb \
                        $(STAMPS)/ecoapply.sha
	mkdir -p $(REPORTS)
	openroad -python -no_splash -threads 1 -exit flow/eco_diff.py \
	  --base-synth $(BASE_RESULTS)/1_synth.odb --eco-synth $(RESULTS)/1_synth.odb \
	  --routed $(BASE_RESULTS)/6_final.odb --liberty $(ECO_LIBERTY) \
	  --tcl $(RESULTS)/5_1_eco_patch.tcl --summary $(REPORTS)/5_1_eco_patch.json
	SRX_ECO_START=$(abspath $(BASE_RESULTS)/6_final.odb) SRX_ECO_PATCH=$(abspath $(RESULTS)/5_1_eco_patch.tcl) \
	  SRX_ECO_START_SPEF=$(abspath $(BASE_RESULTS)/5_4_eco/after/slow.spef) \
	  SRX_ECO_ODB=$(abspath $@) SRX_ECO_SDC=$(abspath $(@:.odb=.sdc)) \
	  $(ORFS) run RUN_SCRIPT=flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_2_eco_apply

# One repair round on sign-off's extraction of the ECO'd database (round 4 of
# the hold ECO's script), then the extraction and timing check of each mode
# and corner, as for the base. The clock and net steps of the base's first
# rounds are not run again.
$(ECO_DB): $(RESULTS)/5_route.odb $(STAMPS)/eco.sha
	rm -f $@ $(@:.odb=_unchecked.odb)
	SRX_ECO_EXTRACT_DB=$(abspath $<) SRX_ECO_SPEF_DIR=$(abspath $(ECO_SPEF))/before \
	  $(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_before
	SRX_ECO_ROUND=4 SRX_ECO_INPUT=$(abspath $<) SRX_ECO_SPEF_IN=$(abspath $(ECO_SPEF))/before \
	  SRX_ECO_ODB=$(abspath $(@:.odb=_unchecked.odb)) \
	  $(ORFS) run CORNERS="slow typ fast" TYP_LIB_FILES="$(ECO_TYP_LIBS)" \
	  RUN_SCRIPT=flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_round4
	SRX_ECO_EXTRACT_DB=$(abspath $(@:.odb=_unchecked.odb)) SRX_ECO_SPEF_DIR=$(abspath $(ECO_SPEF))/after \
	  $(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_after
	$(MAKE) --no-print-directory eco-timing ECO_TIMING_DB=$(@:.odb=_unchecked.odb) \
	  || echo "ECO timing: misses remain after the repair, see $(ECO_REPORTS)"
	mv $(@:.odb=_unchecked.odb) $@
endif

# The ECO needs the base's final database and the patched sources first.
.PHONY: eco-flow
eco-flow: $(FINISH_GDS)
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory FLOW_VARIANT=eco handoff-views image-route image-tile
