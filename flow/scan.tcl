# SCAN FLOPS
# The swap runs at the floorplan because scan_replace crashes on this kit once
# the power grid is built. Latches and clock gates have no scan twin and stay.
scan_replace

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match sg13g2_df* [$master getName]] } {
    utl::error FLW 940 "Flop [$inst getName] ([$master getName]) has no scan twin."
  }
}

# TRANSFER FLAG
# The SPI transfer flag is clocked by spi_cs_n, which the tester holds through
# shift, so it would break any chain. It goes back to its plain flop. Test mode
# forces it set.
proc clock_pad { net } {
  while { $net ne "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match sg13g2_IOPad* $master] } {
      return [$driver getName]
    }
    if { ![string match sg13g2_inv_* $master] && ![string match sg13g2_buf_* $master] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set unscanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_sdf* $master] || [clock_pad [[$inst findITerm CLK] getNet]] ne "u_pad_spi_cs_n" } {
    continue
  }
  set plain [[ord::get_db] findMaster [regsub {^sg13g2_s} $master sg13g2_]]
  if { $plain eq "NULL" } {
    utl::error FLW 945 "Flop [$inst getName] ($master) has no plain twin."
  }

  # The twins differ in pins, so the flop is made again under its own name.
  set name [$inst getName]
  set nets {}
  foreach mterm [$plain getMTerms] {
    set pin [$mterm getName]
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      dict set nets $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $plain $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  incr unscanned
}
if { $unscanned != 1 } {
  utl::error FLW 946 "Found $unscanned flops clocked by spi_cs_n, where the transfer flag is the only one."
}

# SCAN ENABLE AND SCAN DATA
# Every scan enable joins the net behind the scan_en pad. Until the chains are
# stitched after global placement, each scan input is fed from its own Q, which
# loads Q as the chain will and needs no tie cells.
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if { $scan_enable eq "NULL" } {
  utl::error FLW 941 "The scan_en pad drives no net."
}

set flops 0
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if { $data eq "NULL" } {
    continue
  }
  set enable [$inst findITerm SCE]
  set output [$inst findITerm Q]
  if { [$enable getNet] ne "NULL" || [$data getNet] ne "NULL" } {
    utl::error FLW 942 "Scan pins of [$inst getName] are already connected."
  }
  if { [$output getNet] eq "NULL" } {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  $enable connect $scan_enable
  $data connect [$output getNet]
  incr flops
}
utl::report "Scan flops: $flops, enable on [$scan_enable getName]"

# CLOCK GATE TEST ENABLES
# Synthesis leaves the test enable of each register-group clock gate on a tie
# cell. It joins scan_en, so that the gates open for shift and follow their
# enables in capture and in a BIST run in test mode. On test_mode, the BIST
# address register, whose enable holds the address for one operation, moved on
# every edge in test mode and the netlist ran a shorter, broken March sequence.
# The gates in the RTL stay on test_mode.
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
if { $test_mode eq "NULL" } {
  utl::error FLW 943 "The test_mode pad drives no net."
}

set gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if { $net eq $test_mode } {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    }
  }
  if { [llength $drivers] != 1 || ![string match sg13g2_tielo* [[[lindex $drivers 0] getMaster] getName]] } {
    utl::error FLW 944 "Clock gate [$inst getName] has a test enable that is neither test_mode nor tied low."
  }
  $enable disconnect
  $enable connect $scan_enable
  if { [$net getITermCount] == 1 } {
    odb::dbInst_destroy [lindex $drivers 0]
    odb::dbNet_destroy $net
  }
  incr gates
}
utl::report "Clock gates joined to [$scan_enable getName]: $gates"
