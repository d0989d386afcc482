# deliberate test bug: one scan flop takes its scan input from its own output instead of the flop before it,
# so its chain breaks there
read_db $::env(ODB)
set block [ord::get_db_block]

# the first scan flop whose scan input comes straight from another scan flop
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

set scan_input [$victim findITerm SCD]
set own_output [[$victim findITerm Q] getNet]
puts "[$victim getName]: SCD moved from [[$scan_input getNet] getName] to its own Q net [$own_output getName]"
$scan_input disconnect
$scan_input connect $own_output
write_db $::env(ODB)
