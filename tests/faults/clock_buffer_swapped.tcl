# deliberate test bug: the trunk buffer that drives clk_core is swapped for a buf_1, as an ECO resize of the
# wrong cell would leave it, so every sink is clocked later
read_db $::env(ODB)
set block [ord::get_db_block]

set net [$block findNet clk_core]
if {$net eq "NULL"} {
  error "no net clk_core"
}
set trunk NULL
foreach term [$net getITerms] {
  if {[$term isOutputSignal]} {
    set trunk [$term getInst]
  }
}
if {$trunk eq "NULL" || ![string match sg13g2_buf_* [[$trunk getMaster] getName]]} {
  error "clk_core is not driven by a buffer"
}

puts "[$trunk getName]: [[$trunk getMaster] getName] swapped for sg13g2_buf_1, driving [expr {[llength [$net getITerms]] - 1}] pins"
$trunk swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
write_db $::env(ODB)
