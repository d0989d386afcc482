# tie clusters
# repair_tie_fanout would give every load a tie cell of its own. Instead the
# loads of all tie nets are split by location into clusters of at most the
# Liberty's default_max_fanout of 8, and each cluster gets one new tie cell at
# its centre. SRAM pins take clusters of at most 4: a tie cell drives weakly,
# and at fanout 8 four SRAM bit-mask pins slewed 0.403 ns at the fast corner
# against the SRAM's 0.38 ns limit (run r09).
# SRAM pins are clustered one SRAM at a time, and each of their tie cells gets
# an antenna diode beside it. In run r15 a cluster took two bit-mask pins of
# each of two SRAMs 600 um apart (1.6 mm of wire), and the stricter reading of
# the kit's antenna deck found ratios of 203 to 256 against 200 at SRAM pins
# on three tie nets: the SRAM's own wiring behind a test-address pin gives a
# ratio of about 210 by itself, and a tie cell's output counted as no diode
# there. OpenROAD's antenna check takes the tie cell's diffusion as
# protection and repairs none of them.
set tie_fanout 8
set sram_tie_fanout 4

proc tie_clusters {points fanout} {
  set size [llength $points]
  if {$size <= $fanout} {
    return [list $points]
  }
  set groups [expr {($size + $fanout - 1) / $fanout}]
  set lower_groups [expr {$groups / 2}]
  set lower_size [expr {$size * $lower_groups / $groups}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  concat [tie_clusters [lrange $sorted 0 [expr {$lower_size - 1}]] $fanout] \
    [tie_clusters [lrange $sorted $lower_size end] $fanout]
}

proc cluster_tie_cells {master_name pin_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set points {}
  set sram_points {}
  set old_count 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL"} {
      # A load is placed by its pin, since an SRAM's centre lies far from the
      # pins on its edge.
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lassign [$iterm getAvgXY] found x y
          if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
          }
          if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend sram_points [list $iterm $x $y]
          } else {
            lappend points [list $iterm $x $y]
          }
          $iterm disconnect
        }
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend points [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        $bterm disconnect
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr old_count
  }

  set sram_groups [dict create]
  foreach point $sram_points {
    dict lappend sram_groups [[[lindex $point 0] getInst] getName] $point
  }
  set clusters [lmap cluster [tie_clusters $points $::tie_fanout] {list $cluster 0}]
  dict for {macro group} $sram_groups {
    foreach cluster [tie_clusters $group $::sram_tie_fanout] {
      lappend clusters [list $cluster 1]
    }
  }
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set index 0
  set diodes 0
  foreach entry $clusters {
    lassign $entry cluster at_sram
    if {[llength $cluster] == 0} {
      continue
    }
    set name tie_${master_name}_$index
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm $pin_name] connect $net
    set x 0
    set y 0
    foreach point $cluster {
      lassign $point term point_x point_y
      $term connect $net
      incr x $point_x
      incr y $point_y
    }
    set count [llength $cluster]
    set x [expr {$x / $count - [$master getWidth] / 2}]
    set y [expr {$y / $count - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$at_sram} {
      set diode [odb::dbInst_create $block $diode_master ${name}_diode]
      [$diode findITerm A] connect $net
      $diode setLocation [expr {$x + [$master getWidth]}] $y
      $diode setPlacementStatus PLACED
      incr diodes
    }
    incr index
  }
  utl::report "$master_name: [llength $points] loads and [llength $sram_points] SRAM pins in [dict size $sram_groups] SRAMs, $old_count cells before, $index after, $diodes antenna diodes at SRAM tie nets"
}

cluster_tie_cells {*}$tie_low
cluster_tie_cells {*}$tie_high
