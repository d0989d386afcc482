source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]

read_design $out_dir/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# flop swap
# The twin is created under the old name with the same connections, because
# swapMaster refuses a master with more pins. The clock mux flops are left
# alone, since scan would load their enables.
set twins [dict create {*}$scan_flop_twins]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $scan_unscanned {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable

  # SCD loops back to Q until the chains are stitched after placement, so the
  # input is never left floating.
  set q_net [[$twin findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block ${name}_scan_Q]
    [$twin findITerm Q] connect $q_net
  }
  [$twin findITerm SCD] connect $q_net
  incr swapped
}
utl::report "replaced $swapped flops by their scan twins"

# test enables of inferred gates
# Synthesis tied SCE low on the write-enable gates that it inferred. They move
# to scan_en, so every gated branch is open while the chains shift.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $write_gate_cell} {
    continue
  }
  set sce [$inst findITerm SCE]
  if {[$sce getNet] eq $scan_enable} {
    continue
  }
  $sce disconnect
  $sce connect $scan_enable
  incr moved
}
utl::report "moved $moved clock gate test enables onto scan_en"

# unused tie cells
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
    set net [[$inst findITerm [lindex [expr {[[$inst getMaster] getName] eq [lindex $tie_low 0] ? $tie_low : $tie_high}] 1]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# checks
read_mode food
check_stage scan
write_db $out_dir/scan.odb
