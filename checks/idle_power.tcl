source flow/settings.tcl

read_db $::env(POWER_DB)
foreach lib $slow_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/food.sdc
read_spef $::env(SPEF)
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_power -digits 6 -format json > $::env(POWER_JSON)
report_power -digits 6
