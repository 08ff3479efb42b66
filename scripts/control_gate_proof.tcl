# REFERENCE DETECTOR
# The detector, divider and peak tracker of the base commit are read from git
# and renamed, so that both versions sit in one design.
set base $::env(SRX_PROOF_BASE)
set detector [expr { [info exists ::env(SRX_PROOF_DETECTOR)] ? $::env(SRX_PROOF_DETECTOR) : "rtl/detector.sv" }]
set out $::env(SRX_PROOF_OUT)
file mkdir $out

set reference {}
foreach module {detector divider peak_tracker} {
  set text [exec git show $base:rtl/$module.sv]
  foreach name {detector divider peak_tracker} {
    regsub -all "\\m${name}\\M" $text ${name}_old text
  }
  set path $out/${module}_old.sv
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  lappend reference $path
}

# READ
# Kit cells and memories come in as black boxes from their Liberty files.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
yosys read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
yosys read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib
yosys read_slang --blackboxed-module sram_noise --blackboxed-module sram_profile \
  rtl/icg.sv rtl/sram_noise.sv rtl/sram_profile.sv {*}$reference \
  rtl/divider.sv rtl/peak_tracker.sv $detector --top detector_old --top detector
yosys chformal -remove
yosys proc
yosys memory
yosys setattr -mod -unset top
yosys flatten
yosys opt_clean

# GATE AS FLOP ENABLE
# Every flop on clk_control is moved to clk and loads only while control_en is
# high, which is what the gate does in functional mode. The test enable is left
# out, which only makes the proof stricter.
yosys select -assert-count 1 detector/t:sg13g2_slgcp_1
yosys tee -q -o $out/gated.txt select -list detector/w:clk_control %co detector/t:\$aldff detector/t:\$dff %u %i
set handle [open $out/gated.txt]
set gated [lmap line [split [string trim [read $handle]] \n] { string range $line [string length detector/] end }]
close $handle
if { [llength $gated] == 0 } {
  error "no flop is clocked by clk_control"
}
puts "flop cells behind the control gate: [llength $gated]"

yosys cd detector
foreach cell $gated {
  yosys chtype -map \$aldff \$aldffe -map \$dff \$dffe c:$cell
  yosys setparam -set EN_POLARITY 1 c:$cell
  yosys connect -port $cell EN control_en
  yosys connect -port $cell CLK clk
}
yosys cd
yosys select -assert-none detector/w:clk_control %co detector/c:* %i
yosys delete detector/t:sg13g2_slgcp_1

# MEMORIES
# Read data becomes an input of both versions, and the memory cells go.
yosys select -set memory_data */t:sram_noise */t:sram_profile %u %co:+\[rdata\] */w:* %i
yosys select -assert-count 4 @memory_data
yosys expose -input @memory_data
yosys delete */t:sram_noise */t:sram_profile

# EQUIVALENCE
# Registers are matched by name, and the induction assumes them equal in an
# arbitrary state, so an enable term that is missing shows up even for states
# that the detector never reaches.
yosys async2sync
yosys dffunmap
yosys opt_clean
yosys equiv_make detector_old detector equiv
yosys hierarchy -top equiv
yosys select -assert-min 1000 equiv/t:\$equiv
yosys equiv_simple -seq 1
yosys equiv_induct -seq 1
yosys tee -o $out/status.txt equiv_status
yosys equiv_status -assert
puts "CONTROL GATE PROOF PASS: the detector with the control gate matches $base register for register"
