# deliberate test bug: the output NAND of the test clock switch, which drives the clk_core trunk, is swapped for
# single drive, whose fall through two series NMOS is slower than its rise
read_db $::env(ODB)
set block [ord::get_db_block]

set nand [$block findInst u_mux_test.u_nand_out]
if {$nand eq "NULL" || [[$nand getMaster] getName] ne "sg13g2_nand2_2"} {
  error "no sg13g2_nand2_2 u_mux_test.u_nand_out"
}
$nand swapMaster [[ord::get_db] findMaster sg13g2_nand2_1]
puts "u_mux_test.u_nand_out: sg13g2_nand2_2 swapped for sg13g2_nand2_1"
write_db $::env(ODB)
