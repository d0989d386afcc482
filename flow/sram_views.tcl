# sram views
# The SRAM Liberty gives the A_DOUT capacitance limit in farads (6.4e-14)
# under a pF unit, which stops repair_design (RSZ-0169). The sessions that
# repair or report read a run-time copy with the limit as 0.064 pF.
proc read_sram_corrected {corner lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set copy [file join $::out_dir [file tail $lib]]
  set handle [open $copy w]
  puts -nonewline $handle [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : "0.064"}} $text]
  close $handle
  if {$corner eq {}} {
    read_liberty $copy
  } else {
    read_liberty -corner $corner $copy
  }
}
