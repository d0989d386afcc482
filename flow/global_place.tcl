source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] sram_views.tcl]

read_db $out_dir/pdn.odb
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

# global placement
global_placement -density $place_density -timing_driven

# scan chains and tie cells
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] tie_cells.tcl]
global_connect

# legalize
# CI stops after this stage, so its cells are legalized for the keep-out check
detailed_placement
check_placement -verbose

# checks
check_stage global
report_design_area
write_db $out_dir/global.odb
