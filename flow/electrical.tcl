# extracted electrical limits
# repair_design judges a net by its global route. A net that the detailed
# router detoured can pass there and fail once extracted: in run r09 one
# flop input slewed 2.93 ns at sign-off's slow corner against its 2.51 ns
# limit, and a flop output drove 303.8 fF against 300. These procedures read
# the extracted slew and load of the loaded corner and buffer each signal net
# that comes within near_limit_pct of a limit. The margin covers the slow
# corner's parasitics, which read about 12% above this extraction in r09
# (2.93 ns against 2.62, 303.8 fF against 270).
set near_limit_pct 15
set near_limit_count 2000

# Signal nets whose extracted slew or load is within the margin of a limit.
# Clock nets and tie nets are left to the tree and to the tie clusters.
proc near_limit_nets {report_file} {
  set block [ord::get_db_block]
  # picoseconds and femtofarads for the margin, then the session's units again
  set_cmd_units -time ps -capacitance fF
  tee -quiet -file $report_file [list report_check_types -max_slew -max_capacitance -max_count $::near_limit_count -no_line_splits]
  set_cmd_units -time ns -capacitance pF
  set channel [open $report_file]
  set lines [split [read $channel] \n]
  close $channel
  set nets {}
  set read 0
  set sections 0
  foreach line $lines {
    if {$line in {"max slew" "max capacitance"}} {
      incr sections
      set read 0
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line match name limit value]} {
      if {[regexp {\((VIOLATED|MET)\)} $line]} {
        utl::error FLW 83 "near_limit_nets: unread line in $report_file: $line"
      }
      continue
    }
    incr read
    if {$value <= (1 - $::near_limit_pct / 100.0) * $limit} {
      continue
    }
    # the report lists the worst pins first, so a full list may hide more
    if {$read >= $::near_limit_count} {
      utl::error FLW 81 "near_limit_nets: the last of $read pins listed is near its limit, more may be"
    }
    # an instance's name keeps its brackets escaped in the database, and a
    # bus pin's don't
    set slash [string last / $name]
    if {$slash < 0} {
      set term [$block findBTerm $name]
    } else {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
      set term NULL
      if {$inst ne "NULL"} {
        set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      }
    }
    if {$term eq "NULL"} {
      utl::error FLW 80 "near_limit_nets: no pin or port named $name"
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in [list [lindex $::tie_high 0] [lindex $::tie_low 0]]} {
      continue
    }
    dict set nets [$net getName] $net
  }
  if {$sections != 2} {
    utl::error FLW 82 "near_limit_nets: $sections of the report's two sections read, see $report_file"
  }
  dict values $nets
}

# A buffer beside each net's driver takes over the long wire.
proc buffer_near_limit_nets {nets prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found x y
    } else {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 4 * $dbu)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 4 * $dbu)}]
    insert_buffer -buffer_cell $::near_limit_buffer -net [$net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net
    incr index
  }
  return $index
}
set near_limit_buffer sg13g2_buf_4

# connections before an edit
# A net whose pins or cells change or move loses its wires, and the router
# then routes it again. Every other net keeps its wires.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]
  }
  return [lsort $pins]
}
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  return $signatures
}
proc destroy_changed_wires {signatures} {
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  return $touched
}

# corner parasitics
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one (its SPEF's C_UNIT), so an ECO session reads a copy of
# the extraction scaled the same way. Read unscaled, the slow session of run
# r17 ended with +0.442 ns of setup, and sign-off then read -0.095 ns from
# map_write to u_regs.sticky[5], a path of small cells on long wires.
set capacitance_scale {slow 1.12 typ 1 fast 0.88}
proc corner_spef {spef corner} {
  set in [open $spef]
  set text [read $in]
  close $in
  set scale [dict get $::capacitance_scale $corner]
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    utl::error FLW 62 "no line '*C_UNIT 1 PF' in $spef"
  }
  set copy [file rootname $spef]_$corner.spef
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  return $copy
}
