# PROJECT CHECKS
.PHONY: xcheck clock-stop gated-share control-gate-proof power-ratios clock-tree utilization shift-exceptions reset-arcs

CHECKS_OUT ?= build/checks

xcheck:
	python3 scripts/xcheck.py --out build/checks/xcheck

# The datapath clock stops while the receiver is idle, on the RTL bench, and a
# root gate enable held at 1 is seen.
clock-stop:
	python3 scripts/clock_stop.py --out build/checks/clock_stop --threads 4

# The synth step brings the netlist up to date first and is a no-op when its inputs are unchanged.
gated-share: synth
	python3 scripts/gated_share.py $(WORK_HOME)/results/ihp-sg13g2/srx_chip/$(FLOW_VARIANT)/1_2_yosys.v

# CONTROL GATE PROOF
# The detector with its control gate against the last commit without it.
CONTROL_GATE_BASE ?= 9ab8dc4eea41d6a31962e684dc7e6bfddc247f12

control-gate-proof:
	mkdir -p $(CHECKS_OUT)/control_gate
	SRX_PROOF_BASE=$(CONTROL_GATE_BASE) SRX_PROOF_OUT=$(CHECKS_OUT)/control_gate \
	  yosys -q -l $(CHECKS_OUT)/control_gate/proof.log -c scripts/control_gate_proof.tcl

# POWER RATIOS
# The parasitics are the flow's 6_final.spef when it has written one.
power-ratios:
	python3 scripts/power_ratios.py --netlist $(RESULTS)/6_final.v --odb $(RESULTS)/6_final.odb \
	  --sdc $(SDC_DIR)/srx_chip.func.sdc --out $(CHECKS_OUT)/power --threads 4

# CLOCK TREE
# The routed database is used once it exists, else the one after clock tree synthesis.
CLOCK_DB  = $(firstword $(wildcard $(RESULTS)/6_final.odb $(RESULTS)/4_cts.odb) $(RESULTS)/6_final.odb)
CLOCK_SDC = $(SDC_DIR)/srx_chip.func.sdc

clock-tree:
	test -f $(CLOCK_DB)
	mkdir -p $(CHECKS_OUT)/clock_tree
	for corner in slow fast; do \
	  rm -f $(CHECKS_OUT)/clock_tree/$$corner.rpt; \
	  SRX_CLOCK_DB=$(CLOCK_DB) SRX_CLOCK_SDC=$(CLOCK_SDC) \
	  SRX_CLOCK_REPORT=$(CHECKS_OUT)/clock_tree/$$corner.rpt \
	    $(ORFS) run CORNERS=$$corner NUM_CORES=4 RUN_SCRIPT=scripts/clock_tree.tcl \
	    RUN_LOG_NAME_STEM=$$corner LOG_DIR=$(abspath $(CHECKS_OUT)/clock_tree) > /dev/null \
	    || { tail -n 5 $(CHECKS_OUT)/clock_tree/$$corner.log; exit 1; }; \
	  test -s $(CHECKS_OUT)/clock_tree/$$corner.rpt || exit 1; \
	  cat $(CHECKS_OUT)/clock_tree/$$corner.rpt; \
	done

# UTILIZATION
# Utilization is one of the floorplan checks, here run on the placed database so
# that the repair buffers count. Only its utilization line decides the target.
ifneq ($(FLOW_VARIANT),eco)
utilization: $(PLACED)
	mkdir -p $(CHECKS_OUT)/utilization
	$(ORFS) vars OBJECTS_DIR=$(abspath $(CHECKS_OUT)/utilization) > /dev/null
	openroad -python -no_splash -exit scripts/check_floorplan.py $< $(CHECKS_OUT)/utilization/vars.sh \
	  > $(CHECKS_OUT)/utilization/check_floorplan.log 2>&1; \
	  grep -E '^(PASS|FAIL)  utilization ' $(CHECKS_OUT)/utilization/check_floorplan.log; \
	  grep -q '^PASS  utilization ' $(CHECKS_OUT)/utilization/check_floorplan.log
else
# The ECO has no placement stage of its own: the base's placed utilization
# is taken with the cell area that the ECO adds to the final database.
utilization: $(RESULTS)/6_final.odb
	mkdir -p $(CHECKS_OUT)/utilization
	openroad -python -no_splash -exit scripts/eco_utilization.py $(BASE_RESULTS)/3_place.odb \
	  $(BASE_RESULTS)/6_final.odb $< | tee $(CHECKS_OUT)/utilization/eco_utilization.log; \
	  grep -q '^PASS  utilization ' $(CHECKS_OUT)/utilization/eco_utilization.log
endif

# SHIFT EXCEPTIONS
# The hold false paths of the shift SDC's CROSSINGS section, each to be proved
# deselected by test_mode and scan_en alone. The slow corner's Liberty files
# give the cell functions, which are the same at every corner.
SHIFT_SDC  = $(SDC_DIR)/srx_chip.shift.sdc
SHIFT_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(foreach macro,RM_IHPSG13_2P_512x32 RM_IHPSG13_1P_512x64 RM_IHPSG13_1P_256x16, \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_c2_bm_bist_slow_1p08V_125C.lib)

shift-exceptions:
	SRX_PROOF_NETLIST=$(RESULTS)/6_final.v SRX_PROOF_SDC=$(SHIFT_SDC) SRX_PROOF_LIBS="$(strip $(SHIFT_LIBS))" \
	  sta -no_splash -threads 1 -exit scripts/check_shift_exceptions.tcl

# RESET ARCS
# Paths that a reset assertion launches from a register through the clear and
# preset arcs of the registers that it resets, on to the registers that load
# from them. Final database with the last extraction, each mode at each corner.
reset-arcs: $(RESULTS)/6_final.odb
	mkdir -p $(CHECKS_OUT)/reset_arcs
	status=0; \
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    report=$(abspath $(CHECKS_OUT))/reset_arcs/$${mode}_$$corner.rpt; \
	    rm -f $$report; \
	    SRX_ARCS_DB=$(abspath $<) SRX_ARCS_MODE=$$mode SRX_ARCS_SDC=$(abspath $(SDC_DIR))/srx_chip.$$mode.sdc \
	    SRX_ARCS_SPEF_DIR=$(abspath $(ECO_SPEF))/after SRX_ARCS_REPORT=$$report \
	      $(ORFS) run CORNERS=$$corner NUM_CORES=1 TYP_LIB_FILES="$(ECO_TYP_LIBS)" RUN_SCRIPT=scripts/reset_arcs.tcl \
	      RUN_LOG_NAME_STEM=$${mode}_$$corner LOG_DIR=$(abspath $(CHECKS_OUT))/reset_arcs > /dev/null || status=1; \
	    grep -q '^hold worst slack' $$report 2>/dev/null || { echo "reset arcs $$mode $$corner: no result"; status=1; }; \
	    grep -E '^(setup|hold) (endpoints|worst slack)' $$report 2>/dev/null | sed "s/^/$$mode $$corner: /"; \
	  done; \
	done; \
	if [ $$status = 0 ]; then echo "PASS  reset-arcs"; else echo "FAIL  reset-arcs"; fi; \
	exit $$status
