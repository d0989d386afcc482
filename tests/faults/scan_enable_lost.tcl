# deliberate test bug: one scan flop in the middle of a chain has its scan enable tied low, so it captures its
# functional input while the chain shifts
read_db $::env(ODB)
set block [ord::get_db_block]

set low NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
    set low [[$inst findITerm L_LO] getNet]
    if {$low ne "NULL"} break
  }
}
if {$low eq "NULL"} {
  error "no tie-low cell with a connected output"
}

# a scan flop fed by another scan flop, so it is inside a chain
set victim NULL
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match sg13g2_sdf* [[[$term getInst] getMaster] getName]]} {
      set victim $inst
      break
    }
  }
  if {$victim ne "NULL"} break
}
if {$victim eq "NULL"} {
  error "no scan flop is fed by another scan flop"
}

set enable [$victim findITerm SCE]
puts "[$victim getName]: SCE moved from [[$enable getNet] getName] to tie-low net [$low getName]"
$enable disconnect
$enable connect $low
write_db $::env(ODB)
