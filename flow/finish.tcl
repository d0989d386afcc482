source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] sram_views.tcl]

read_db $out_dir/insertion.odb
define_corners slow fast
read_liberty -corner slow [lindex $slow_libs 0]
read_liberty -corner fast [lindex $fast_libs 0]
read_sram_corrected slow [lindex $slow_libs 1]
read_sram_corrected fast [lindex $fast_libs 1]
set ::clock_tree_built 1
read_mode food

# antennas
# The ECO's reroutes can break the rule again, and the diodes need free
# sites, so this comes ahead of the fill.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route -output_drc $report_dir/final_drc.rpt -verbose 1
  if {[detailed_route_num_drvs] > 0} {
    utl::error FLW 70 "routing after antenna repair left [detailed_route_num_drvs] violations, see $report_dir/final_drc.rpt"
  }
}
check_antennas -report_file $report_dir/final_antennas.txt

# fill
# Plain fill cells only: the kit's decap cells break its rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
check_stage final
save_image -resolution 2 $report_dir/final.png

# database
write_db $out_dir/final.odb
write_def $out_dir/final.def

# parasitics
# The kit's flow has one set of extraction rules, so both corners read the
# same parasitics. Extraction drops the router's patches, so it comes after
# the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef -corner slow $out_dir/final.spef
read_spef -corner fast $out_dir/final.spef
read_mode_on_parasitics food 0
set report [open $report_dir/final.txt w]
puts $report "setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
close $report
tee -quiet -file $report_dir/final_area.txt {report_design_area}

# SRAM input hold
# Each SRAM input's driver, walked back through the buffers and delay cells
# that repair put ahead of it, so that the report counts the delay cells on
# every SRAM input path.
set report [open $report_dir/final_sram_inputs.txt w]
set input_count 0
set delayed_count 0
set delay_cell_names {}
foreach macro [sram_instances] {
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr input_count
    set chain 0
    set net [$iterm getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getInst] getMaster]
      if {![string match sg13g2_dlygate* [$master getName]] && ![string match sg13g2_buf_* [$master getName]]} {
        break
      }
      if {[string match sg13g2_dlygate* [$master getName]]} {
        incr chain
        dict set delay_cell_names [[$driver getInst] getName] 1
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$chain > 0} {
      incr delayed_count
    }
  }
}
puts $report "SRAM inputs $input_count, with delay cells $delayed_count, delay cells on those paths [dict size $delay_cell_names]"
close $report
report_cell_usage -file $report_dir/final_cells.txt
