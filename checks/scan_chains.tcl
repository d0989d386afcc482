set chain_count 8

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# passed through on the way to the next scan input
set repeater_pattern {^sg13g2_(buf|inv|dlygate)}
set scan_flop_pattern {^sg13g2_sdf}
set latch_pattern {^sg13g2_dl[hl]}

# Follow a net through buffers and inverters and return every scan flop SCD, latch D and scan output on
# the way, each as {kind object inverted}.
proc scan_sinks {net inverted} {
  set found {}
  set pending [list [list $net $inverted]]
  set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp $::scan_flop_pattern $master] && $pin eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp $::latch_pattern $master] && $pin eq "D"} {
        lappend found [list latch $inst $inverted]
      } elseif {[regexp $::repeater_pattern $master]} {
        set flip [string match sg13g2_inv* $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
  }
  return $found
}

set report [open $::env(CHAIN_FILE) w]
set problems 0
set chained {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "chain $chain: scan_in\[$chain\] missing or unconnected"
    incr problems
    continue
  }
  set flops 0
  set latches 0
  set inverted 0
  set outputs [list [list [$port getNet] 0]]
  set end ""
  while {$end eq ""} {
    set sinks {}
    foreach output $outputs {
      lassign $output net polarity
      lappend sinks {*}[scan_sinks $net [expr {$inverted ^ $polarity}]]
    }
    if {[llength $sinks] != 1} {
      set end "breaks after $flops flops with [llength $sinks] scan sinks ([lmap sink $sinks {[lindex $sink 1] getName}])"
      break
    }
    lassign [lindex $sinks 0] kind object inverted
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {[dict exists $chained [$object getName]]} {
      set end "loops back to [$object getName]"
      break
    }
    dict set chained [$object getName] $chain
    if {$kind eq "flop"} {
      incr flops
    } else {
      incr latches
    }
    set outputs {}
    foreach pin {Q Q_N} polarity {0 1} {
      set iterm [$object findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend outputs [list [$iterm getNet] $polarity]
      }
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "chain $chain: from scan_in\[$chain\] $end"
    incr problems
  }
  puts $report "chain $chain flops $flops latches $latches inverted $inverted end $end"
  puts "chain $chain: $flops scan flops, $latches lockup latches, inverted $inverted, ends at $end"
}

# scan flops on no chain
set loose 0
foreach inst [$block getInsts] {
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    if {$loose < 10} {
      puts "scan flop on no chain: [$inst getName]"
    }
    incr loose
  }
}
puts $report "loose $loose"
close $report

write_verilog $::env(SCAN_NETLIST)
if {$problems > 0} {
  puts "scan_chains: $problems chains do not run from scan_in to the scan_out of the same index"
}
