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
