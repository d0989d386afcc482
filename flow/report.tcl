source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] sram_views.tcl]

# Only the slow corner is loaded, because a session with both corners mixes
# their latencies on the generated clocks.
set mode $::env(MODE)
set stage $::env(STAGE)
read_db $out_dir/$stage.odb
read_liberty [lindex $slow_libs 0]
read_sram_corrected {} [lindex $slow_libs 1]
read_mode $mode
estimate_parasitics -placement
check_constraints ${stage}_$mode

# timing
set report $report_dir/${stage}_timing_$mode.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} \
  > $report_dir/${stage}_paths_$mode.txt
report_checks -path_delay min -format full_clock_expanded >> $report_dir/${stage}_paths_$mode.txt

# cells and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
array set count_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  regexp {^sg13g2_([a-z]+)} [$master getName] match kind
  incr count_of($kind)
}
set free_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu) - $macro_area}]
set handle [open $report_dir/${stage}_cells.txt w]
puts $handle "cells $cell_count, area [format %.0f $cell_area] um2, utilization [format %.1f [expr {100 * $cell_area / $free_area}]]% of the core less the macros"
foreach kind [lsort [array names count_of]] {
  puts $handle "$kind $count_of($kind)"
}
close $handle
