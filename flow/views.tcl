source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] sram_views.tcl]

set view $::env(VIEW)
read_db $out_dir/final.odb

# netlists
# Fill cells carry no logic and are left out of the netlist without supplies.
if {$view eq "netlist"} {
  set fill_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match sg13g2_fill_* [$master getName]]} {
        lappend fill_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill_cells $out_dir/final.v
  write_verilog -include_pwr_gnd $out_dir/final_supply.v
  exit
}

# abstract
# write_abstract_lef lays one rectangle over each occupied layer, up to the
# highest shape only, and over the pins too, which leaves a strip along the
# top edge open and the pins out of a router's reach. Each obstruction is
# redrawn as the outline less the layer's pin shapes grown by one pitch.
proc outline_without {die cuts} {
  set ys [list [$die yMin] [$die yMax]]
  foreach cut $cuts {
    lappend ys [lindex $cut 1] [lindex $cut 3]
  }
  set ys [lsort -integer -unique $ys]
  set slabs {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set covered {}
    foreach cut $cuts {
      lassign $cut x_low y_low x_high y_high
      if {$y_low <= $y0 && $y_high >= $y1} {
        lappend covered [list $x_low $x_high]
      }
    }
    set free {}
    set x [$die xMin]
    foreach interval [lsort -integer -index 0 $covered] {
      lassign $interval x_low x_high
      if {$x_low > $x} {
        lappend free [list $x $x_low]
      }
      set x [expr {max($x, $x_high)}]
    }
    if {$x < [$die xMax]} {
      lappend free [list $x [$die xMax]]
    }
    if {[llength $slabs] > 0 && [lindex $slabs end 2] eq $free} {
      lset slabs end 1 $y1
    } else {
      lappend slabs [list $y0 $y1 $free]
    }
  }
  set rects {}
  foreach slab $slabs {
    lassign $slab y0 y1 free
    foreach interval $free {
      lappend rects [list [lindex $interval 0] $y0 [lindex $interval 1] $y1]
    }
  }
  return $rects
}

proc microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

if {$view eq "abstract"} {
  set lef $out_dir/$top_name.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set tech [ord::get_db_tech]
  set die [[ord::get_db_block] getDieArea]
  set handle [open $lef]
  set lines [split [read $handle] \n]
  close $handle

  set pin ""
  set supply 0
  set layer ""
  set pin_shapes {}
  set obstruction_layers {}
  set obstruction_start -1
  set obstruction_end -1
  set index 0
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      set supply 0
    } elseif {[regexp {^  END (\S+)} $line]} {
      set pin ""
    } elseif {[regexp {USE (POWER|GROUND) ;} $line]} {
      set supply 1
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      if {$pin eq "" && $obstruction_start >= 0} {
        lappend obstruction_layers $layer
      }
    } elseif {[regexp {^  OBS} $line]} {
      set obstruction_start $index
    } elseif {$obstruction_start >= 0 && $obstruction_end < 0 && $line eq "  END"} {
      set obstruction_end $index
    } elseif {$pin ne "" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x_low y_low x_high y_high]} {
      set box [lmap value [list $x_low $y_low $x_high $y_high] {ord::microns_to_dbu $value}]
      lappend pin_shapes [list $pin $supply $layer $box]
    }
    incr index
  }

  set expected {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  if {$obstruction_layers ne $expected} {
    utl::error FLW 80 "abstract obstructs $obstruction_layers, expected $expected"
  }
  foreach shape $pin_shapes {
    lassign $shape name supply layer box
    lassign $box x_low y_low x_high y_high
    if {$supply && $layer ne "TopMetal1"} {
      utl::error FLW 81 "supply pin $name has a shape on $layer"
    }
    if {!$supply && $x_low != [$die xMin] && $y_low != [$die yMin] && $x_high != [$die xMax] && $y_high != [$die yMax]} {
      utl::error FLW 82 "pin $name lies off the outline's edges"
    }
  }

  set obstructions {"  OBS"}
  foreach layer $obstruction_layers {
    set pitch [[$tech findLayer $layer] getPitch]
    set cuts {}
    foreach shape $pin_shapes {
      if {[lindex $shape 2] eq $layer} {
        lassign [lindex $shape 3] x_low y_low x_high y_high
        lappend cuts [list [expr {max($x_low - $pitch, [$die xMin])}] [expr {max($y_low - $pitch, [$die yMin])}] \
          [expr {min($x_high + $pitch, [$die xMax])}] [expr {min($y_high + $pitch, [$die yMax])}]]
      }
    }
    lappend obstructions "    LAYER $layer ;"
    foreach rect [outline_without $die $cuts] {
      lappend obstructions "     RECT  [join [lmap value $rect {microns $value}]] ;"
    }
  }
  lappend obstructions "  END"
  set lines [lreplace $lines $obstruction_start $obstruction_end {*}$obstructions]
  set text [join $lines \n]
  if {[string match *TopMetal2* $text]} {
    utl::error FLW 83 "abstract has shapes on TopMetal2"
  }
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
  exit
}

# timing model
# write_timing_model gives arcs only to clocks defined on ports, so the model
# is written from the food mode's hand-off SDC less its generated clocks and
# everything that names them, and the port clocks reach every register through
# the clock muxes and the divider gate. Port delays play no part in the model
# and driving cells are left out, since write_timing_model would count the
# clock port's driver into every arc. A model is written in a session with its
# corner alone, because with several loaded the fast view takes the slow
# corner's clock-to-output.
if {$view eq "liberty"} {
  set corner $::env(CORNER)
  set typ_libs [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform_dir/lib/${sram_name}_typ_1p20V_25C.lib]
  read_liberty [lindex [set ${corner}_libs] 0]
  read_sram_corrected {} [lindex [set ${corner}_libs] 1]

  set handle [open $out_dir/${top_name}_food.sdc]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set generated [lmap {match name} [regexp -all -inline {create_generated_clock -name (\S+)} $text] {set name}]
  set generated_pattern "\\m([join $generated |])\\M"
  set kept {}
  foreach line [split $text \n] {
    if {![regexp {^(set_input_delay|set_output_delay|set_driving_cell) } $line] && ![regexp $generated_pattern $line]} {
      lappend kept $line
    }
  }
  set model_sdc $out_dir/view_model_$corner.sdc
  set handle [open $model_sdc w]
  puts $handle [join $kept \n]
  close $handle
  read_sdc $model_sdc
  read_spef $out_dir/final_$corner.spef
  set lib $out_dir/${top_name}_$corner.lib
  write_timing_model -library_name ${top_name}_$corner -cell_name $top_name $lib

  # The model lists the supply ports as plain inputs, which a top would see
  # as unconnected signals, so they are taken out as in the netlist.
  set handle [open $lib]
  set text [read $handle]
  close $handle
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      set pattern "\n\\s*pin\\(\"[$bterm getName]\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
      if {![regsub $pattern $text {} text]} {
        utl::error FLW 85 "supply port [$bterm getName] not found in $lib"
      }
    }
  }
  set handle [open $lib w]
  puts -nonewline $handle $text
  close $handle
  exit
}

# constraints
# The sign-off times one corner a session, and at_mean_arrival picks the
# reference register of the port delays from the corner loaded, but OpenSTA
# keeps one reference pin for a port and clock, the last one given. The SDC is
# therefore written at the slow and at the fast corner and merged: each delay
# keeps the slow corner's pin, and each -min value is moved by the difference
# of the two picks' early arrivals at the fast corner, so that setup at slow
# and hold at fast time as in the sign-off. A port held by case
# analysis is written without its reference pin, because a fresh session
# never finishes report_checks -from where such a port gates the clock ahead
# of the pin.
proc reference_arrival {pin_name clock} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  set paths [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      lappend times [$path arrival]
    }
  }
  $paths finish
  if {[llength $times] == 0} {
    utl::error FLW 86 "no propagated $clock rise at $pin_name"
  }
  return [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]
}

proc read_lines {file_name} {
  set handle [open $file_name]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  return [split $text \n]
}

if {$view eq "sdc"} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_spef $out_dir/final_$corner.spef
  read_mode $mode
  set corner_sdc $out_dir/view_sdc_${mode}_$corner.sdc
  write_sdc -digits 4 $corner_sdc
  if {$corner eq "slow"} {
    exit
  }

  # arrivals at the fast corner
  report_worst_slack -max

  # merge
  set delay_pattern {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (\[get_ports \{([^\}]*)\}\])$}
  set fast_pins {}
  foreach line [read_lines $corner_sdc] {
    if {[regexp $delay_pattern $line -> command value options pin ports]} {
      dict set fast_pins "$command $options $ports" $pin
    }
  }
  set slow_lines [read_lines $out_dir/view_sdc_${mode}_slow.sdc]
  set held {}
  foreach line $slow_lines {
    if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]*)\}\]$} $line -> port]} {
      lappend held $port
    }
  }

  set merged [list [lindex $slow_lines 0] [lindex $slow_lines 1] \
    "# merged from the slow and fast corners: -min port delays count from the fast corner's reference register"]
  set slow_lines [lrange $slow_lines 2 end]
  set moved 0
  foreach line $slow_lines {
    if {![regexp $delay_pattern $line -> command value options pin ports port]} {
      lappend merged $line
      continue
    }
    if {$port in $held} {
      lappend merged "$command $value $options $ports"
      continue
    }
    regexp {^-clock \[get_clocks \{([^\}]*)\}\]} $options clock_words clock
    set key "$command $options $ports"
    if {![dict exists $fast_pins $key]} {
      utl::error FLW 87 "no fast-corner reference pin for $key"
    }
    set fast_pin [dict get $fast_pins $key]
    if {$fast_pin eq $pin || [regexp { -max } " $options "]} {
      lappend merged $line
      continue
    }
    set shift [expr {[reference_arrival $fast_pin $clock] - [reference_arrival $pin $clock]}]
    if {$command eq "set_output_delay"} {
      set shift [expr {-$shift}]
    }
    set min_value [format %.4f [expr {$value + $shift}]]
    if {![regexp { -min } " $options "]} {
      set rest [string range $options [string length $clock_words] end]
      lappend merged "$command $value $clock_words -max$rest -reference_pin \[get_pins \{$pin\}\] $ports"
      set options "$clock_words -min$rest"
    }
    lappend merged "$command $min_value $options -reference_pin \[get_pins \{$pin\}\] $ports"
    incr moved
  }
  set handle [open $out_dir/${top_name}_$mode.sdc w]
  puts -nonewline $handle [join $merged \n]
  close $handle
  puts "merged $mode: [llength $held] held ports, $moved -min delays moved to the fast corner's pick"
  exit
}

utl::error FLW 84 "unknown view $view"
