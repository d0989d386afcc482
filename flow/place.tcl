source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] sram_views.tcl]

read_db $out_dir/global.odb
define_corners slow fast
read_liberty -corner slow [lindex $slow_libs 0]
read_liberty -corner fast [lindex $fast_libs 0]
read_sram_corrected slow [lindex $slow_libs 1]
read_sram_corrected fast [lindex $fast_libs 1]
read_mode food
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $synth_dont_use

# port buffers
# Sign-off wants a buffer at every port that switches. An input whose net
# reaches any cell other than a buffer, an inverter or a delay cell gets a
# buffer beside its pin. buffer_ports skips inputs under case analysis, such
# as clk_sel and scan_en, so each buffer is inserted by name. The clock
# inputs enter the tree at the clock muxes, and test_mode holds one value in
# every mode.
set block [ord::get_db_block]
set port_buffer_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $unbuffered_inputs} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
  set dbu [$block getDbUnitsPerMicron]
  set name input_buffer_[regsub -all {[][]} [$bterm getName] _]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  incr port_buffer_count
}
utl::report "input buffers inserted: $port_buffer_count"

# repair
# The mode holds scan_en at 0, which hides its net from repair, so it is
# freed while repair_design buffers it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# checks
estimate_parasitics -placement
check_stage place
report_design_area
write_db $out_dir/placed.odb
write_def $out_dir/placed.def

# picture
save_image -resolution 2 $report_dir/placed.png
