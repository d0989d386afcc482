source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] sram_views.tcl]

read_db $out_dir/placed.odb
define_corners slow fast
read_liberty -corner slow [lindex $slow_libs 0]
read_liberty -corner fast [lindex $fast_libs 0]
read_sram_corrected slow [lindex $slow_libs 1]
read_sram_corrected fast [lindex $fast_libs 1]
read_mode food
# scan_en is left free, against the mode's case analysis, so that repair
# buffers its net and hold repair sees the shift paths.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $synth_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set x_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set y_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

proc instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
proc place_row {insts x y} {
  foreach inst $insts {
    place_inst -name [$inst getName] -location [list $x $y] -status PLACED
    set x [expr {$x + [[$inst getMaster] getWidth] / double($::dbu) + 0.48}]
  }
}
proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# clock switches
set y_switch [expr {[[$block getCoreArea] yMin] / double($dbu) + 2 * $row_height}]
set clock_pins {}
foreach name {ref_food ref_bag tck clk_det} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  dict set clock_pins $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set x_switch [expr {min([dict get $clock_pins ref_food], [dict get $clock_pins ref_bag], [dict get $clock_pins tck]) - 10}]
# The inner NANDs of both switches are sized up. At the slow corner a nand2_1
# there fell 25 to 36 ps slower than it rose, and each took that from the
# high phase of clk_core, which was 4.327 ns at the switch output in run r13.
foreach name {u_mux_ref.u_nand_a u_mux_ref.u_nand_b u_mux_test.u_nand_a u_mux_test.u_nand_b} {
  replace_cell $name sg13g2_nand2_2
}
place_row [instances u_mux_ref.*] $x_switch $y_switch
place_row [instances u_mux_test.*] $x_switch [expr {$y_switch + 2 * $row_height}]
place_row [instances u_det_clk_mux] [dict get $clock_pins clk_det] $y_switch
# tick toggle
# enc_tick clocks one flop, the tick toggle, from the port buffer beside its
# pin. The flop goes beside that buffer, so that its clock wire is short and
# needs no tree.
set tick_buffer [lindex [instances input_buffer_enc_tick*] 0]
set tick_flops {}
foreach inst [instances tick_toggle*] {
  if {[$inst findITerm CLK] ne "NULL"} {
    lappend tick_flops $inst
  }
}
if {$tick_buffer eq "" || [llength $tick_flops] != 1} {
  utl::error FLW 42 "expected the enc_tick port buffer and one tick toggle, found [llength $tick_flops] toggles"
}
lassign [location [$tick_buffer findITerm X]] x_tick y_tick
place_row $tick_flops [expr {$x_tick + 3}] [expr {[[$block getCoreArea] yMin] / double($dbu) + $row_height}]

# root gates
set root_gates [instances u_gate_*.u_icg]
if {[llength $root_gates] != 6} {
  utl::error FLW 40 "expected 6 root clock gates, found [llength $root_gates]"
}
place_row [lrange $root_gates 0 2] [expr {$x_middle - 12}] $y_middle
place_row [lrange $root_gates 3 5] [expr {$x_middle - 12}] [expr {$y_middle + $row_height}]
detailed_placement
foreach inst [concat [instances u_mux_ref.*] [instances u_mux_test.*] [instances u_det_clk_mux] $tick_flops $root_gates] {
  $inst setPlacementStatus FIRM
}

# trunk
# The hand-placed buffers on tree roots are of sizes that the tree builder
# doesn't use (it builds with buf_8 alone), because it skips any net that
# already holds one of its own buffers.
set trunk_buffer sg13g2_buf_16
set trunk_driver [[lindex [instances u_mux_test.u_nand_out] 0] findITerm Y]
set net [$trunk_driver getNet]
lassign [location $trunk_driver] x_start y_start
set trunk {}
for {set stage 0} {$stage <= 2} {incr stage} {
  set y [expr {$y_start + ($y_middle - 2 * $row_height - $y_start) * $stage / 2.0}]
  set x [expr {$stage == 0 ? $x_start + 4 : $x_middle}]
  # The first stage is a smaller buffer, because the load on the switch's
  # output NAND sets how much slower its output falls than it rises, which
  # lengthens the high phase. Behind a buf_16 the low phase came out 22 ps
  # shorter than the high.
  set cell [expr {$stage == 0 ? "sg13g2_buf_8" : $trunk_buffer}]
  lappend trunk [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] \
    -buffer_name clock_trunk -net_name clock_trunk_net]]
}

# tree roots
# Each branch root gets one buffer for the gates below and one for the
# registers, so that a tree of registers can be delayed alone. Loads spread
# over the floorplan get a buffer in each piece of each band below it: one
# tree across the die put about 0.4 ns more ahead of the gates, and the tree
# builder hung registers at one end of the die on branches from the other.
proc clock_source {iterm stops} {
  while {[[$iterm getInst] getName] ni $stops} {
    set inst [$iterm getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
    set iterm [[$input getNet] getFirstOutput]
  }
  [$iterm getInst] getName
}
proc clock_domain {iterm} {
  clock_source $iterm {u_det_clk_mux u_mux_test.u_nand_out}
}
proc bands {pins} {
  set points {}
  foreach pin $pins {
    lappend points [list {*}[location [[ord::get_db_block] findITerm $pin]] $pin]
  }
  set bands {}
  set band {}
  set last {}
  foreach point [lsort -real -index 1 $points] {
    lassign $point x y pin
    if {$last ne {} && $y - $last > 100} {
      lappend bands $band
      set band {}
    }
    lappend band $pin
    set last $y
  }
  lappend bands $band
}
# Bands are cut again into pieces, so that no tree spans more than a piece
# of one band.
proc regions {pins} {
  set found {}
  foreach band [bands $pins] {
    set points {}
    foreach pin $band {
      lappend points [list {*}[location [[ord::get_db_block] findITerm $pin]] $pin]
    }
    set points [lsort -real -index 0 $points]
    set x_low [lindex $points 0 0]
    set x_high [lindex $points end 0]
    set count [expr {max(1, int(ceil(($x_high - $x_low) / $::clock_region_width)))}]
    set width [expr {($x_high - $x_low) / $count + 1e-6}]
    set pieces {}
    foreach point $points {
      lassign $point x y pin
      dict lappend pieces [expr {min($count - 1, int(($x - $x_low) / $width))}] $pin
    }
    foreach key [lsort -integer [dict keys $pieces]] {
      lappend found [dict get $pieces $key]
    }
  }
  return $found
}
proc centre {pins} {
  set x_sum 0.0
  set y_sum 0.0
  foreach pin $pins {
    lassign [location [[ord::get_db_block] findITerm $pin]] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  list [expr {$x_sum / [llength $pins]}] [expr {$y_sum / [llength $pins]}]
}
# loads in groups of eight
proc share_loads {driver master name {beside 0} {fewest_groups 2}} {
  set loads {}
  foreach iterm [[$driver getNet] getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal]} {
      lappend loads [list {*}[location $iterm] [$iterm getName]]
    }
  }
  set groups [expr {([llength $loads] + 7) / 8}]
  if {$groups < $fewest_groups} {
    return 0
  }
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -real -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group {}
    foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
      lappend group [lindex $load 2]
    }
    if {$beside} {
      lassign [location $driver] x y
      set place [list [expr {$x + 3 * ($first / $size + 1)}] $y]
    } else {
      set place [centre $group]
    }
    insert_buffer -buffer_cell $master -load_pins $group -location $place -buffer_name $name -net_name ${name}_net
  }
  return $groups
}
set clock_gate sg13g2_slgcp_1
set gate_buffer sg13g2_buf_2
set tree_nets {}
set leaf_roots {}
proc drive_loads {driver exclude} {
  set gate_loads {}
  set other_loads {}
  foreach iterm [[$driver getNet] getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal] || [$iterm getInst] in $exclude} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq $::clock_gate} {
      lappend gate_loads [$iterm getName]
    } else {
      lappend other_loads [$iterm getName]
    }
  }
  lassign [location $driver] x y
  # A clock gate's output rises more slowly than it falls, more so under a
  # heavy load, which shortens the high phase, so a root gate drives one
  # small buffer beside it. That is a buf_2, which at this load rises as fast
  # as it falls at the slow corner, where a buf_4 rises 21 to 32 ps slower.
  if {[[[$driver getInst] getMaster] getName] eq $::clock_gate} {
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::gate_buffer -net [[$driver getNet] getName] \
      -location [list [expr {$x + 2}] $y] -buffer_name clock_gate_out -net_name clock_gate_out_net]]
    lappend ::trunk $buffer
    set driver [$buffer findITerm X]
  }
  foreach loads [list $gate_loads $other_loads] kind {gates registers} offset {4 14} {
    if {[llength $loads] == 0} {
      continue
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::trunk_buffer -load_pins $loads \
      -location [list [expr {$x + $offset}] $y] -buffer_name clock_root -net_name clock_root_net]]
    lappend ::trunk $buffer
    set pieces [regions $loads]
    if {[llength $pieces] > 1} {
      foreach band $pieces {
        set band_buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::trunk_buffer -load_pins $band \
          -location [centre $band] -buffer_name clock_band -net_name clock_band_net]]
        lappend ::trunk $band_buffer
        lappend ::tree_nets [[[$band_buffer findITerm X] getNet] getName]
        if {$kind eq "registers"} {
          lappend ::leaf_roots [$band_buffer findITerm X]
        }
      }
      continue
    }
    lappend ::tree_nets [[[$buffer findITerm X] getNet] getName]
    if {$kind eq "registers"} {
      lappend ::leaf_roots [$buffer findITerm X]
    }
  }
}
drive_loads [[lindex $trunk end] findITerm X] $root_gates
foreach inst $root_gates {
  drive_loads [$inst findITerm GCLK] {}
}
drive_loads [[lindex [instances u_det_clk_mux] 0] findITerm X] {}
# An inferred gate with up to 16 registers drives their leaf buffers beside
# it, which saves a tree's first buffer. Even eight registers get a leaf
# buffer, because a gate that drives them directly rises about 40 ps slower
# than it falls at the slow corner, and a buf_8 takes some of that back.
set inferred_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate && $inst ni $root_gates} {
    lappend inferred_gates $inst
  }
}
foreach inst $inferred_gates {
  set driver [$inst findITerm GCLK]
  set kinds {}
  foreach iterm [[$driver getNet] getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal]} {
      dict set kinds [expr {[[[$iterm getInst] getMaster] getName] eq $clock_gate}] 1
    }
  }
  if {[dict size $kinds] > 1} {
    drive_loads $driver {}
  } elseif {[dict exists $kinds 0] && [llength [[$driver getNet] getITerms]] <= 17} {
    share_loads $driver sg13g2_buf_8 clock_leaf 1 1
    lappend leaf_roots $driver
  } else {
    # A gate over more registers gets a tree from the builder. Driving the
    # tree's first wire itself, such a gate left the shortest high phase,
    # 4.285 ns at the slow corner, on its 20 registers in run r13, so a
    # buf_16 beside it drives the tree: a buf_16 rises about 7 ps faster than
    # it falls, and the builder still grows a tree below it, where below a
    # buf_8 it skips the net. The clk_reg gates go without, since their
    # trees hold the latest sinks and clk_reg's phase is set by its divider.
    set source [clock_source $driver {u_det_clk_mux u_mux_test.u_nand_out u_gate_divider.u_icg}]
    if {[dict exists $kinds 0] && $source eq "u_mux_test.u_nand_out"} {
      lassign [location $driver] x y
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_16 -net [[$driver getNet] getName] \
        -location [list [expr {$x + 2}] $y] -buffer_name clock_gate_drive -net_name clock_gate_drive_net]]
      lappend trunk $buffer
      set driver [$buffer findITerm X]
    }
    if {[dict exists $kinds 0]} {
      lappend leaf_roots $driver
    }
    lappend tree_nets [[$driver getNet] getName]
  }
}
utl::report "[llength $tree_nets] tree roots, [llength $leaf_roots] of them on registers"
detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
}

# clock tree
# Insertion delay is ignored, because the SRAM clock pins would otherwise go
# on a macro tree of their own. Gates are held, or the builder clones them.
set held_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held_gates $inst
  }
}
# The tree builder splits the list of nets at spaces and takes braces
# literally, so the names go in as one plain string.
clock_tree_synthesis -clk_nets [join $tree_nets] \
  -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers $clock_buffer_distance -no_insertion_delay -apply_ndr none -dont_use_dummy_load
foreach inst $held_gates {
  $inst setPlacementStatus PLACED
}

# long tree wires
# A tree buffer can still land far from its loads, and a buf_8 at the end of
# 1,000 um of wire gave 0.8 ns of slew at the slow corner.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 600

# fanout
# The builder gives a small tree's first buffer up to 32 loads.
set fanout_count 0
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    lappend tree_buffers $inst
  }
}
foreach inst $tree_buffers {
  incr fanout_count [share_loads [$inst findITerm X] [[$inst getMaster] getName] clkbuf_fanout]
}
utl::report "$fanout_count buffers for the fanout limit"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance
# A tree of clk_core registers gets buffers at its root while its latest sink
# at the slow corner stays under the aim, and the link clock's trees are
# raised towards its latest one. Raising trees by their mean latency put the
# far sinks of wide trees past the insertion limit. Each balance buffer is
# chosen by its tree's phases, since the same cell in a row moves one phase:
# six buf_4 took 0.15 ns from the high phase in run r10, and ten buf_8 took
# 0.1 ns from the low phase.
proc edge_arrival {pin_name edge} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrival {}
  set paths [$vertex path_iterator $edge max]
  set tag [expr {$edge eq "rise" ? {\^ \(clock prop\)} : {v \(clock prop\)}}]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp $tag [$path tag]]} {
      lappend arrival [$path arrival]
    }
  }
  $paths finish
  if {$arrival eq {}} {
    return {}
  }
  expr {[tcl::mathfunc::max {*}$arrival] * 1e9}
}
proc rise_arrival {pin_name} {
  edge_arrival $pin_name rise
}
# At the slow corner a buf_8 rises about 7 ps faster than it falls, which
# lengthens the high phase, a buf_4 rises 19 to 30 ps slower, which lengthens
# the low phase, and a buf_2 is within 4 ps.
proc balance_cell {sinks} {
  set shortest_high {}
  set longest_high {}
  foreach sink $sinks {
    set rise [edge_arrival $sink rise]
    set fall [edge_arrival $sink fall]
    if {$rise eq {} || $fall eq {}} {
      continue
    }
    set high [expr {$fall - $rise}]
    if {$shortest_high eq {} || $high < $shortest_high} {
      set shortest_high $high
    }
    if {$longest_high eq {} || $high > $longest_high} {
      set longest_high $high
    }
  }
  if {$shortest_high eq {}} {
    return sg13g2_buf_2
  }
  set shortest_low [expr {$::core_period - $longest_high}]
  if {$shortest_high < $shortest_low - 0.01} {
    return sg13g2_buf_8
  }
  if {$shortest_low < $shortest_high - 0.01} {
    return sg13g2_buf_4
  }
  return sg13g2_buf_2
}
proc latest_latency {sinks} {
  set latest {}
  foreach sink $sinks {
    set arrival [rise_arrival $sink]
    if {$arrival ne {} && ($latest eq {} || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}
proc tree_sinks {driver} {
  set sinks {}
  foreach iterm [[$driver getNet] getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend sinks {*}[tree_sinks [[$iterm getInst] findITerm X]]
    } elseif {$master eq $::clock_gate} {
      lappend sinks {*}[tree_sinks [[$iterm getInst] findITerm GCLK]]
    } else {
      lappend sinks [$iterm getName]
    }
  }
  return $sinks
}
set leaf_names {}
set leaf_domains {}
set leaf_sinks {}
foreach driver $leaf_roots {
  lappend leaf_sinks [tree_sinks $driver]
  lappend leaf_names [[$driver getInst] getName]/[[$driver getMTerm] getName]
  lappend leaf_domains [clock_domain $driver]
}
sta::worst_slack_cmd max
set core_period [get_property [get_clocks clk_core] period]
if {$core_period < 1.0 || $core_period > 100.0} {
  utl::error FLW 61 "clk_core period read as $core_period, not in ns"
}
set targets [dict create u_mux_test.u_nand_out $clock_latest_aim u_det_clk_mux 0.0]
foreach domain $leaf_domains sinks $leaf_sinks {
  if {$domain eq "u_det_clk_mux"} {
    set latest [latest_latency $sinks]
    if {$latest ne {} && $latest > [dict get $targets $domain]} {
      dict set targets $domain $latest
    }
  }
}
# a buf_2 adds about 0.15 ns
set balance_step 0.15
set balance_count 0
for {set round 0} {$round < 12} {incr round} {
  set added 0
  foreach driver_name $leaf_names domain $leaf_domains sinks $leaf_sinks {
    set latest [latest_latency $sinks]
    if {$latest ne {} && [dict get $targets $domain] - $latest > $balance_step} {
      set driver [$block findITerm $driver_name]
      lassign [location $driver] x y
      insert_buffer -buffer_cell [balance_cell $sinks] -net [[$driver getNet] getName] -location [list [expr {$x + 2}] $y] \
        -buffer_name clock_balance -net_name clock_balance_net
      incr balance_count
      incr added
    }
  }
  utl::report "balance round $round: $added buffers"
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
set report [open $report_dir/cts_leaf_trees.txt w]
foreach driver_name $leaf_names domain $leaf_domains sinks $leaf_sinks {
  puts $report "[latest_latency $sinks] ns [llength $sinks] sinks $driver_name from $domain"
}
close $report
detailed_placement

# repair
# The port budgets follow the tree, so the constraints are read again, on
# the estimated wires.
set ::clock_tree_built 1
estimate_parasitics -placement
read_mode_on_parasitics food
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
# Delay cells are freed for hold repair alone, so that setup repair never
# buffers with them.
unset_dont_use sg13g2_dlygate4sd3_1
repair_timing -hold -hold_margin 0.03
detailed_placement
optimize_mirroring
check_placement -verbose

# checks
# scan_en goes back to the mode's value, so that no endpoint is left
# unconstrained.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
check_stage cts
report_cts
write_db $out_dir/cts.odb
