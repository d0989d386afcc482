source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] sram_views.tcl]
source [file join [file dirname [info script]] electrical.tcl]
source [file join [file dirname [info script]] sram_diodes.tcl]

# antennas and extracted limits, the last session of the ECO stage
# Antenna diodes add load and can send a net round a detour, so after the
# diodes the nets near a slew or load limit are found again on extracted
# parasitics, with both corners loaded, and buffered beside their drivers in
# one round. The database is written before each extraction, because
# extraction drops the router's patches; a fix round routes again, which
# restores them.
read_db $out_dir/eco_work.odb
define_corners slow fast
read_liberty -corner slow [lindex $slow_libs 0]
read_liberty -corner fast [lindex $fast_libs 0]
read_sram_corrected slow [lindex $slow_libs 1]
read_sram_corrected fast [lindex $fast_libs 1]
set ::clock_tree_built 1
read_mode food
set_dont_use $synth_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
define_process_corner -ext_model_index 0 X

proc repair_antennas_routed {} {
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3
    detailed_route -output_drc $::report_dir/limits_drc.rpt -verbose 1
    if {[detailed_route_num_drvs] > 0} {
      utl::error FLW 73 "routing after antenna repair left [detailed_route_num_drvs] violations, see $::report_dir/limits_drc.rpt"
    }
  }
}
# legalises the cells that an edit added, destroys the wires of each net whose
# pins changed or moved, and routes them again
proc route_changes {signatures tag} {
  detailed_placement
  set touched [destroy_changed_wires $signatures]
  global_route -end_incremental -congestion_report_file $::report_dir/eco_${tag}_congestion.rpt
  if {$touched > 0} {
    detailed_route -output_drc $::report_dir/limits_drc.rpt -verbose 1
    if {[detailed_route_num_drvs] > 0} {
      utl::error FLW 74 "routing after the $tag edit left [detailed_route_num_drvs] violations, see $::report_dir/limits_drc.rpt"
    }
  }
  supply_connections
  return $touched
}
proc extracted_near_limit_nets {file} {
  write_db $::out_dir/eco_work.odb
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::out_dir/eco_limits.spef
  read_spef -corner slow [corner_spef $::out_dir/eco_limits.spef slow]
  read_spef -corner fast [corner_spef $::out_dir/eco_limits.spef fast]
  read_mode_on_parasitics food 0
  near_limit_nets $file
}

# SRAM input diodes again, for the nets that the ECO's buffers split
set signatures [net_signatures]
global_route -start_incremental
set sram_diodes_added [sram_input_diodes]
route_changes $signatures diodes
repair_antennas_routed
set near_nets [extracted_near_limit_nets $report_dir/eco_limits_before.txt]
set report [open $report_dir/eco_limits.txt w]
puts $report "SRAM input diodes added after the ECO: $sram_diodes_added"
puts $report "nets within $near_limit_pct% of a slew or load limit after antenna repair: [llength $near_nets]"
if {[llength $near_nets] > 0} {
  set signatures [net_signatures]
  global_route -start_incremental
  buffer_near_limit_nets $near_nets limit
  set touched [route_changes $signatures limits]
  repair_antennas_routed
  set near_nets [extracted_near_limit_nets $report_dir/eco_limits_after.txt]
  puts $report "buffered beside their drivers, $touched nets rerouted; after: [llength $near_nets]"
  foreach net $near_nets {
    puts $report "  left: [$net getName]"
  }
}
close $report
