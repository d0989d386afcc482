source [file join [file dirname [info script]] .. flow settings.tcl]

set odb_file $::env(ODB)
read_db $odb_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc um {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

# macros by wrapper
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name && [regexp {^(u_[a-z_0-9]+)[./]u_macro$} [$inst getName] match wrapper]} {
    set macro($wrapper) $inst
  }
}
set planned {
  u_bank_hi_0 R0 u_bank_hi_1 R0 u_bank_hi_2 MX u_bank_hi_3 MX
  u_map MX
  u_bank_lo_0 R0 u_bank_lo_1 R0 u_bank_lo_2 MX u_bank_lo_3 MX
}
foreach {wrapper orientation} $planned {
  if {![info exists macro($wrapper)]} {
    fail "macro $wrapper/u_macro is missing"
    continue
  }
  if {[$macro($wrapper) getOrient] ne $orientation} {
    fail "macro $wrapper is [$macro($wrapper) getOrient], planned $orientation"
  }
}
if {[llength $failures] > 0} {
  puts "floorplan targets failed ([llength $failures])"
  exit 1
}

# utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
lassign $utilization_range low high
puts "utilization [format %.1f $utilization]% of the core less the macros"
if {$utilization < $low || $utilization > $high} {
  fail "utilization [format %.1f $utilization]% is outside $low to $high%"
}

# keep-outs
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
foreach wrapper [array names macro] {
  set box [$macro($wrapper) getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr inside
    }
  }
  if {$inside > 0} {
    fail "$inside cells in the keep-out of $wrapper"
  }
}

# pin sides
set die [$block getDieArea]
proc bottom {wrapper} { [$::macro($wrapper) getBBox] yMin }
proc top {wrapper} { [$::macro($wrapper) getBBox] yMax }
set spans [list \
  det_hi_* left [top u_bank_hi_2] [bottom u_bank_hi_0] \
  det_lo_* left [top u_bank_lo_2] [bottom u_bank_lo_0] \
  out_* right [top u_bank_lo_1] [bottom u_bank_hi_3] \
  * bottom [[$macro(u_bank_lo_2) getBBox] xMax] [[$macro(u_bank_lo_3) getBBox] xMin]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach {pattern edge low high} $spans {
    if {[string match $pattern $name]} {
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  switch $edge {
    left {set on_edge [expr {[$box xMin] == [$die xMin]}]; set position [$box yMin]}
    right {set on_edge [expr {[$box xMax] == [$die xMax]}]; set position [$box yMin]}
    bottom {set on_edge [expr {[$box yMin] == [$die yMin]}]; set position [$box xMin]}
  }
  if {!$on_edge || $position < $low || $position > $high} {
    fail "port $name is not on the $edge edge between [um $low] and [um $high] um"
  }
}

# scan chains
# Each chain is followed from its scan_in port through SCD pins, lockup
# latches and buffers to its scan_out port.
proc next_stage {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {SCD D A}} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" ||
          ([string match scan_* [$inst getName]] && $master in [list $::lockup_latch sg13g2_buf_2]) ||
          ([string match sg13g2_buf_* $master] && ![string match scan_* [$inst getName]] && [next_stage_is_scan $inst])} {
        return $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  return NULL
}
proc next_stage_is_scan {buffer} {
  set net [[$buffer findITerm X] getNet]
  expr {$net ne "NULL" && [next_stage $net] ne "NULL"}
}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set end {}
  for {set step 0} {$step < 100000} {incr step} {
    set stage [next_stage $net]
    if {$stage eq "NULL"} {
      break
    }
    if {[$stage getObjectType] == $::odb::dbBTermObj} {
      set end [$stage getName]
      break
    }
    set inst [$stage getInst]
    if {[[$stage getMTerm] getName] eq "SCD"} {
      incr length
      set net [[$inst findITerm Q] getNet]
    } elseif {[$inst findITerm Q] ne "NULL"} {
      set net [[$inst findITerm Q] getNet]
    } else {
      set net [[$inst findITerm X] getNet]
    }
    if {$net eq "NULL"} {
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\] (ends after $length flops)"
  }
  lappend lengths $length
}
if {[llength $lengths] == $scan_chain_count} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "scan chain lengths $lengths"
  if {$shortest == 0 || 100.0 * ($longest - $shortest) / $longest > $chain_balance_pct} {
    fail "scan chains are unbalanced ($shortest to $longest flops)"
  }
}

# routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
foreach setting {max_routing_layer min_routing_layer} {
  set layer [$tech findLayer [set $setting]]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
    fail "$setting [set $setting] lies above TopMetal1"
  }
}
set above [$tech findLayer TopMetal2]
if {[$block findTrackGrid $above] ne "NULL"} {
  fail "the database has routing tracks on TopMetal2"
}

if {[llength $failures] > 0} {
  puts "floorplan targets failed ([llength $failures])"
  exit 1
}
puts "floorplan targets met"
