set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock branch of each scan flop
# A branch ends at a root clock gate, the test mux output or the link clock
# mux. Inferred write-enable gates sit inside a branch, so the walk passes
# through them and through buffers.
proc clock_branch {net} {
  global branch_of_net
  set start $net
  while {![info exists branch_of_net($net)]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      set branch_of_net($net) [[lindex [$net getBTerms] 0] getName]
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {^(u_gate_[a-z_]+)\.u_icg$} $name match gate]} {
      set branch_of_net($net) $gate
    } elseif {$name eq "u_mux_test.u_nand_out"} {
      set branch_of_net($net) clk_core
    } elseif {$name eq "u_det_clk_mux"} {
      set branch_of_net($net) clk_det
    } else {
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      if {$input eq "NULL"} {
        utl::error FLW 20 "clock of [$start getName] passes through $name"
      }
      set net [$input getNet]
    }
  }
  set branch_of_net($start) $branch_of_net($net)
  return $branch_of_net($net)
}

set branch_order {clk_det u_gate_write_hi u_gate_read_hi u_gate_map clk_core u_gate_divider u_gate_read_lo u_gate_write_lo}
foreach branch $branch_order {
  set members($branch) {}
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set branch [clock_branch [[$inst findITerm CLK] getNet]]
  if {$branch ni $branch_order} {
    lappend branch_order $branch
    set members($branch) {}
  }
  lassign [$inst getLocation] x y
  lappend members($branch) [list $inst $x $y]
  set branch_of_flop($inst) $branch
  incr flop_count
}

# floorplan bands
# The macro rows that reach the east edge cut the core into bands: the spine
# beside each such row and the free strips between the rows. Chains run
# through the bands from south to north, so they pass a macro row only
# inside the spine.
set core [$block getCoreArea]
set macro_boxes {}
set spine_west [$core xMin]
set spine_east [$core xMax]
set row_spans {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] == [$core xMin]} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
    lappend row_spans [list [$box yMin] [$box yMax]]
  }
}
set bands {}
set y [$core yMin]
foreach span [lsort -integer -index 0 $row_spans] {
  lassign $span y_low y_high
  if {$y_low > $y} {
    lappend bands [list $y $y_low]
  }
  lappend bands [list $y_low $y_high]
  set y $y_high
}
if {$y < [$core yMax]} {
  lappend bands [list $y [$core yMax]]
}
proc band_of {y} {
  set index 0
  foreach band $::bands {
    if {$y < [lindex $band 1]} {
      return $index
    }
    incr index
  }
  return [expr {$index - 1}]
}

# order by band
# Within a band each clock branch is walked in 40 um rows, alternating
# direction, from the end nearest the flop before it. A band starts with the
# branch the band below ended on, which saves a lockup latch.
set row_pitch [expr {40 * $dbu}]
foreach member_branch $branch_order {
  foreach member $members($member_branch) {
    lassign $member inst x y
    lappend band_members([band_of $y],$member_branch) $member
  }
}
set order {}
set x_last [expr {($spine_west + $spine_east) / 2}]
set y_last [$core yMin]
set last_branch {}
for {set index 0} {$index < [llength $bands]} {incr index} {
  lassign [lindex $bands $index] y_low y_high
  set band_branches {}
  foreach branch $branch_order {
    if {[info exists band_members($index,$branch)]} {
      lappend band_branches $branch
    }
  }
  set first [lsearch -exact $band_branches $last_branch]
  if {$first > 0} {
    set band_branches [linsert [lreplace $band_branches $first $first] 0 $last_branch]
  }
  foreach branch $band_branches {
    set rows {}
    foreach member $band_members($index,$branch) {
      lassign $member inst x y
      dict lappend rows [expr {($y - $y_low) / $row_pitch}] [list $inst $x $y]
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if {$y_high - $y_last < $y_last - $y_low} {
      set row_keys [lreverse $row_keys]
    }
    set first_row [lsort -integer -index 1 [dict get $rows [lindex $row_keys 0]]]
    set east [expr {abs([lindex $first_row 0 1] - $x_last) <= abs([lindex $first_row end 1] - $x_last)}]
    foreach key $row_keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      foreach member $row {
        lappend order [lindex $member 0]
        lassign $member inst x_last y_last
      }
      set east [expr {!$east}]
    }
    set last_branch $branch
  }
}

# cut into chains
# A flop without a reset has its RESET_B on a tie-high cell.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq [lindex $::tie_high 0]} {
      return 0
    }
  }
  return 1
}
# A synchronizer's first stage must feed its second stage alone, so no chain
# ends on one and no lockup latch follows one. A first stage is found by
# structure, since flops are named after nets: its D comes, through buffers
# and inverters only, from an asynchronous input, from a flop of another
# clock, or from a tie cell (a reset synchronizer, whose reset is the
# crossing).
# The asynchronous inputs are the constraints' own list, which the mode's
# SDC leaves in asynchronous_inputs.
if {![info exists asynchronous_inputs] || [llength $asynchronous_inputs] == 0} {
  utl::error FLW 23 "the constraints name no asynchronous inputs"
}
set asynchronous_names [lmap port $asynchronous_inputs {get_full_name $port}]
proc clock_root {inst} {
  set branch $::branch_of_flop($inst)
  if {$branch eq "clk_core" || [string match u_gate_* $branch]} {
    return clk_core
  }
  return $branch
}
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::asynchronous_names} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {$master in [list [lindex $::tie_high 0] [lindex $::tie_low 0]]} {
      return 1
    }
    if {[info exists ::branch_of_flop($source)]} {
      return [expr {[clock_root $source] ne [clock_root $inst]}]
    }
    # An unscanned flop, such as the tick toggle on enc_tick, is walked to
    # its own clock.
    if {[$source findITerm CLK] ne "NULL"} {
      return [expr {[clock_branch [[$source findITerm CLK] getNet]] ne [clock_root $inst]}]
    }
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}
proc chain_end_allowed {inst} {
  expr {![first_stage $inst] && [has_reset $inst]}
}
set chain_ends {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count)}]
  lappend chain_ends [list $start [expr {$start + $length - 1}]]
  incr start $length
}

# A chain of reset-less flops alone (FIFO storage, reader entries) takes the
# nearest flop in the stitch order that may end a chain, from a neighbour's
# stretch but never its last place, in exchange for its own last flop.
set last_places [lmap range $chain_ends {lindex $range 1}]
foreach range $chain_ends {
  lassign $range first last
  set found 0
  for {set position $first} {$position <= $last && !$found} {incr position} {
    set found [chain_end_allowed [lindex $order $position]]
  }
  if {$found} {
    continue
  }
  for {set distance 1} {$distance < $flop_count && !$found} {incr distance} {
    foreach position [list [expr {$first - $distance}] [expr {$last + $distance}]] {
      if {$position < 0 || $position >= $flop_count || $position in $last_places} {
        continue
      }
      if {[chain_end_allowed [lindex $order $position]]} {
        set borrowed [lindex $order $position]
        lset order $position [lindex $order $last]
        lset order $last $borrowed
        utl::report "scan chain ending at place $last takes [$borrowed getName] from place $position"
        set found 1
        break
      }
    }
  }
}

set chains {}
foreach range $chain_ends {
  lassign $range first last
  set members_of_chain [lrange $order $first $last]
  set chain [llength $chains]

  # A chain must not end on a synchronizer's first stage, and it ends on a
  # flop with a reset, so that scan_out is known once reset is applied. The
  # nearest such flop before the end trades places with the last one.
  set last [expr {[llength $members_of_chain] - 1}]
  set position $last
  while {$position >= 0 && ![chain_end_allowed [lindex $members_of_chain $position]]} {
    incr position -1
  }
  if {$position < 0} {
    utl::error FLW 21 "scan chain $chain holds no flop with a reset that is not a synchronizer first stage"
  }
  if {$position != $last} {
    set ordinary [lindex $members_of_chain $position]
    lset members_of_chain $position [lindex $members_of_chain $last]
    lset members_of_chain $last $ordinary
  }

  # A lockup latch follows the last flop of a clock branch, so that flop
  # must not be a first stage either: it trades places with the nearest
  # flop before it on the same branch that is not one.
  for {set position 0} {$position < $last} {incr position} {
    set inst [lindex $members_of_chain $position]
    set next [lindex $members_of_chain [expr {$position + 1}]]
    if {$branch_of_flop($inst) eq $branch_of_flop($next) || ![first_stage $inst]} {
      continue
    }
    set other [expr {$position - 1}]
    while {$other >= 0 && $branch_of_flop([lindex $members_of_chain $other]) eq $branch_of_flop($inst) \
             && [first_stage [lindex $members_of_chain $other]]} {
      incr other -1
    }
    if {$other < 0 || $branch_of_flop([lindex $members_of_chain $other]) ne $branch_of_flop($inst)} {
      utl::error FLW 22 "scan chain $chain: [$inst getName] ends a clock branch and no flop before it on that branch can take its place"
    }
    lset members_of_chain $position [lindex $members_of_chain $other]
    lset members_of_chain $other $inst
  }
  lappend chains $members_of_chain
}

# link measure
# A link crosses a macro row when both of its L-shaped routes run over a macro.
proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc over_macro {x1 y1 x2 y2} {
  foreach box $::macro_boxes {
    lassign $box x_low y_low x_high y_high
    if {max($x1, $x2) > $x_low && min($x1, $x2) < $x_high && max($y1, $y2) > $y_low && min($y1, $y2) < $y_high} {
      return 1
    }
  }
  return 0
}
proc crosses {x1 y1 x2 y2} {
  expr {([over_macro $x1 $y1 $x2 $y1] || [over_macro $x2 $y1 $x2 $y2]) && ([over_macro $x1 $y1 $x1 $y2] || [over_macro $x1 $y2 $x2 $y2])}
}
set link_count 0
set link_length 0
set crossing_count 0
set crossing_length 0
set longest_link 0
set longest_name {}
proc measure_link {from to name} {
  global link_count link_length crossing_count crossing_length longest_link longest_name dbu
  lassign $from x1 y1
  lassign $to x2 y2
  set length [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
  incr link_count
  set link_length [expr {$link_length + $length}]
  if {[crosses $x1 $y1 $x2 $y2]} {
    incr crossing_count
    set crossing_length [expr {$crossing_length + $length}]
  }
  if {$length > $longest_link} {
    set longest_link $length
    set longest_name $name
  }
}

# stitch
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_$pin]
    $iterm connect $net
  }
  return $net
}
set latch_master [$db findMaster $lockup_latch]
set tie_master [$db findMaster [lindex $tie_high 0]]
set buffer_master [$db findMaster sg13g2_buf_2]
set report [open $report_dir/scan_chains.txt w]
set latch_count 0
set chain 0
foreach members_of_chain $chains {
  set scan_in_port [$block findBTerm scan_in\[$chain\]]
  set net [$scan_in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    $scan_in_port connect $net
  }
  set previous NULL
  set crossings 0
  set point [centre_of [$scan_in_port getBBox]]
  foreach inst $members_of_chain {
    set next_point [centre_of [$inst getBBox]]
    measure_link $point $next_point [$inst getName]
    set point $next_point
    if {$previous ne "NULL" && $branch_of_flop($previous) ne $branch_of_flop($inst)} {
      # lockup latch, transparent while the launching clock is low
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$crossings]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_${chain}_${crossings}_tie]
      set tie_net [odb::dbNet_create $block scan_lockup_${chain}_${crossings}_reset_n]
      [$tie findITerm [lindex $tie_high 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${chain}_$crossings]
      [$latch findITerm Q] connect $net
      lassign [$previous getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      incr crossings
      incr latch_count
    }
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q]
    set previous $inst
  }

  # scan_out was tied low in the netlist, and the tie gives way to a buffer
  set port [$block findBTerm scan_out\[$chain\]]
  set tie_net [$port getNet]
  $port disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  set scan_out_net [odb::dbNet_create $block scan_out_$chain]
  $port connect $scan_out_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $scan_out_net
  lassign [$previous getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  measure_link $point [centre_of [$port getBBox]] [$port getName]

  puts $report "chain $chain flops [llength $members_of_chain] lockup_latches $crossings first [[lindex $members_of_chain 0] getName] last [$previous getName]"
  incr chain
}
set first_stages {}
foreach inst $order {
  if {[first_stage $inst]} {
    lappend first_stages [$inst getName]
  }
}
puts $report "synchronizer first stages [llength $first_stages], none before a lockup latch or at a chain end: [lsort $first_stages]"
puts $report "links $link_count length [format %.0f $link_length] um, across a macro row $crossing_count length [format %.0f $crossing_length] um, longest [format %.0f $longest_link] um to $longest_name"
close $report
utl::report "scan links $link_count length [format %.0f $link_length] um, across a macro row $crossing_count length [format %.0f $crossing_length] um, longest [format %.0f $longest_link] um to $longest_name"
utl::report "stitched $flop_count flops into $scan_chain_count chains with $latch_count lockup latches"
