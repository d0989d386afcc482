source flow/settings.tcl

read_db $::env(POWER_DB)
foreach lib $slow_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation
report_power -digits 6 -format json > $::env(POWER_JSON)
report_power -digits 6

# table by clock branch and unit
source checks/power_table.tcl
