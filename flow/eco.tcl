source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] sram_views.tcl]
source [file join [file dirname [info script]] electrical.tcl]

# One corner a session: with both loaded, the generated clocks' latencies mix
# the corners, and repair then chases hold misses that sign-off, one corner at
# a time, doesn't see. The stage runs once for each corner on its own output.
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "food"}]
# Sign-off also times the typical corner and judges clock slew there.
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/${sram_name}_typ_1p20V_25C.lib]
read_db $out_dir/eco_work.odb
read_liberty [lindex [set ${corner}_libs] 0]
read_sram_corrected {} [lindex [set ${corner}_libs] 1]
set ::clock_tree_built 1
# extracted timing
# Parasitics come from the stage before, which extracted after writing its
# database, because extraction drops the router's patches.
read_spef [corner_spef $out_dir/eco.spef $corner]
read_mode_on_parasitics $mode
set_dont_use $synth_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# clock slew
# Sign-off holds every register and SRAM clock pin to 150 ps at the typical
# corner, and the tree is built to 130 ps there, because sign-off's
# extraction read the worst pin of run r10 at 147.7 ps where this one read
# less than 140. At that corner the tree buffers that drive a slower pin are
# upsized. A buf_16 that still gives a slow pin gets a twin: a second
# buf_16 on the same input net, at the centre of the slow pins, which it then
# drives. In run r09 four buf_16 drove pins 300 to 400 um away at up to
# 209.5 ps. Run r13 gave those pins a buf_8 below their driver instead, a
# stage of 0.21 ns, which put one sink 0.04 ns past the insertion limit; the
# twin adds no stage. The figures count the drivers.
set clock_slew_limit [expr {$corner eq "typ" ? 0.13 : 1.0}]
set larger_buffer {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
proc slow_clock_pins {} {
  set nets {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $::clock_slew_limit} {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[$iterm getNet] getFirstOutput] ne "NULL"} {
        dict lappend nets [[$iterm getNet] getName] [$iterm getName]
      }
    }
  }
  return $nets
}
proc slow_clock_drivers {} {
  set drivers {}
  foreach net_name [dict keys [slow_clock_pins]] {
    dict set drivers [[[[ord::get_db_block] findNet $net_name] getFirstOutput] getInst] 1
  }
  dict keys $drivers
}
proc twin_clock_driver {driver pins name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[$block findITerm $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double($dbu) / [llength $pins]}]
    set y [expr {$y + $pin_y / double($dbu) / [llength $pins]}]
  }
  # The twin is one more load on its driver's net, and the kit's fanout limit
  # is 8: in run r15 a twin gave a tree buffer its ninth load. Where there is
  # no room, the slow pins move to the nearest sibling buffer that has room,
  # which keeps their stage count, and only without one get a buf_8 below
  # their driver.
  set input_net [[$driver findITerm A] getNet]
  set loads 0
  set siblings {}
  foreach iterm [$input_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set sibling [$iterm getInst]
    if {$sibling ne $driver && [string match sg13g2_buf_* [[$sibling getMaster] getName]]} {
      lappend siblings $sibling
    }
  }
  if {$loads >= 8} {
    set nearest {}
    foreach sibling $siblings {
      set sibling_loads 0
      foreach iterm [[[$sibling findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr sibling_loads
        }
      }
      if {$sibling_loads + [llength $pins] > 8} {
        continue
      }
      lassign [[$sibling findITerm X] getAvgXY] found sibling_x sibling_y
      set distance [expr {abs($sibling_x / double($dbu) - $x) + abs($sibling_y / double($dbu) - $y)}]
      if {$nearest eq {} || $distance < [lindex $nearest 1]} {
        set nearest [list $sibling $distance]
      }
    }
    if {$nearest ne {}} {
      set net [[[lindex $nearest 0] findITerm X] getNet]
      foreach pin $pins {
        set iterm [$block findITerm $pin]
        $iterm disconnect
        $iterm connect $net
      }
      return
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] -buffer_name $name -net_name ${name}_net
    return
  }
  set twin [odb::dbInst_create $block [$driver getMaster] $name]
  $twin setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $twin setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$twin findITerm A] connect $input_net
  [$twin findITerm X] connect $net
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
}
# The nets near a slew or load limit are kept by name, since repair can
# remove a net.
proc figures {} {
  set ::near_names [lmap net [near_limit_nets $::report_dir/eco_limits_${::mode}_$::corner.txt] {$net getName}]
  list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [llength [slow_clock_drivers]] [llength $::near_names]
}
proc describe {figures} {
  lassign $figures setup hold slew capacitance clock near
  format "setup %.3f ns, hold %.3f ns, slew %d, capacitance %d, clock drivers over %.2f ns %d, nets within %d%% of a slew or load limit %d" \
    [expr {$setup * 1e9}] [expr {$hold * 1e9}] $slew $capacitance $::clock_slew_limit $clock $::near_limit_pct $near
}
# A session is clean with hold at 0.06 ns or more: in run r15 the shift
# session at the fast corner stopped at +0.047 ns, where sign-off read
# -0.016 ns at scan_out[0].
proc clean {figures} {
  lassign $figures setup hold slew capacitance clock near
  expr {$setup >= 0 && $hold >= 0.06e-9 && $slew == 0 && $capacitance == 0 && $clock == 0 && $near == 0}
}
set report [open $report_dir/eco_${mode}_$corner.txt w]
set current [figures]
puts $report "before: [describe $current]"

define_process_corner -ext_model_index 0 X

# rounds
# Repair sees the new nets without parasitics, so each round is routed and
# extracted and the next round judges what it left. Antenna repair waits for
# the final stage, since each of its rounds costs a detailed route.
for {set round 1} {$round <= 2 && ![clean $current]} {incr round} {
  set signatures [net_signatures]

  # edit
  # Extracted wires are longer than the placement estimate, so slew and load
  # are repaired again before timing. The margins are wider than at
  # placement, because repair estimates the nets it touches from global
  # routing, and sign-off's slow corner takes 1.12 times the extracted
  # capacitance.
  # A second incremental global route in one session can fail to rebuild a
  # net's tree (RSZ-0074); the round is then given up, and the database keeps
  # the round before, which is already written.
  if {[catch {
    global_route -start_incremental
    set split 0
    dict for {net_name pins} [slow_clock_pins] {
      set inst [[[$block findNet $net_name] getFirstOutput] getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $larger_buffer $master]} {
        replace_cell [$inst getName] [dict get $larger_buffer $master]
      } elseif {$master eq "sg13g2_buf_16"} {
        twin_clock_driver $inst $pins eco_clock_${round}_$split
        incr split
      }
    }
    set near_nets {}
    foreach name $near_names {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        lappend near_nets $net
      }
    }
    buffer_near_limit_nets $near_nets eco_${mode}_${corner}_${round}_limit
    repair_design -slew_margin 30 -cap_margin 35
  } message]} {
    puts $report "round $round given up: $message"
    break
  }
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use sg13g2_dlygate4sd3_1
  # The hold margin covers what the new buffers' own wires add once routed,
  # so that one round mostly suffices.
  repair_timing -hold -hold_margin 0.08
  set_dont_use sg13g2_dlygate4sd3_1
  detailed_placement
  set touched [destroy_changed_wires $signatures]
  # Overflow is allowed here and judged by the detailed router, whose
  # violations stop the stage. Two hold buffers in shift at the fast corner
  # left overflow on the fifth session of run r21 (GRT-0116), and the
  # detailed route then ended clean.
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

  # route
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  set router_violations [detailed_route_num_drvs]
  supply_connections
  write_db $out_dir/eco_work.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/eco.spef
  read_spef [corner_spef $out_dir/eco.spef $corner]
  read_mode_on_parasitics $mode
  set current [figures]
  puts $report "round $round: rerouted $touched nets, [describe $current], router violations $router_violations"
  flush $report
  if {$router_violations > 0} {
    utl::error FLW 60 "the ECO route left $router_violations violations, see $report_dir/eco_drc.rpt"
  }
}
if {[clean $current]} {
  puts $report "clean"
} else {
  puts $report "left: [describe $current]"
}
close $report
