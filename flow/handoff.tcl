source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output times.
set corner $::env(CORNERS)
set out $::env(SRX_HANDOFF_DIR)
set spef $::env(SRX_HANDOFF_SPEF_DIR)/$corner.spef
if { [llength $corner] != 1 } {
  utl::error FLW 995 "One corner a session, not $corner."
}

# The hold ECO's last extraction is of the final database, with sign-off's
# rules and corner scaling, so the models see the parasitics that sign-off times.
if { ![file exists $spef] } {
  utl::error FLW 996 "No parasitics for the $corner corner in $spef."
}

read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SRX_SDC_DIR)/srx_chip.func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -library_name srx_chip_$corner $out/srx_chip_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/srx_chip.lef
}
