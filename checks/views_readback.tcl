set out_dir $::env(OUT)
set mode $::env(MODE)
set corner $::env(CORNER)
set source $::env(READBACK_SOURCE)
set top_name ranomafana_ders
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_name RM_IHPSG13_1P_512x64_c2_bm_bist
set corner_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set summary [open $::env(SUMMARY) w]

proc fail_session {message} {
  puts $::summary "error $message"
  close $::summary
  exit 1
}

proc read_kit {} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  read_lef $::platform_dir/lef/$::sram_name.lef
  read_liberty $::platform_dir/lib/sg13g2_stdcell_$::corner_suffix.lib
  read_liberty $::platform_dir/lib/${::sram_name}_$::sram_suffix.lib
}

# worst slack of the paths from or to the given ports, with their ends
# Ports held by case analysis and the forwarded clocks' ports are left out,
# because the timer carries clock paths behind them as data.
proc worst_port_slack {ports delay side} {
  set timed {}
  foreach port $ports {
    set pin [sta::get_port_pin $port]
    if {[sta::pin_sim_logic_value $pin] ni {0 1} && ![sta::is_clock_src $pin]} {
      lappend timed $port
    }
  }
  set paths [find_timing_paths -path_delay $delay $side $timed -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    fail_session "no constrained $delay path $side the ports"
  }
  set path [lindex $paths 0]
  set slack [format %.4f [get_property $path slack]]
  set ends "[get_full_name [get_property $path startpoint]]>[get_full_name [get_property $path endpoint]]"
  return [list $slack $ends]
}

# the block as a top sees it
# A wrapper with the block's ports instantiates it from its LEF and Liberty
# alone, and its pins must match the netlist's ports.
if {$source eq "top"} {
  read_kit
  read_lef $out_dir/$top_name.lef
  read_liberty $out_dir/${top_name}_$corner.lib

  set handle [open $out_dir/final.v]
  set text [read $handle]
  close $handle
  set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $text]
  set ports {}
  set port_lines {}
  foreach {match direction range name} $declarations {
    lappend ports $name
    lappend port_lines " $direction $range$name;"
  }
  set wrapper $::env(WRAPPER)
  set handle [open $wrapper w]
  puts $handle "module views_top ([join $ports {, }]);"
  puts $handle [join $port_lines \n]
  puts $handle " $top_name u_block ([join [lmap name $ports {string cat .$name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design views_top

  set block [ord::get_db_block]
  set instance [$block findInst u_block]
  if {$instance eq "NULL" || ![[$instance getMaster] isBlock]} {
    fail_session "u_block is no block instance"
  }
  set lef_pins [lsort [lmap mterm [[$instance getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
  }]]
  set liberty_cell [get_lib_cells ${top_name}_$corner/$top_name]
  set liberty_pins {}
  set iterator [$liberty_cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend liberty_pins [[$members next] name]
      }
      $members finish
    } else {
      lappend liberty_pins [$port name]
    }
  }
  $iterator finish
  set liberty_pins [lsort $liberty_pins]
  set instance_pins [lsort [lmap pin [get_pins u_block/*] {get_property $pin lib_pin_name}]]
  set unconnected [llength [lmap iterm [$instance getITerms] {
    if {[$iterm getNet] ne "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set iterm
  }]]
  if {$lef_pins ne $liberty_pins} {
    fail_session "LEF and Liberty pins differ: [llength $lef_pins] against [llength $liberty_pins]"
  }
  if {$unconnected > 0} {
    fail_session "$unconnected block pins left unconnected in the wrapper"
  }

  # abstract
  # Obstructions must cover Metal1 to TopMetal1 and leave every pin shape clear,
  # and nothing may be drawn on TopMetal2.
  set master [$instance getMaster]
  set obstructed {}
  set overlaps 0
  set top_metal2 0
  set pin_boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_boxes $box
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict set obstructed $layer 1
    foreach pin_box $pin_boxes {
      if {[[$pin_box getTechLayer] getName] eq $layer &&
          [$box xMin] < [$pin_box xMax] && [$pin_box xMin] < [$box xMax] &&
          [$box yMin] < [$pin_box yMax] && [$pin_box yMin] < [$box yMax]} {
        incr overlaps
      }
    }
  }
  foreach box [concat $pin_boxes [$master getObstructions]] {
    if {[[$box getTechLayer] getName] eq "TopMetal2"} {
      incr top_metal2
    }
  }
  set obstructed [lsort [dict keys $obstructed]]
  if {$obstructed ne [lsort {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}]} {
    fail_session "abstract obstructs $obstructed"
  }
  if {$overlaps > 0 || $top_metal2 > 0} {
    fail_session "abstract has $overlaps obstructions over pins and $top_metal2 shapes on TopMetal2"
  }
  puts $summary "top $corner loaded obstructed [join $obstructed ,] pin_shapes [llength $pin_boxes] over_pins $overlaps pins [llength $lef_pins] liberty_pins [llength $liberty_pins] instance_pins [llength $instance_pins] unconnected $unconnected"
  close $summary
  exit
}

# the block, from the database or from its views
# Parasitics come before the constraints, as in the sign-off, so that
# at_mean_arrival picks its register with them.
if {$source eq "database"} {
  read_db $out_dir/final.odb
  read_liberty $platform_dir/lib/sg13g2_stdcell_$corner_suffix.lib
  read_liberty $platform_dir/lib/${sram_name}_$sram_suffix.lib
  read_spef $out_dir/final.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_DIR)/$mode.sdc
} else {
  read_kit
  read_verilog $out_dir/final.v
  link_design $top_name
  read_spef $::env(READBACK_SPEF)
  read_sdc $::env(READBACK_SDC)
}

if {$corner eq "slow"} {
  set delay max
} else {
  set delay min
}
lassign [worst_port_slack [all_inputs -no_clocks] $delay -from] input_slack input_path
lassign [worst_port_slack [all_outputs] $delay -to] output_slack output_path
puts $summary "slack $source $mode $corner $delay input $input_slack output $output_slack"
puts $summary "path $source $mode $corner input $input_path output $output_path"
close $summary
