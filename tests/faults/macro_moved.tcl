# deliberate test bug: the map SRAM is moved 20 um to the right after placement, onto the rows beside it, as a
# stale macro placement would put it
read_db $::env(ODB)
set block [ord::get_db_block]

set macro [$block findInst u_map.u_macro]
if {$macro eq "NULL"} {
  set macro [$block findInst u_map/u_macro]
}
if {$macro eq "NULL"} {
  error "no instance u_map.u_macro"
}
set shift [expr {round(20 * [$block getDbUnitsPerMicron])}]
lassign [$macro getLocation] x y
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + $shift}] $y
$macro setPlacementStatus $status
puts "[$macro getName] moved from $x $y to [lindex [$macro getLocation] 0] $y"
write_db $::env(ODB)
