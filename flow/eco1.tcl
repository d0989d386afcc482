source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] sram_views.tcl]
source [file join [file dirname [info script]] electrical.tcl]
source [file join [file dirname [info script]] sram_diodes.tcl]

# Each step runs in an OpenROAD session of its own, started from here: the
# timing rounds load one corner a session, as the release's ECO stage does.
set stage [expr {[info exists ::env(ECO1_STAGE)] ? $::env(ECO1_STAGE) : "all"}]
set flow_dir [file normalize [file dirname [info script]]]

# names
# The database keeps the brackets of a flat Verilog name escaped.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc plain_name {name} {
  string map {\\[ [ \\] ]} $name
}
proc location {object} {
  lassign [$object getAvgXY] found x y
  if {!$found} {
    set box [[$object getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  list $x $y
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc microns {value} {
  format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}
proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

if {$stage eq "extract"} {
  read_db $::env(ECO1_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(ECO1_SPEF)
}

if {$stage eq "insert"} {
  read_db $::env(START_ODB)
  define_corners slow fast
  read_liberty -corner slow [lindex $slow_libs 0]
  read_liberty -corner fast [lindex $fast_libs 0]
  read_sram_corrected slow [lindex $slow_libs 1]
  read_sram_corrected fast [lindex $fast_libs 1]
  set ::clock_tree_built 1
  read_mode food
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $report_dir/eco1_insert.txt w]

  # start cells
  # Fill cells leave for the ECO and return in the finishing session,
  # wherever no new cell took their place. The other start cells are
  # listed, so that later sessions hold them.
  set filler_file [open $out_dir/eco1_fillers.txt w]
  set start_file [open $out_dir/eco1_start_cells.txt w]
  set fillers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      puts $filler_file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
      incr fillers
    } else {
      puts $start_file [$inst getName]
    }
  }
  close $filler_file
  close $start_file
  puts $report "fill cells taken out: $fillers"

  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  foreach {layer adjustment} $route_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set signatures [net_signatures]
  global_route -start_incremental

  # netlist
  # Yosys writes one flat module: declarations, assigns and cells with named
  # pins. Every connection is kept as a list of bit names.
  set handle [open $::env(ECO_NETLIST)]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all -line {//.*$} $text {} text
  set tokens [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[0-9]+|[()\[\]{}:;,.=]} $text]
  set position 0
  proc token {} {
    lindex $::tokens $::position
  }
  proc take {{expected {}}} {
    set token [lindex $::tokens $::position]
    if {$expected ne {} && $token ne $expected} {
      utl::error FLW 101 "ECO netlist: '$expected' expected, '$token' found at token $::position"
    }
    incr ::position
    return [string trimleft $token \\]
  }
  proc bits {} {
    if {[token] eq "\{"} {
      take
      set found {}
      while {1} {
        lappend found {*}[bits]
        if {[token] eq "\}"} {
          take
          return $found
        }
        take ,
      }
    }
    set name [take]
    if {[regexp {^[0-9]+'[bB]([01]+)$} $name match value]} {
      return [lmap bit [split $value {}] {string cat constant $bit}]
    }
    if {[token] eq "\["} {
      take
      set high [take]
      set low $high
      if {[token] eq ":"} {
        take
        set low [take]
      }
      take \]
    } elseif {[dict exists $::ranges $name]} {
      lassign [dict get $::ranges $name] high low
    } else {
      return [list $name]
    }
    set step [expr {$high >= $low ? -1 : 1}]
    set found {}
    for {set index $high} {1} {incr index $step} {
      lappend found $name\[$index\]
      if {$index == $low} {
        break
      }
    }
    return $found
  }
  set ranges {}
  set directions {}
  set aliases {}
  set cells {}
  while {$position < [llength $tokens]} {
    set keyword [take]
    switch -- $keyword {
      module {
        while {[take] ne ";"} {}
      }
      endmodule {
        break
      }
      input - output - inout - wire {
        set range {}
        if {[token] eq "\["} {
          take
          set high [take]
          take :
          set low [take]
          take \]
          set range [list $high $low]
        }
        while {1} {
          set name [take]
          if {$range ne {}} {
            dict set ranges $name $range
          }
          if {$keyword ne "wire"} {
            dict set directions $name $keyword
          }
          if {[take] eq ";"} {
            break
          }
        }
      }
      assign {
        set left [bits]
        take =
        set right [bits]
        take {;}
        foreach bit $left source $right {
          dict set aliases $bit $source
        }
      }
      default {
        set master $keyword
        set name [take]
        take (
        set pins {}
        while {[token] ne ")"} {
          take .
          set pin [take]
          take (
          if {[token] eq ")"} {
            set net {}
          } else {
            set net [bits]
          }
          take )
          if {[llength $net] > 1} {
            utl::error FLW 102 "ECO netlist: pin $name/$pin takes [llength $net] bits"
          }
          dict set pins $pin [lindex $net 0]
          if {[token] eq ","} {
            take
          }
        }
        take )
        take {;}
        lappend cells [list $master $name $pins]
      }
    }
  }
  proc resolve {bit} {
    set seen 0
    while {[dict exists $::aliases $bit]} {
      set bit [dict get $::aliases $bit]
      if {[incr seen] > 100} {
        utl::error FLW 103 "ECO netlist: assign loop at $bit"
      }
    }
    return $bit
  }
  proc port_of {bit} {
    set base [regsub {\[[0-9]+\]$} $bit {}]
    if {[dict exists $::directions $base]} {
      return [list $base [dict get $::directions $base]]
    }
    return {}
  }
  puts $report "ECO netlist $::env(ECO_NETLIST): [llength $cells] cells, [dict size $directions] ports"

  # module inputs
  # The module's inputs carry the RTL names of the registers they read. Each
  # is found in the database as the register whose output net has the name
  # that flattening gave it in the release; an output register of a unit is
  # named after the top-level net. Bus ports keep their bit numbers.
  set register_inputs {
    stage_valid {u_mapper.stage_valid[2]}
    stage_first {u_mapper.stage_first[2]}
    stage_odd {u_mapper.stage_odd[2]}
    odd_correction u_mapper.odd_correction
    line_step_hi u_mapper.line_step_hi
    line_step_lo u_mapper.line_step_lo
    map_done map_done
    write_pending map_write
    read_pending u_regs.read_pending
    map_request map_request
    write_address u_regs.write_address
    read_address u_regs.read_address
    write_strobe map_strobe
    write_data map_sram_write_data
  }
  proc register_output {name} {
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL"} {
      utl::error FLW 104 "no net $name in the start database"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
      utl::error FLW 105 "net $name is not driven by a register output"
    }
    return $net
  }
  proc register_driving {net} {
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return NULL
      }
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        return $inst
      }
      if {![is_repeater $inst]} {
        return NULL
      }
      set net [[$inst findITerm A] getNet]
    }
  }

  # map SRAM and its capture flops
  # The column mapper reads the map SRAM through the capture flops at its
  # A_DOUT pins. The map SRAM is the one whose address comes from the
  # mapper's sram_address register.
  set map_sram {}
  foreach macro [sram_instances] {
    set register [register_driving [[$macro findITerm {A_ADDR[0]}] getNet]]
    if {$register ne "NULL" && [string match {map_sram_address\\\[*} [[[$register findITerm Q] getNet] getName]]} {
      lappend map_sram $macro
    }
  }
  if {[llength $map_sram] != 1} {
    utl::error FLW 106 "[llength $map_sram] SRAMs take their address from map_sram_address"
  }
  set map_sram [lindex $map_sram 0]
  puts $report "map SRAM [$map_sram getName], address from [[register_driving [[$map_sram findITerm {A_ADDR[0]}] getNet]] getName]"
  proc capture_flop {macro bit} {
    set nets [list [[$macro findITerm "A_DOUT\[$bit\]"] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [signal_loads $net] {
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        if {[is_repeater $inst]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
    utl::error FLW 107 "no capture flop at [$macro getName]/A_DOUT\[$bit\]"
  }

  set input_nets {}
  set clock_ports {clk_map clk_core}
  set reset_ports {reset_core_n}
  foreach cell $cells {
    foreach {pin bit} [lindex $cell 2] {
      set bit [resolve $bit]
      lassign [port_of $bit] base direction
      if {$direction ne "input" || [dict exists $input_nets $bit] || $base in [concat $clock_ports $reset_ports]} {
        continue
      }
      regexp {\[([0-9]+)\]$} $bit match index
      if {$base eq "sram_read_data"} {
        set flop [capture_flop $map_sram $index]
        set net [[$flop findITerm Q] getNet]
        puts $report "input $bit: [plain_name [$net getName]] from [$flop getName] at [$map_sram getName]/A_DOUT\[$index\]"
      } elseif {[dict exists $register_inputs $base]} {
        set name [dict get $register_inputs $base]
        if {[dict exists $ranges $base]} {
          set name $name\[$index\]
        }
        set net [register_output $name]
        puts $report "input $bit: $name from [[[$net getFirstOutput] getInst] getName]"
      } else {
        utl::error FLW 108 "ECO netlist input $bit has no source in the start database"
      }
      dict set input_nets $bit $net
    }
  }

  # read data flops
  # Each output bit of the module is ORed into the D input of the register
  # behind the AXI read data port of that bit.
  set output_registers {status_read_data axi_rdata}
  proc port_register {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
      utl::error FLW 109 "no port $port"
    }
    set register [register_driving [$bterm getNet]]
    if {$register eq "NULL"} {
      utl::error FLW 110 "port $port is not driven by a register"
    }
    return $register
  }

  # cells and nets
  # Registers keep the netlist's names, which carry the hierarchy of the
  # patched design, and their output nets keep theirs. Other cells and nets
  # take the prefix eco1_. Flops are created as their scan twins.
  set twins [dict create {*}$scan_flop_twins]
  set new_insts {}
  set new_flops {}
  set clock_of_flop {}
  set nets {}
  proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet [db_name $name]] ne "NULL"} {
      utl::error FLW 111 "net $name exists in the start database"
    }
    odb::dbNet_create $block [db_name $name]
  }
  foreach cell $cells {
    lassign $cell master_name name pins
    if {[dict exists $pins CLK] || [dict exists $pins GATE] || [dict exists $pins GATE_N]} {
      if {![dict exists $twins $master_name]} {
        utl::error FLW 112 "register $name is a $master_name, which has no scan twin"
      }
      set master_name [dict get $twins $master_name]
      set inst_name $name
      set q_bit [resolve [dict get $pins Q]]
      if {[port_of $q_bit] eq {}} {
        dict set nets $q_bit [new_net $q_bit]
      }
    } else {
      set inst_name eco1_$name
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 113 "no master $master_name"
    }
    if {[$block findInst [db_name $inst_name]] ne "NULL"} {
      utl::error FLW 114 "instance $inst_name exists in the start database"
    }
    set inst [odb::dbInst_create $block $master [db_name $inst_name]]
    lappend new_insts $inst
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend new_flops $inst
    }
    foreach {pin bit} $pins {
      if {$bit eq {}} {
        continue
      }
      set bit [resolve $bit]
      if {[string match constant* $bit]} {
        utl::error FLW 115 "ECO netlist: $name/$pin is tied to a constant without a tie cell"
      }
      lassign [port_of $bit] base direction
      if {$base in $clock_ports} {
        dict set clock_of_flop $inst $base
        continue
      }
      if {$base in $reset_ports} {
        continue
      }
      if {$direction eq "input"} {
        set net [dict get $input_nets $bit]
      } elseif {[dict exists $nets $bit]} {
        set net [dict get $nets $bit]
      } else {
        set net [new_net eco1_$bit]
        dict set nets $bit $net
      }
      [$inst findITerm $pin] connect $net
    }
  }

  # read data OR
  set or_master [$db findMaster sg13g2_or2_1]
  dict for {base direction} $directions {
    if {$direction ne "output"} {
      continue
    }
    if {![dict exists $output_registers $base] || ![dict exists $ranges $base]} {
      utl::error FLW 116 "ECO netlist output $base has no destination"
    }
    lassign [dict get $ranges $base] high low
    for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
      set bit [resolve $base\[$index\]]
      if {![dict exists $nets $bit]} {
        utl::error FLW 126 "ECO netlist output $base\[$index\] is driven by no cell"
      }
      set net [dict get $nets $bit]
      set port [dict get $output_registers $base]\[$index\]
      set label [string map {[ _ ] {}} $port]
      set flop [port_register $port]
      set d [$flop findITerm D]
      set old_net [$d getNet]
      set or_cell [odb::dbInst_create $block $or_master eco1_${label}_or]
      set or_net [new_net eco1_${label}_d]
      $d disconnect
      [$or_cell findITerm A] connect $old_net
      [$or_cell findITerm B] connect $net
      [$or_cell findITerm X] connect $or_net
      $d connect $or_net
      lappend new_insts $or_cell
      puts $report "output $base\[$index\]: ORed into D of [$flop getName] (port $port), old D net [$old_net getName]"
    }
  }
  set new_set {}
  foreach inst $new_insts {
    dict set new_set $inst 1
  }

  # initial places
  # Each new cell starts at the mean of its neighbours: the driver of an
  # existing net it reads, the existing pins of a new net, and the other new
  # cells on its nets. Clock, reset and scan pins are left out.
  set neighbours {}
  foreach inst $new_insts {
    set fixed {}
    set movable {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $new_set $other_inst]} {
          lappend movable $other_inst
        } elseif {[$other isOutputSignal] || [$iterm isOutputSignal]} {
          lappend fixed [location $other]
        }
      }
    }
    dict set neighbours $inst [list $fixed $movable]
  }
  set places {}
  set anchors {}
  dict for {inst entry} $neighbours {
    lappend anchors {*}[lindex $entry 0]
  }
  set x_mean [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 0}]] / [llength $anchors]}]
  set y_mean [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 1}]] / [llength $anchors]}]
  foreach inst $new_insts {
    dict set places $inst [list $x_mean $y_mean]
  }
  for {set iteration 0} {$iteration < 50} {incr iteration} {
    set next {}
    foreach inst $new_insts {
      lassign [dict get $neighbours $inst] fixed movable
      set points $fixed
      foreach other $movable {
        lappend points [dict get $places $other]
      }
      if {[llength $points] == 0} {
        dict set next $inst [dict get $places $inst]
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
      dict set next $inst [list $x $y]
    }
    set places $next
  }
  # keep-out bands
  # No new cell goes within 30 um of an SRAM's long edge. The strip between
  # the map SRAM and the bank row above it is 27 um high and holds the map
  # SRAM's capture flops and pins: with new cells there, the router still had
  # 2,700 violations after four passes, most of them in that strip. A mean
  # that falls in a band moves to the nearest edge that lies in no band.
  set halo_x [expr {round($macro_halo_x * $dbu)}]
  set halo_y [expr {round($macro_halo_y * $dbu)}]
  set band [expr {$halo_y + 30 * $dbu}]
  set macros [sram_instances]
  set keep_out {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $band}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $band}]]
  }
  proc kept_out {x y} {
    foreach box $::keep_out {
      lassign $box x_low y_low x_high y_high
      if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
        return $box
      }
    }
    return {}
  }
  foreach inst $new_insts {
    lassign [dict get $places $inst] x y
    set box [kept_out $x $y]
    if {$box ne {}} {
      lassign $box x_low y_low x_high y_high
      set moves [lsort -real -index 0 [list [list [expr {$x - $x_low}] [expr {$x_low - 1}] $y] [list [expr {$x_high - $x}] [expr {$x_high + 1}] $y] \
        [list [expr {$y - $y_low}] $x [expr {$y_low - 1}]] [list [expr {$y_high - $y}] $x [expr {$y_high + 1}]]]]
      set free [lsearch -all -inline -not [lmap move $moves {expr {[kept_out {*}[lrange $move 1 2]] eq {} ? $move : {}}}] {}]
      lassign [lindex [expr {[llength $free] > 0 ? $free : [lrange $moves 0 1]}] 0] move x y
    }
    dict set places $inst [list $x $y]
  }
  set ideal $places

  # spreading
  # Each cell goes to the nearest 10 um bin that can still take it, searched
  # outwards through bins outside the bands. A bin is filled to 70% of its
  # rows: at 90% the spine beside the map SRAM was packed past 90%.
  set core [$block getCoreArea]
  set bin [expr {10 * $dbu}]
  set columns [expr {([$core xMax] - [$core xMin]) / $bin + 1}]
  set bin_rows [expr {([$core yMax] - [$core yMin]) / $bin + 1}]
  proc bin_of {x y} {
    set column [expr {min(max(int(($x - [$::core xMin]) / $::bin), 0), $::columns - 1)}]
    set row [expr {min(max(int(($y - [$::core yMin]) / $::bin), 0), $::bin_rows - 1)}]
    list $column $row
  }
  set room {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $bin} {
      set width [expr {min($x + $bin, [$box xMax]) - $x}]
      dict incr room [bin_of $x [$box yMin]] [expr {round(0.7 * $width * ([$box yMax] - [$box yMin]))}]
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $new_set $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set key [bin_of {*}[centre $inst]]
    if {[dict exists $room $key]} {
      dict incr room $key [expr {-([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
  }
  set blocked {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $bin_rows} {incr row} {
      if {[kept_out [expr {[$core xMin] + ($column + 0.5) * $bin}] [expr {[$core yMin] + ($row + 0.5) * $bin}]] ne {}} {
        dict set blocked [list $column $row] 1
      }
    }
  }
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $new_insts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set start [bin_of {*}[dict get $places $inst]]
    set pending [list $start]
    set seen [dict create $start 1]
    set found {}
    while {[llength $pending] > 0 && $found eq {}} {
      set next {}
      foreach key $pending {
        if {[dict exists $room $key] && [dict get $room $key] >= $area} {
          set found $key
          break
        }
        lassign $key column row
        foreach neighbour [list [list [expr {$column + 1}] $row] [list [expr {$column - 1}] $row] [list $column [expr {$row + 1}]] [list $column [expr {$row - 1}]]] {
          lassign $neighbour c r
          if {$c < 0 || $r < 0 || $c >= $columns || $r >= $bin_rows || [dict exists $seen $neighbour] || [dict exists $blocked $neighbour]} {
            continue
          }
          dict set seen $neighbour 1
          lappend next $neighbour
        }
      }
      set pending $next
    }
    if {$found eq {}} {
      utl::error FLW 127 "no free bin for [$inst getName]"
    }
    dict incr room $found [expr {-$area}]
    if {$found ne $start} {
      lassign $found column row
      dict set places $inst [list [expr {[$core xMin] + ($column + 0.5) * $bin}] [expr {[$core yMin] + ($row + 0.5) * $bin}]]
    }
  }
  foreach inst $new_insts {
    lassign [dict get $places $inst] x y
    set master [$inst getMaster]
    set x [expr {min(max(round($x) - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y) - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # legalisation
  # Start cells are locked, so only the new cells move, into the sites that
  # the fill cells left. The bands are placement blockages for this step
  # alone. The vertical limit of 100 um is under the height of an SRAM row
  # (191 um): with 250 um, cells jumped over a bank row. A free site on each
  # side of a new cell keeps its pins reachable under the wires that already
  # run over the fill sites.
  foreach inst $new_insts {
    dpl::set_padding_inst $inst 1 1
  }
  proc legalise {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![dict exists $::new_set $inst] && [$inst getPlacementStatus] ni {LOCKED FIXED}} {
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement -max_displacement {600 100}
    foreach {inst status} $held {
      $inst setPlacementStatus $status
    }
  }
  set blockages [lmap box $keep_out {odb::dbBlockage_create $block {*}$box}]
  legalise
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  set displacement 0
  set longest {0 {}}
  foreach inst $new_insts {
    set move [distance [dict get $ideal $inst] [centre $inst]]
    set displacement [expr {$displacement + $move}]
    if {$move > [lindex $longest 0]} {
      set longest [list $move [$inst getName]]
    }
  }
  puts $report "new cells legalised, mean distance from the mean of their neighbours [microns [expr {$displacement / [llength $new_insts]}]] um, largest [microns [lindex $longest 0]] um ([lindex $longest 1])"

  # clock branches
  # A branch is walked up from a reference register through buffers to its
  # gate or clock mux, and down again through buffers alone. A leaf buffer
  # drives flop clock pins only.
  proc clock_root {net} {
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        return $net
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  proc leaf_buffers {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set flops 0
      set others 0
      foreach iterm [signal_loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend pending [[$inst findITerm X] getNet]
          incr others
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
          incr flops
        } else {
          incr others
        }
      }
      set driver [$net getFirstOutput]
      if {$flops > 0 && $others == 0 && $driver ne "NULL" && [is_buffer [$driver getInst]]} {
        lappend leaves [$driver getInst]
      }
    }
    return $leaves
  }
  proc reference_flop {name} {
    set net [register_output $name]
    [$net getFirstOutput] getInst
  }
  set clock_references {clk_map u_mapper.stage_valid\[2\] clk_core u_regs.sticky\[0\]}
  set fanout_limit 8
  set clock_choices {}
  foreach {port register} $clock_references {
    set reference [reference_flop $register]
    set root [clock_root [[$reference findITerm CLK] getNet]]
    set leaves [leaf_buffers $root]
    set root_driver [[$root getFirstOutput] getInst]
    puts $report "clock $port: branch of [$reference getName] from [$root_driver getName] ([[$root_driver getMaster] getName]), [llength $leaves] leaf buffers"
    set loads {}
    foreach leaf $leaves {
      dict set loads $leaf [llength [signal_loads [[$leaf findITerm X] getNet]]]
    }
    set before $loads
    foreach flop $new_flops {
      if {[dict get $clock_of_flop $flop] ne $port} {
        continue
      }
      set best {}
      foreach leaf $leaves {
        if {[dict get $loads $leaf] >= $fanout_limit} {
          continue
        }
        set length [distance [location [$leaf findITerm X]] [centre $flop]]
        if {$best eq {} || $length < [lindex $best 1]} {
          set best [list $leaf $length]
        }
      }
      if {$best eq {}} {
        utl::error FLW 117 "no leaf buffer of the $port branch has room for [$flop getName]"
      }
      set leaf [lindex $best 0]
      [$flop findITerm CLK] connect [[$leaf findITerm X] getNet]
      dict incr loads $leaf
      dict lappend clock_choices $leaf "[$flop getName] [microns [lindex $best 1]] um"
    }
    foreach leaf $leaves {
      if {[dict exists $clock_choices $leaf]} {
        puts $report "  [$leaf getName] ([[$leaf getMaster] getName]) loads [dict get $before $leaf] -> [dict get $loads $leaf]: [join [dict get $clock_choices $leaf] {, }]"
      }
    }
  }

  # reset and scan enable
  # Each flop joins the nearest buffered net of the reset_core_n tree, and
  # of the scan_en tree, that still has room under the fanout limit. The
  # root of the reset tree is an o21ai_1: flops hung on it read 3.4 ns of
  # slew at the slow corner.
  proc tree_nets {root pin} {
    set found {}
    set pending [list $root]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set used 0
      foreach iterm [signal_loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend pending [[$inst findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] eq $pin} {
          set used 1
        }
      }
      set driver [$net getFirstOutput]
      if {$used && $driver ne "NULL" && [is_buffer [$driver getInst]]} {
        lappend found $net
      }
    }
    return $found
  }
  proc join_nearest {flops pin candidates label} {
    set loads {}
    foreach net $candidates {
      dict set loads $net [llength [signal_loads $net]]
    }
    set chosen {}
    foreach flop $flops {
      set best {}
      foreach net $candidates {
        if {[dict get $loads $net] >= $::fanout_limit} {
          continue
        }
        foreach iterm [$net getITerms] {
          set length [distance [location $iterm] [centre $flop]]
          if {$best eq {} || $length < [lindex $best 1]} {
            set best [list $net $length]
          }
        }
      }
      if {$best eq {}} {
        utl::error FLW 118 "no $label net has room for [$flop getName]"
      }
      set net [lindex $best 0]
      [$flop findITerm $pin] connect $net
      dict incr loads $net
      dict set chosen $net 1
    }
    puts $::report "$label: [llength $flops] flops on [dict size $chosen] nets of [llength $candidates]"
  }
  set reset_root [clock_root [[[reference_flop u_mapper.stage_valid\[2\]] findITerm RESET_B] getNet]]
  puts $report "reset_core_n tree from [[[$reset_root getFirstOutput] getInst] getName]"
  join_nearest $new_flops RESET_B [tree_nets $reset_root RESET_B] reset_core_n
  join_nearest $new_flops SCE [tree_nets [[$block findBTerm scan_en] getNet] SCE] scan_en

  # scan chains
  # Every chain is traced from its scan_in port through SCD pins, buffers,
  # delay cells and lockup latches. A flop's branch is the root clock gate
  # or clock mux above it, as in the stitching, and its clock is clk_core
  # for every branch of clk_core.
  proc clock_branch {net} {
    set start $net
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if {[regexp {^(u_gate_[a-z_]+)\.u_icg$} $name match gate]} {
        return $gate
      } elseif {$name eq "u_mux_test.u_nand_out"} {
        return clk_core
      } elseif {$name eq "u_det_clk_mux"} {
        return clk_det
      }
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      if {$input eq "NULL"} {
        utl::error FLW 119 "clock of [$start getName] passes through $name"
      }
      set net [$input getNet]
    }
  }
  set branch_of {}
  proc branch_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $::branch_of $net]} {
      dict set ::branch_of $net [clock_branch $net]
    }
    dict get $::branch_of $net
  }
  proc clock_of_branch {branch} {
    expr {$branch eq "clk_core" || [string match u_gate_* $branch] ? "clk_core" : $branch}
  }
  proc scan_source {net} {
    set latched 0
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return [list [[lindex [$net getBTerms] 0] getName] $latched]
      }
      set inst [$driver getInst]
      if {[$inst findITerm SCD] ne "NULL"} {
        return [list $inst $latched]
      }
      if {[[$inst getMaster] getName] eq $::lockup_latch} {
        set latched 1
        set net [[$inst findITerm D] getNet]
      } elseif {[is_repeater $inst]} {
        set net [[$inst findITerm A] getNet]
      } else {
        utl::error FLW 120 "scan path through [$inst getName]"
      }
    }
  }
  set following {}
  set latched_after {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $new_set $inst]} {
      continue
    }
    lassign [scan_source [[$inst findITerm SCD] getNet]] source latched
    dict set following $source $inst
    dict set latched_after $source $latched
  }
  set chains {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members {}
    set current scan_in\[$chain\]
    while {[dict exists $following $current]} {
      set current [dict get $following $current]
      lappend members $current
    }
    lappend chains $members
  }
  set lengths [lmap members $chains {llength $members}]
  puts $report "scan chains before: $lengths"

  # synchronizer first stages
  # A first stage must feed its second stage alone, so no new flop follows
  # one. It is found by structure, as in the stitching: its D comes through
  # single-input cells from an asynchronous input, a tie cell or a flop of
  # another clock.
  set asynchronous_names [lmap port $asynchronous_inputs {get_full_name $port}]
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
      if {[[$source getMaster] getName] in [list [lindex $::tie_high 0] [lindex $::tie_low 0]]} {
        return 1
      }
      if {[$source findITerm CLK] ne "NULL"} {
        return [expr {[clock_of_branch [branch_of $source]] ne [clock_of_branch [branch_of $inst]]}]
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

  # links that may take new flops
  # A link joins two flops of clk_core with no lockup latch between them,
  # and the first is no synchronizer first stage. A new flop goes only into
  # such a link, so no latch is added or moved. A link of the flop's own
  # branch is preferred: a link across branches pays 1,000 um.
  set branch_penalty [expr {1000 * $dbu}]
  set links {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set chain_links {}
    set members [lindex $chains $chain]
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set from [lindex $members $index]
      set to [lindex $members [expr {$index + 1}]]
      if {[dict get $latched_after $from] || [clock_of_branch [branch_of $from]] ne "clk_core" || [clock_of_branch [branch_of $to]] ne "clk_core" || [first_stage $from]} {
        continue
      }
      lappend chain_links [list $from $to [centre $from] [centre $to] [expr {[branch_of $from] eq [branch_of $to] ? [branch_of $from] : {}}]]
    }
    lappend links $chain_links
  }
  foreach flop $new_flops {
    dict set flop_points $flop [centre $flop]
    set branch [branch_of $flop]
    if {[clock_of_branch $branch] ne "clk_core"} {
      utl::error FLW 121 "new flop [$flop getName] is clocked from $branch"
    }
  }
  # the extra scan wire of a run of new flops in a link, walked from the
  # link's first flop to the nearest new flop left each time
  proc run_cost {flops link} {
    lassign $link from to from_point to_point branch
    set ordered {}
    set point $from_point
    set length 0
    while {[llength $flops] > 0} {
      set nearest {}
      foreach flop $flops {
        set step [distance $point [dict get $::flop_points $flop]]
        if {$nearest eq {} || $step < [lindex $nearest 1]} {
          set nearest [list $flop $step]
        }
      }
      lassign $nearest flop step
      lappend ordered $flop
      incr length $step
      set point [dict get $::flop_points $flop]
      set flops [lsearch -all -inline -not -exact $flops $flop]
    }
    set length [expr {$length + [distance $point $to_point] - [distance $from_point $to_point]}]
    foreach flop $ordered {
      if {$branch ne [branch_of $flop]} {
        set length [expr {$length + $::branch_penalty}]
        break
      }
    }
    list $length $ordered
  }
  proc best_link {flops chain} {
    set best {}
    foreach link [lindex $::links $chain] {
      lassign [run_cost $flops $link] cost ordered
      if {$best eq {} || $cost < [lindex $best 1]} {
        set best [list $link $cost $ordered]
      }
    }
    return $best
  }

  # chain quotas
  # The chains must stay balanced within one flop, so each takes its share
  # of the new flops. The chains farthest from them choose first, so that
  # each takes the new flops nearest to it; the flops left over go one to a
  # chain, to their nearest.
  set costs {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {[llength [lindex $links $chain]] == 0} {
      utl::error FLW 122 "scan chain $chain has no link between two clk_core flops"
    }
    foreach flop $new_flops {
      dict set costs $chain,$flop [lindex [best_link [list $flop] $chain] 1]
    }
  }
  set share [expr {[llength $new_flops] / $scan_chain_count}]
  set spread {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set nearest [lsort -real [lmap flop $new_flops {dict get $costs $chain,$flop}]]
    lappend spread [list $chain [tcl::mathop::+ 0 {*}[lrange $nearest 0 [expr {$share - 1}]]]]
  }
  set assigned {}
  set taken {}
  foreach entry [lsort -real -decreasing -index 1 $spread] {
    set chain [lindex $entry 0]
    set ranked [lsort -real -index 1 [lmap flop $new_flops {list $flop [dict get $costs $chain,$flop]}]]
    set count 0
    foreach entry $ranked {
      if {$count == $share} {
        break
      }
      set flop [lindex $entry 0]
      if {![dict exists $assigned $flop]} {
        dict set assigned $flop $chain
        incr count
      }
    }
  }
  set leftover {}
  foreach flop $new_flops {
    if {![dict exists $assigned $flop]} {
      for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        lappend leftover [list $flop $chain [dict get $costs $chain,$flop]]
      }
    }
  }
  foreach entry [lsort -real -index 2 $leftover] {
    lassign $entry flop chain
    if {![dict exists $assigned $flop] && $chain ni $taken} {
      dict set assigned $flop $chain
      lappend taken $chain
    }
  }

  # stitch
  # The new flops of one chain and one branch go into one link as a run.
  # The link's scan net then feeds the first of them, and the last one feeds
  # the link's second flop.
  set runs {}
  dict for {flop chain} $assigned {
    dict lappend runs [list $chain [branch_of $flop]] $flop
  }
  set scan_length 0
  set cross_branch {}
  dict for {key flops} $runs {
    set chain [lindex $key 0]
    lassign [best_link $flops $chain] link cost ordered
    lassign $link from to
    set scd [$to findITerm SCD]
    set net [$scd getNet]
    $scd disconnect
    set previous $from
    foreach flop $ordered {
      [$flop findITerm SCD] connect $net
      set net [[$flop findITerm Q] getNet]
      set scan_length [expr {$scan_length + [distance [centre $previous] [centre $flop]]}]
      if {[branch_of $flop] ne [branch_of $previous]} {
        lappend cross_branch "[$previous getName] -> [$flop getName]"
      }
      set previous $flop
    }
    $scd connect $net
    set scan_length [expr {$scan_length + [distance [centre $previous] [centre $to]]}]
    if {[branch_of $to] ne [branch_of $previous]} {
      lappend cross_branch "[$previous getName] -> [$to getName]"
    }
    puts $report "chain $chain: [llength $ordered] flops between [$from getName] ([branch_of $from]) and [$to getName] ([branch_of $to]), [microns $cost] um of extra scan wire: [join [lmap flop $ordered {$flop getName}] { }]"
  }
  set lengths {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend lengths [expr {[llength [lindex $chains $chain]] + [llength [lsearch -all [dict values $assigned] $chain]]}]
  }
  puts $report "scan chains after: $lengths"
  puts $report "new scan links [microns $scan_length] um in all, links across branches without a lockup latch: [llength $cross_branch]"
  foreach link $cross_branch {
    puts $report "  $link"
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    utl::error FLW 123 "scan chains differ by more than one flop: $lengths"
  }

  # checks
  set open_pins {}
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open_pins] > 0} {
    utl::error FLW 124 "[llength $open_pins] new input pins on no net, first [lindex $open_pins 0]"
  }
  set kinds {}
  foreach inst $new_insts {
    dict incr kinds [[$inst getMaster] getName]
  }
  puts $report "cells added: [llength $new_insts]"
  foreach kind [lsort [dict keys $kinds]] {
    puts $report "  $kind [dict get $kinds $kind]"
  }
  supply_connections
  check_placement -verbose
  write_db $out_dir/eco1_placed.odb

  # route
  set touched [destroy_changed_wires $signatures]
  global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt
  detailed_route -output_drc $report_dir/eco1_drc.rpt -verbose 1
  set router_violations [detailed_route_num_drvs]
  puts $report "nets rerouted $touched, router violations $router_violations"
  close $report
  write_db $out_dir/eco1_work.odb
  if {$router_violations > 0} {
    utl::error FLW 125 "the ECO route left $router_violations violations, see $report_dir/eco1_drc.rpt"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/eco1.spef
}

if {$stage eq "finish"} {
  read_db $out_dir/eco1_work.odb
  define_corners slow fast
  read_liberty -corner slow [lindex $slow_libs 0]
  read_liberty -corner fast [lindex $fast_libs 0]
  read_sram_corrected slow [lindex $slow_libs 1]
  read_sram_corrected fast [lindex $fast_libs 1]
  set ::clock_tree_built 1
  read_mode food
  set_dont_use $synth_dont_use
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  foreach {layer adjustment} $route_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  define_process_corner -ext_model_index 0 X
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $report_dir/eco1_finish.txt w]
  set start_names {}
  set handle [open $out_dir/eco1_start_cells.txt]
  foreach name [split [read -nonewline $handle] \n] {
    dict set start_names $name 1
  }
  close $handle

  # antennas and extracted limits
  # As in the release's last ECO session, with the start cells locked
  # around each legalisation.
  proc repair_antennas_routed {} {
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
      repair_antennas sg13g2_antennanp -iterations 3
      detailed_route -output_drc $::report_dir/eco1_limits_drc.rpt -verbose 1
      if {[detailed_route_num_drvs] > 0} {
        utl::error FLW 131 "routing after antenna repair left [detailed_route_num_drvs] violations, see $::report_dir/eco1_limits_drc.rpt"
      }
    }
  }
  proc route_changes {signatures tag} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $::start_names [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIXED}} {
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement -max_displacement {600 100}
    foreach {inst status} $held {
      $inst setPlacementStatus $status
    }
    set touched [destroy_changed_wires $signatures]
    global_route -end_incremental -congestion_report_file $::report_dir/eco1_${tag}_congestion.rpt
    if {$touched > 0} {
      detailed_route -output_drc $::report_dir/eco1_limits_drc.rpt -verbose 1
      if {[detailed_route_num_drvs] > 0} {
        utl::error FLW 132 "routing after the $tag edit left [detailed_route_num_drvs] violations, see $::report_dir/eco1_limits_drc.rpt"
      }
    }
    supply_connections
    return $touched
  }
  proc extracted_near_limit_nets {file} {
    write_db $::out_dir/eco1_work.odb
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::out_dir/eco1_limits.spef
    read_spef -corner slow [corner_spef $::out_dir/eco1_limits.spef slow]
    read_spef -corner fast [corner_spef $::out_dir/eco1_limits.spef fast]
    read_mode_on_parasitics food 0
    near_limit_nets $file
  }
  set signatures [net_signatures]
  global_route -start_incremental
  set sram_diodes_added [sram_input_diodes]
  route_changes $signatures diodes
  repair_antennas_routed
  set near_nets [extracted_near_limit_nets $report_dir/eco1_limits_before.txt]
  puts $report "SRAM input diodes added: $sram_diodes_added"
  puts $report "nets within $near_limit_pct% of a slew or load limit after antenna repair: [llength $near_nets]"
  if {[llength $near_nets] > 0} {
    set signatures [net_signatures]
    global_route -start_incremental
    buffer_near_limit_nets $near_nets eco1_limit
    set touched [route_changes $signatures limits]
    repair_antennas_routed
    set near_nets [extracted_near_limit_nets $report_dir/eco1_limits_after.txt]
    puts $report "buffered beside their drivers, $touched nets rerouted; after: [llength $near_nets]"
    foreach net $near_nets {
      puts $report "  left: [$net getName]"
    }
  }
  check_antennas -report_file $report_dir/eco1_antennas.txt

  # fill
  # Each fill cell of the start database returns under its own name where
  # no new cell took any of its sites, and new fill closes the gaps left.
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set taken {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      dict set taken [$box yMin],$x 1
    }
  }
  set db [ord::get_db]
  set restored 0
  set removed {}
  set handle [open $out_dir/eco1_fillers.txt]
  foreach line [split [read -nonewline $handle] \n] {
    lassign $line name master_name x y orient
    set master [$db findMaster $master_name]
    set free 1
    for {set site $x} {$site < $x + [$master getWidth]} {incr site $site_width} {
      if {[dict exists $taken $y,$site]} {
        set free 0
        break
      }
    }
    if {!$free} {
      lappend removed $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  close $handle
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  set before [llength [$block getInsts]]
  filler_placement -prefix ECO1_FILLER_ $fill_cells
  puts $report "start fill cells returned $restored, removed [llength $removed], new fill cells [expr {[llength [$block getInsts]] - $before}]"
  set handle [open $report_dir/eco1_fill_removed.txt w]
  puts $handle [join $removed \n]
  close $handle
  global_connect
  check_placement -verbose
  check_stage final
  save_image -resolution 2 $report_dir/eco1_final.png

  # database
  write_db $out_dir/final.odb
  write_def $out_dir/final.def

  # parasitics
  # One set of extraction rules, so both corners read the same parasitics,
  # as in the release.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/final.spef
  read_spef -corner slow $out_dir/final.spef
  read_spef -corner fast $out_dir/final.spef
  read_mode_on_parasitics food 0
  puts $report "setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns, both corners loaded"
  close $report
  tee -quiet -file $report_dir/eco1_final_area.txt {report_design_area}
  report_cell_usage -file $report_dir/eco1_final_cells.txt
}

if {$stage eq "all"} {
  proc session {name script arguments} {
    set log $::out_dir/eco1_$name.log
    set start [clock seconds]
    foreach {variable value} $arguments {
      set ::env($variable) $value
    }
    set failed [catch {exec openroad -no_init -no_splash -threads $::thread_count -exit $script >& $log}]
    foreach {variable value} $arguments {
      unset ::env($variable)
    }
    if {$failed} {
      exec tail -20 $log >@ stdout
      utl::error FLW 100 "ECO session $name failed, see $log"
    }
    puts $::runtimes [format "%-20s %6.1f min" $name [expr {([clock seconds] - $start) / 60.0}]]
    flush $::runtimes
  }
  set runtimes [open $report_dir/eco1_runtimes.txt w]
  set report_sessions {}
  foreach mode {food baggage shift} {
    foreach corner {slow fast} {
      lappend report_sessions $mode $corner
    }
  }

  # start figures
  session start_extract $flow_dir/eco1.tcl [list ECO1_STAGE extract ECO1_DB $::env(START_ODB) ECO1_SPEF $out_dir/eco1_start.spef]
  foreach {mode corner} $report_sessions {
    session start_${mode}_$corner $flow_dir/eco1_round.tcl \
      [list ECO1_DB $::env(START_ODB) ECO1_SPEF $out_dir/eco1_start.spef ECO1_ROUNDS 0 ECO1_TAG start MODE $mode CORNER $corner]
  }

  # netlist, placement and routing
  session insert $flow_dir/eco1.tcl {ECO1_STAGE insert}

  # timing rounds, one corner a session as in the release's ECO stage
  foreach {mode corner} {food typ food slow food fast shift slow shift fast} {
    session round_${mode}_$corner $flow_dir/eco1_round.tcl \
      [list ECO1_DB $out_dir/eco1_work.odb ECO1_SPEF $out_dir/eco1.spef ECO1_ROUNDS 2 ECO1_TAG round MODE $mode CORNER $corner]
  }

  # antennas, limits, fill and the final database
  session finish $flow_dir/eco1.tcl {ECO1_STAGE finish}

  # The final figures read a copy of the extraction, because a session
  # writes its corner's scaled copy beside the file it reads, and the view
  # recipes must find no final_slow.spef or final_fast.spef of their own.
  file copy -force $out_dir/final.spef $out_dir/eco1_final.spef
  foreach {mode corner} $report_sessions {
    session final_${mode}_$corner $flow_dir/eco1_round.tcl \
      [list ECO1_DB $out_dir/final.odb ECO1_SPEF $out_dir/eco1_final.spef ECO1_ROUNDS 0 ECO1_TAG final MODE $mode CORNER $corner]
  }
  close $runtimes
}
