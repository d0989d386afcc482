source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] sram_views.tcl]
source [file join [file dirname [info script]] electrical.tcl]

# late clock branches, between the ECO and the final stage
# The tree builder can leave a buffer at the end of a long wire, whose slow
# edge makes the next buffer slow too. In run r21 three clk_core sinks came
# out at 2.815 ns against the 2.7 ns limit, behind a buf_8 with 0.317 pF of
# load and a 0.243 ns edge. Each clk_core sink later than the aim has the
# buffer with the slowest edge on its clock path upsized, where that edge is
# over the slew bound. Sinks are timed as the clock-report check times them,
# at the slow corner with the late derate, on the extraction as written.
read_db $out_dir/eco.odb
read_liberty [lindex $slow_libs 0]
read_sram_corrected {} [lindex $slow_libs 1]
set ::clock_tree_built 1
read_mode food
set_dont_use $synth_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]
set insertion_aim 2.65
set slow_edge 0.15
set larger_buffer {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

proc read_parasitics {spef} {
  read_spef $spef
  read_mode_on_parasitics food 0
  sta::worst_slack_cmd max
}

proc core_arrival {pin} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ clk_core \^ \(clock prop\)} [$path tag]]} {
      set value [expr {[$path arrival] * 1e9}]
      if {$arrival eq "" || $value > $arrival} {
        set arrival $value
      }
    }
  }
  $paths finish
  return $arrival
}

proc late_sinks {} {
  set pins [concat [sta::all_registers -clock_pins] [get_pins -hierarchical */A_CLK]]
  set late {}
  set latest 0.0
  foreach pin $pins {
    set arrival [core_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set latest [expr {max($latest, $arrival)}]
    if {$arrival > $::insertion_aim} {
      lappend late [list $arrival [get_full_name $pin] $pin]
    }
  }
  list $latest [lsort -real -decreasing -index 0 $late]
}

# the buffer with the slowest output edge on a sink's clock path, up to the
# root gate or the switch
proc slowest_buffer {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set slowest ""
  set slowest_slew 0.0
  while 1 {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      break
    }
    set output [sta::find_pin [$inst getName]/X]
    set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
    if {$slew > $slowest_slew} {
      set slowest $inst
      set slowest_slew $slew
    }
    set iterm [$inst findITerm A]
  }
  list $slowest $slowest_slew
}

# The ECO's last extraction is of this database. Extraction drops the
# router's patches, so it is run here only once the database is written.
read_parasitics $out_dir/eco_limits.spef
set report [open $report_dir/insertion.txt w]
lassign [late_sinks] latest late
puts $report "before: latest clk_core sink [format %.4f $latest] ns, [llength $late] sinks over $insertion_aim ns"

# upsize
set signatures [net_signatures]
global_route -start_incremental
set upsized {}
foreach sink $late {
  lassign [slowest_buffer [lindex $sink 2]] inst slew
  if {$inst eq "" || $slew <= $slow_edge || [$inst getName] in $upsized} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $larger_buffer $master]} {
    continue
  }
  replace_cell [$inst getName] [dict get $larger_buffer $master]
  lappend upsized [$inst getName]
  puts $report "upsized [$inst getName] from $master, edge [format %.3f $slew] ns, for [lindex $sink 1] at [format %.4f [lindex $sink 0]] ns"
}

# route
detailed_placement
set touched [destroy_changed_wires $signatures]
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/insertion_congestion.rpt
if {$touched > 0} {
  detailed_route -output_drc $report_dir/insertion_drc.rpt -verbose 1
  if {[detailed_route_num_drvs] > 0} {
    utl::error FLW 90 "routing after the clock upsizing left [detailed_route_num_drvs] violations, see $report_dir/insertion_drc.rpt"
  }
}
supply_connections
write_db $out_dir/insertion.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/insertion.spef
read_parasitics $out_dir/insertion.spef
lassign [late_sinks] latest late
puts $report "after: [llength $upsized] buffers upsized, $touched nets rerouted, latest clk_core sink [format %.4f $latest] ns, [llength $late] sinks over $insertion_aim ns"
close $report
