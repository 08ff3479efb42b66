set folder $::env(SRX_ECO_SPEF_DIR)
file delete -force $folder
file mkdir $folder
read_db $::env(SRX_ECO_EXTRACT_DB)

# SIGN-OFF EXTRACTION
# The rules file and cut resistances that sign-off uses. It extracts once and
# scales the capacitance for each corner through the C_UNIT line of the SPEF.
# The extractor reorders the wires in memory, and the detailed router then
# reads some of them as diagonal (DRT-1010), so this session writes no database.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set cap_scale {slow 1.12 typ 1 fast 0.88}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $folder/nominal.spef

# CORNER COPIES
dict for {corner scale} $cap_scale {
  set in [open $folder/nominal.spef]
  set out [open $folder/$corner.spef.tmp w]
  set scaled 0
  while { [gets $in line] >= 0 } {
    if { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)$} $line -> value unit] } {
      puts $out "*C_UNIT [expr { $value * $scale }] $unit"
      set scaled 1
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if { !$scaled } {
    utl::error FLW 970 "No C_UNIT line in $folder/nominal.spef."
  }
  file rename -force $folder/$corner.spef.tmp $folder/$corner.spef
}
