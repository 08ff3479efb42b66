# Round 4 of the hold ECO, the one repair after a functional ECO
# (functional_eco.mk). The routing guides of the nets that the functional ECO
# rewired reach only some of their pins, and rebuffering such a net stops the
# setup repair (RSZ-0074 on a register-file setting's net, R41 and R42). This
# round therefore repairs setup by sizing, pin swaps and cloning, without new
# buffers; the hold repair is unchanged. The base's rounds do not read this file.
rename repair_timing srx_repair_timing_stock
proc repair_timing { args } {
  if { "-setup" in $args } {
    lappend args -skip_buffering
  }
  srx_repair_timing_stock {*}$args
}
source [file join [file dirname [info script]] eco_hold.tcl]
