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

# Icarus reads a dot or bracket in an SDF instance name as hierarchy even when escaped, so every instance
# gets a plain name before the netlist and the delays are written.
set taken {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set taken [$inst getName] 1
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} continue
  set plain [regsub -all {[^A-Za-z0-9_]} $name _]
  while {[dict exists $taken $plain]} {
    append plain _
  }
  dict set taken $plain 1
  $inst rename $plain
}

write_verilog $::env(SDF_NETLIST)
write_sdf -divider / -include_typ -digits 4 -no_timestamp $::env(SDF).all

# Icarus cannot place a wire delay on a net that runs from a block input into the SRAM model, and the SRAM
# model has no timing of its own. Wires into the macros and from the data inputs, which stay still in this
# simulation, are left out. Every other annotation must succeed.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name} {
    dict set macros [$inst getName] 1
  }
}
set moving_inputs {ref_food ref_bag clk_det tck rst_n rst_det_n clk_sel test_mode scan_en}
set source [open $::env(SDF).all]
set target [open $::env(SDF) w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*\(INTERCONNECT (\S+) (\S+)/\S+ } $line -> from to]} {
    set from_port [expr {[string first / $from] < 0}]
    if {[dict exists $macros $to] || ($from_port && [regsub {\[\d+\]$} $from {}] ni $moving_inputs)} {
      incr dropped
      continue
    }
  }
  puts $target $line
}
close $source
close $target
file delete $::env(SDF).all
puts "$dropped wire delays into the macros or from still data inputs left out"

set probes [open $::env(PROBES) w]
puts $probes "`define PROBE_NAND dut.[$probe_nand getName].Y"
puts $probes "`define PROBE_FLOP dut.[$probe_flop getName].CLK"
close $probes
