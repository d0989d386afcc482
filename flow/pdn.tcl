source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]

read_design $out_dir/scan.odb
global_connect

# core grid
# The TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the
# chip and carries nothing here.
# metal1 and metal5 run the same way, so the rails reach TopMetal1 only
# through via stacks at the strap crossings
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch -offset $strap_top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grid
# the macro supply pins run upright on Metal4, under the core's Metal5 straps
define_pdn_grid -name sram -macro -cells $sram_name -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# checks
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $report_dir/pdn_$net.rpt]} {
    utl::error FLW 30 "power grid of $net is not connected, see $report_dir/pdn_$net.rpt"
  }
}
read_mode food
check_stage pdn
write_db $out_dir/pdn.odb
