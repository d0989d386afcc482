package require json

# standard-cell power of one report, in W
proc standard_cell_power {file} {
  set channel [open $file]
  set report [json::json2dict [read $channel]]
  close $channel
  set total 0.0
  foreach group {Sequential Combinational Clock} {
    set total [expr {$total + [dict get $report $group total]}]
  }
  return $total
}

lassign $argv idle_json load_json limit_pct stage mode
if {$mode eq ""} {
  set mode food
}
set name [expr {$mode eq "food" ? "idle-power" : "idle-power-$mode"}]
set idle [standard_cell_power $idle_json]
set load [standard_cell_power $load_json]
if {$load <= 0.0} {
  puts "CHECK $name FAIL full-load power is $load W"
  exit 1
}
set ratio [expr {100.0 * $idle / $load}]
set verdict [expr {$ratio <= $limit_pct ? "PASS" : "FAIL"}]
set note ""
# an estimate never passes
if {$stage ne "final"} {
  set verdict FAIL
  set note ", estimate on the $stage database with estimated parasitics, sign-off needs final"
}
# The limit holds in food mode only, so other modes give their figures with INFO in place of a verdict.
if {$mode ne "food"} {
  puts [format "CHECK %s INFO idle_over_load_pct %.2f (no limit, for information) idle_mw %.3f load_mw %.3f standard cells, %s mode%s" \
    $name $ratio [expr {$idle * 1e3}] [expr {$load * 1e3}] $mode $note]
  exit 0
}
puts [format "CHECK idle-power %s idle_over_load_pct %.2f (limit %s) idle_mw %.3f load_mw %.3f standard cells, food mode%s" \
  $verdict $ratio $limit_pct [expr {$idle * 1e3}] [expr {$load * 1e3}] $note]
