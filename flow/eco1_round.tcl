source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] sram_views.tcl]
source [file join [file dirname [info script]] electrical.tcl]

# One corner a session, as in the release's ECO stage. With no rounds the
# session only reports, in the mode's own case analysis.
set corner $::env(CORNER)
set mode $::env(MODE)
set rounds $::env(ECO1_ROUNDS)
set tag $::env(ECO1_TAG)
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/${sram_name}_typ_1p20V_25C.lib]
read_db $::env(ECO1_DB)
read_liberty [lindex [set ${corner}_libs] 0]
read_sram_corrected {} [lindex [set ${corner}_libs] 1]
set ::clock_tree_built 1
read_spef [corner_spef $::env(ECO1_SPEF) $corner]
set free_scan_en [expr {$rounds > 0}]
read_mode_on_parasitics $mode $free_scan_en
set_dont_use $synth_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# figures
# Clock pins are held to 150 ps at the typical corner by sign-off, and the
# release builds the tree to 130 ps there.
set clock_slew_limit [expr {$corner eq "typ" ? 0.13 : 1.0}]
proc slow_clock_drivers {} {
  set drivers {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $::clock_slew_limit} {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set drivers [[$driver getInst] getName] 1
      }
    }
  }
  dict keys $drivers
}
proc figures {} {
  set ::near_names [lmap net [near_limit_nets $::report_dir/eco1_limits_${::tag}_${::mode}_$::corner.txt] {$net getName}]
  list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [llength [slow_clock_drivers]] [llength $::near_names]
}
proc describe {figures} {
  lassign $figures setup hold slew capacitance clock near
  format "setup %.3f ns, hold %.3f ns, slew %d, capacitance %d, clock drivers over %.2f ns %d, nets within %d%% of a slew or load limit %d" \
    [expr {$setup * 1e9}] [expr {$hold * 1e9}] $slew $capacitance $::clock_slew_limit $clock $::near_limit_pct $near
}
proc clean {figures} {
  lassign $figures setup hold slew capacitance clock near
  expr {$setup >= 0 && $hold >= 0.06e-9 && $slew == 0 && $capacitance == 0 && $clock == 0 && $near == 0}
}

# clock branches of the new flops
# The sinks below the map gate and below the free clk_core branch, walked
# down through buffers from the gate's output and from the clock switch.
proc branch_sinks {root} {
  set sinks {}
  set output [[[ord::get_db_block] findInst $root] findITerm [expr {$root eq "u_mux_test.u_nand_out" ? "Y" : "GCLK"}]]
  set pending [list [$output getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
        dict set sinks $iterm 1
      }
    }
  }
  return $sinks
}
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrival {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\^ \(clock prop\)} [$path tag]]} {
      lappend arrival [$path arrival]
    }
  }
  $paths finish
  if {$arrival eq {}} {
    return {}
  }
  expr {[tcl::mathfunc::max {*}$arrival] * 1e9}
}
proc branch_latency {root} {
  set sinks [branch_sinks $root]
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[dict exists $sinks [sta::sta_to_db_pin $pin]]} {
      set arrival [rise_arrival $pin]
      if {$arrival ne {}} {
        lappend arrivals $arrival
      }
    }
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  format "%d sinks, insertion %.3f to %.3f ns, skew %.3f ns" [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]
}

set report [open $report_dir/eco1_${tag}_${mode}_$corner.txt w]
set current [figures]
puts $report "before: [describe $current]"
if {$rounds == 0} {
  foreach root {u_gate_map.u_icg u_mux_test.u_nand_out} {
    puts $report "clock branch of $root: [branch_latency $root]"
  }
}
flush $report

# start cells
set start_cells {}
set start_set {}
if {$rounds > 0} {
  set handle [open $out_dir/eco1_start_cells.txt]
  foreach name [split [read -nonewline $handle] \n] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend start_cells $inst
      dict set start_set $inst 1
    }
  }
  close $handle
}
# Only the nets that reach a new cell are buffered for their limits: on an
# untouched start net (coef_data[11]) insert_buffer stopped the round with
# RSZ-3006.
proc touched_by_eco {net} {
  foreach iterm [$net getITerms] {
    if {![dict exists $::start_set [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}
# Start cells are not held with dont_touch: repair then stops (RSZ-3003,
# RSZ-3006) on any net with a held driver or load, instead of skipping it.
# Repair may size a start cell, so its master is recorded, and a start cell
# that keeps its master stays locked in legalisation while a resized one may
# move. The resized cells are listed in the report.
proc start_masters {} {
  set masters {}
  foreach inst $::start_cells {
    dict set masters $inst [[$inst getMaster] getName]
  }
  return $masters
}
proc legalise {} {
  set held {}
  foreach inst $::start_cells {
    if {[dict get $::masters $inst] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] ni {LOCKED FIXED}} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {600 100}
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
}
define_process_corner -ext_model_index 0 X

# rounds
# As in the release: repair on the extracted wires, route, extract, and
# judge what the round left in the next. A second incremental global route
# in one session can fail to rebuild a net's tree (RSZ-0074); the round is
# then given up and the database keeps the round before.
for {set round 1} {$round <= $rounds && ![clean $current]} {incr round} {
  set signatures [net_signatures]
  if {[catch {
    global_route -start_incremental
    set near_nets {}
    foreach name $near_names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [touched_by_eco $net]} {
        lappend near_nets $net
      }
    }
    set masters [start_masters]
    buffer_near_limit_nets $near_nets eco1_${mode}_${corner}_${round}_limit
    repair_design -slew_margin 30 -cap_margin 35
  } message]} {
    puts $report "round $round given up: $message"
    break
  }
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use sg13g2_dlygate4sd3_1
  repair_timing -hold -hold_margin 0.08
  set_dont_use sg13g2_dlygate4sd3_1
  set resized {}
  dict for {inst master} $masters {
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized "[$inst getName] $master -> [[$inst getMaster] getName]"
    }
  }
  legalise
  set touched [destroy_changed_wires $signatures]
  global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt

  # route
  detailed_route -output_drc $report_dir/eco1_drc.rpt -verbose 1
  set router_violations [detailed_route_num_drvs]
  supply_connections
  write_db $::env(ECO1_DB)
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(ECO1_SPEF)
  read_spef [corner_spef $::env(ECO1_SPEF) $corner]
  read_mode_on_parasitics $mode
  set current [figures]
  puts $report "round $round: rerouted $touched nets, start cells resized [llength $resized], [describe $current], router violations $router_violations"
  foreach line $resized {
    puts $report "  resized $line"
  }
  flush $report
  if {$router_violations > 0} {
    utl::error FLW 130 "the ECO route left $router_violations violations, see $report_dir/eco1_drc.rpt"
  }
}
if {$rounds > 0} {
  puts $report [expr {[clean $current] ? "clean" : "left: [describe $current]"}]
}
close $report
