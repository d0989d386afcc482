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

# order by location
# Each branch is walked in 40 um bands, alternating direction, and the
# branches follow one another from north to south.
set band [expr {40 * $dbu}]
set order {}
foreach branch $branch_order {
  set rows {}
  foreach member $members($branch) {
    lassign $member inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend rows [list $inst $row $key]
  }
  foreach member [lsort -integer -index 2 [lsort -integer -decreasing -index 1 $rows]] {
    lappend order [lindex $member 0]
  }
}

# cut into chains
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count)}]
  set members_of_chain [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # A chain must not end on a synchronizer's first stage, so such a flop
  # trades places with the nearest ordinary flop before it.
  set last [expr {[llength $members_of_chain] - 1}]
  set position $last
  while {$position >= 0 && [regexp {stage_1|u_sync_} [[lindex $members_of_chain $position] getName]]} {
    incr position -1
  }
  if {$position < 0} {
    utl::error FLW 21 "scan chain $chain holds only synchronizer first stages"
  }
  if {$position != $last} {
    set ordinary [lindex $members_of_chain $position]
    lset members_of_chain $position [lindex $members_of_chain $last]
    lset members_of_chain $last $ordinary
  }
  lappend chains $members_of_chain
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
  foreach inst $members_of_chain {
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

  puts $report "chain $chain flops [llength $members_of_chain] lockup_latches $crossings first [[lindex $members_of_chain 0] getName] last [$previous getName]"
  incr chain
}
close $report
utl::report "stitched $flop_count flops into $scan_chain_count chains with $latch_count lockup latches"
