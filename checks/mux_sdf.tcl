source flow/settings.tcl

set corner $::env(CORNER)

read_db $::env(SDF_DB)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/food.sdc
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# probe flop: the clk_core flop that the clock reaches last
set latest ""
set latest_arrival ""
foreach pin [sta::all_registers -edge_triggered -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"clk_core" ni $clocks} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$latest eq "" || $arrival > $latest_arrival} {
    set latest $pin
    set latest_arrival $arrival
  }
}
if {$latest eq ""} {
  error "no flop on clk_core"
}
set probe_flop [sta::sta_to_db_inst [$latest instance]]
set probe_nand [[ord::get_db_block] findInst u_mux_test.u_nand_out]
if {$probe_nand eq "NULL"} {
  error "no instance u_mux_test.u_nand_out"
}
puts [format "probe flop %s, clock arrival %.3f ns" [get_full_name $latest] $latest_arrival]

# The mode holds both muxes still, which would leave their switching arcs without delays.
unset_case_analysis [get_pins {u_mux_ref.u_enable_a/Q u_mux_ref.u_enable_b/Q u_mux_test.u_enable_a/Q u_mux_test.u_enable_b/Q u_mux_test.u_sync_b/Q}]

set block [ord::get_db_block]

# Icarus reads a dot or bracket in an SDF instance name as hierarchy even when escaped, so every instance
# gets a plain name before the netlist and the delays are written.
set taken {}
foreach inst [$block getInsts] {
  dict set taken [$inst getName] 1
}
foreach net [$block getNets] {
  dict set taken [$net getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] && [$block findNet $name] eq "NULL"} continue
  set plain [regsub -all {[^A-Za-z0-9_]} $name _]
  while {[dict exists $taken $plain]} {
    append plain _
  }
  dict set taken $plain 1
  $inst rename $plain
}

write_sdf -divider / -include_typ -digits 4 -no_timestamp $::env(SDF).all

# clock cone
# Only the cells that drive the two probes are simulated: both clock muxes and the tree from the test mux to
# the probe flop. A clock gate on the way is followed through its clock pin only, with its enable tied high.
set gate_pattern {^sg13g2_s?lgcp_}
set cone {}
set cut_pins {}
set pending [list [$probe_nand findITerm Y] [$probe_flop findITerm CLK]]
while {[llength $pending] > 0} {
  set iterm [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] 1
    set gate [regexp $gate_pattern [[$inst getMaster] getName]]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      if {$gate && [[$input getMTerm] getName] ne "CLK"} {
        lappend cut_pins $input
      } else {
        lappend pending $input
      }
    }
  }
}
dict set cone [$probe_flop getName] 1
if {![dict exists $cone [$probe_nand getName]]} {
  error "probe NAND [$probe_nand getName] not in the clock cone"
}
foreach name {u_mux_ref_u_nand_out u_mux_test_u_enable_a u_mux_ref_u_sync_b} {
  if {![dict exists $cone $name]} {
    error "$name not in the clock cone"
  }
}

set removed 0
foreach inst [$block getInsts] {
  if {![dict exists $cone [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {[llength $cut_pins] > 0} {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] cone_gate_tie]
  set tie_net [odb::dbNet_create $block cone_gate_open]
  [$tie findITerm L_HI] connect $tie_net
  foreach pin $cut_pins {
    $pin disconnect
    $pin connect $tie_net
  }
}
puts "clock cone: [dict size $cone] cells kept, $removed removed, [llength $cut_pins] clock gate enables tied high"
write_verilog $::env(SDF_NETLIST)

# Delays of the removed cells and of wires to them are left out, as are wires from the data inputs, which
# stay still in this simulation. Every other annotation must succeed.
set moving_inputs {ref_food ref_bag clk_det tck rst_n rst_det_n clk_sel test_mode scan_en}
set source [open $::env(SDF).all]
set target [open $::env(SDF) w]
set dropped 0
set kept 0
set depth 0
while {[gets $source line] >= 0} {
  if {$depth == 1 && [regexp {^\s*\(CELL\s*$} $line]} {
    set cell_lines [list $line]
    set cell_depth [expr {$depth + [regexp -all {\(} $line] - [regexp -all {\)} $line]}]
    while {$cell_depth > 1 && [gets $source line] >= 0} {
      lappend cell_lines $line
      incr cell_depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
    }
    set cell_text [join $cell_lines \n]
    if {![regexp {\(INSTANCE\s*([^)]*)\)} $cell_text -> instance]} {
      error "SDF cell without an instance: [lindex $cell_lines 1]"
    }
    set instance [string trim $instance]
    if {$instance eq "" || [dict exists $cone $instance]} {
      foreach cell_line $cell_lines {
        if {[regexp {^\s*\(INTERCONNECT (\S+) (\S+) } $cell_line -> from to]} {
          set from_port [expr {[string first / $from] < 0}]
          set from_inst [lindex [split $from /] 0]
          set to_inst [lindex [split $to /] 0]
          if {![dict exists $cone $to_inst] || ($from_port && [regsub {\[\d+\]$} $from {}] ni $moving_inputs) ||
              (!$from_port && ![dict exists $cone $from_inst])} {
            incr dropped
            continue
          }
        }
        puts $target $cell_line
      }
      incr kept
    } else {
      incr dropped
    }
    continue
  }
  incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
  # Icarus picks the typical value, which the header leaves empty.
  regsub {^(\s*\((VOLTAGE|TEMPERATURE) )([-\d.]+)::([-\d.]+)\)} $line {\1\3:\3:\4)} line
  puts $target $line
}
close $source
close $target
file delete $::env(SDF).all
puts "$kept SDF cells kept, $dropped cells and wire delays outside the clock cone left out"

set probes [open $::env(PROBES) w]
puts $probes "`define PROBE_NAND dut.[$probe_nand getName].Y"
puts $probes "`define PROBE_FLOP dut.[$probe_flop getName].CLK"
close $probes
