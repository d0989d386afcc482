# tie clusters
# repair_tie_fanout would give every load a tie cell of its own. Instead the
# loads of all tie nets are split by location into clusters of at most the
# Liberty's default_max_fanout of 8, and each cluster gets one new tie cell at
# its centre. SRAM pins take clusters of at most 4: a tie cell drives weakly,
# and at fanout 8 four SRAM bit-mask pins slewed 0.403 ns at the fast corner
# against the SRAM's 0.38 ns limit (run r09).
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

  set index 0
  set clusters [concat [tie_clusters $points $::tie_fanout] [tie_clusters $sram_points $::sram_tie_fanout]]
  foreach cluster $clusters {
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
    $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr index
  }
  utl::report "$master_name: [llength $points] loads and [llength $sram_points] SRAM pins, $old_count cells before, $index after"
}

cluster_tie_cells {*}$tie_low
cluster_tie_cells {*}$tie_high
