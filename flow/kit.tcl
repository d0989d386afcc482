set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $thread_count

# unmatched sdc objects
# OpenSTA only warns when a get_* pattern matches nothing. Those warnings are
# raised to errors here, so a stale constraint stops the stage.
set unmatched_ids {}
foreach command [info procs ::sta::get_*] {
  foreach {match id} [regexp -all -inline {sta_warn (\d+) "[^"]*not found} [info body $command]] {
    lappend unmatched_ids $id
  }
}
proc ::sta::sta_warn {id message} {
  if {$id in $::unmatched_ids} {
    utl::error STA $id "constraint matches nothing: $message"
  }
  utl::warn STA $id $message
}

proc read_libraries {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

proc read_design {odb} {
  read_db $odb
  read_libraries
}

proc read_mode {mode} {
  read_sdc [file join $::env(SDC_DIR) $mode.sdc]
  source $::platform_dir/setRC.tcl
}

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read, so once the tree is built the
# constraints are read after the wires are estimated or extracted, and again
# after each new extraction. Read before the parasitics, the shift
# constraints of run r15 named a register 0.13 ns earlier at the fast corner
# than sign-off did, and the ECO read +0.047 ns of hold at scan_out[0] where
# sign-off read -0.016. A second read replaces the port delays. In the
# functional modes the flow leaves scan_en free, against the case analysis,
# so that hold repair sees the shift paths too.
proc read_mode_on_parasitics {mode {free_scan_en 1}} {
  read_mode $mode
  if {$free_scan_en && $mode ne "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
}

proc sram_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_name} {
      lappend macros $inst
    }
  }
  return $macros
}

proc supply_connections {} {
  global_connect
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $floating] > 0} {
    utl::error FLW 3 "[llength $floating] supply pins on no net, first [lindex $floating 0]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [sram_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      utl::error FLW 4 "macro $name is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 5 "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 6 "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        utl::error FLW 7 "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] != 18} {
    utl::error FLW 8 "expected 9 SRAM macros, found [expr {[llength $boxes] / 2}]"
  }
}

# constraint check
# a forwarded clock's port has no output delay, because the receiver is timed
# to that clock itself. Only the ports that carry a generated clock are left
# out of check_setup's list, as sign-off leaves them out.
proc generated_clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach pin [get_property $clock sources] {
        set name [get_full_name $pin]
        if {[get_ports -quiet $name] ne ""} {
          lappend names $name
        }
      }
    }
  }
  return $names
}

proc check_constraints {stage} {
  set exempt [generated_clock_ports]
  set failures {}
  set lines [list "ports with a generated clock, not listed: $exempt"]
  foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    set objects {}
    foreach object [lrange $error 1 end] {
      if {$object ni $exempt} {
        lappend objects $object
      }
    }
    if {[llength $error] == 1 || [llength $objects] > 0} {
      lappend failures [lindex $error 0]
      lappend lines [lindex $error 0] {*}[lmap object $objects {string cat "  " $object}]
    }
  }
  set report [file join $::report_dir ${stage}_check_setup.txt]
  set handle [open $report w]
  puts $handle [join $lines \n]
  close $handle
  if {[llength $failures] > 0} {
    utl::error FLW 9 "check_setup: [join $failures {; }] see $report"
  }
}

proc check_stage {stage} {
  check_constraints $stage
  check_macros
  supply_connections
}
