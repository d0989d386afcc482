# deliberate test bug: the first clk_core trunk buffer after the clock switch is a buf_4, as a resize of the
# wrong cell would leave it; a buf_4 rises 19 to 30 ps slower than it falls at the slow corner
read_db $::env(ODB)
set block [ord::get_db_block]

set nand [$block findInst u_mux_test.u_nand_out]
if {$nand eq "NULL"} {
  error "no u_mux_test.u_nand_out"
}
set first {}
foreach term [[[$nand findITerm Y] getNet] getITerms] {
  if {[$term isInputSignal]} {
    lappend first [$term getInst]
  }
}
if {[llength $first] != 1 || ![string match sg13g2_buf_* [[[lindex $first 0] getMaster] getName]]} {
  error "the clock switch does not drive one trunk buffer"
}
set buffer [lindex $first 0]
puts "[$buffer getName]: [[$buffer getMaster] getName] swapped for sg13g2_buf_4"
$buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
write_db $::env(ODB)
