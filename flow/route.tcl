source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] sram_views.tcl]
source [file join [file dirname [info script]] sram_diodes.tcl]

read_db $out_dir/cts.odb

# net names
# A net that shares its name with an instance (a scan lockup latch and its
# output) makes read_spef take the net's nodes for the instance's pins.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
define_corners slow fast
read_liberty -corner slow [lindex $slow_libs 0]
read_liberty -corner fast [lindex $fast_libs 0]
read_sram_corrected slow [lindex $slow_libs 1]
read_sram_corrected fast [lindex $fast_libs 1]
set ::clock_tree_built 1
read_mode food
# scan_en is left free, against the mode's case analysis, so that hold
# repair sees the shift paths.
unset_case_analysis [get_ports scan_en]
set_dont_use $synth_dont_use

# a diode at each SRAM input, placed before the first global route
sram_input_diodes
detailed_placement
supply_connections

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_congestion.rpt

# repair
estimate_parasitics -global_routing
read_mode_on_parasitics food
report_worst_slack -max -digits 3 > $report_dir/route_global_before_repair.txt
report_worst_slack -min -digits 3 >> $report_dir/route_global_before_repair.txt
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use sg13g2_dlygate4sd3_1
repair_timing -hold -hold_margin 0.03
sram_input_diodes
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

# setup after the diodes
# The diodes and their detours cost about 0.25 ns of setup in the first
# run, so setup is repaired once more.
estimate_parasitics -global_routing
read_mode_on_parasitics food
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_diodes.rpt
supply_connections
estimate_parasitics -global_routing
write_db $out_dir/global_route.odb

# gate to detailed routing
# Detailed routing takes most of the run, so it starts only when setup at
# global route is within a tenth of a nanosecond. Hold is recorded but not
# judged here, because with both corners loaded the generated clocks mix
# their latencies. The ECO stage judges it one corner at a time.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set report [open $report_dir/route_global.txt w]
puts $report "setup [format %.3f [expr {$setup_slack * 1e9}]] ns, hold [format %.3f [expr {$hold_slack * 1e9}]] ns"
close $report
if {$setup_slack < -0.1e-9} {
  utl::error FLW 50 "setup at global route is too far from closure for detailed routing, see $report_dir/route_global.txt"
}

# detailed route
# The router takes its layers from set_routing_layers above, which end at
# TopMetal1, and reaches the Metal1 pins from there.
proc route_details {} {
  detailed_route -output_drc $::report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1
}
route_details
# Each repair reroutes the nets it touched, and a rerouted net can break the
# rule again, so repair and routing alternate until no violation is left.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3
  route_details
}
check_antennas -report_file $report_dir/route_antennas.txt
set router_violations [detailed_route_num_drvs]
write_db $out_dir/route.odb

# extraction
# The kit's flow has one set of extraction rules, so both corners read the
# same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/route.spef
read_spef -corner slow $out_dir/route.spef
read_spef -corner fast $out_dir/route.spef
read_mode_on_parasitics food
set report [open $report_dir/route_detailed.txt w]
puts $report "setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns, router violations $router_violations"
close $report
if {$router_violations > 0} {
  utl::error FLW 51 "detailed routing left $router_violations violations, see $report_dir/route_drc.rpt"
}
