# antenna diodes at SRAM inputs
# The kit's antenna deck, read strictly, counts a diffusion as protection only
# from the layer that joins it to the gate. An SRAM input pin is on Metal2,
# and its gates lie inside the SRAM behind up to 14 um2 of the SRAM's own
# Metal2 (LEF ANTENNAPARTIALMETALAREA, against a gate area of 0.2 um2). Where
# the route leaves the pin on Metal2 and climbs to Metal3 or Metal4 before it
# reaches its driver, the Metal2 and Metal4 checks see the gate with no
# diffusion: run r18 read 229.4 against the limit of 200 at A_ADDR[6] of
# u_bank_lo_2 (a Metal4 detour) and 200 to 209 at three A_DIN pins.
# OpenROAD's antenna repair counts the driver's diffusion on any layer and
# never sees these nets. So every SRAM input but the clock gets an
# sg13g2_antennanp of its own, placed at the pin just outside the SRAM, which
# the router joins on Metal2 or below.
# A tie cell's diode does not serve: its net joins the tie cell above Metal2
# at some pins (205.5 at A_BIST_ADDR[5] of u_bank_lo_3 in run r18). Each
# diode bears its pin's name. A repair that buffers a net can leave the
# pin's diode on the driver's side, so the procedure is run again after each
# repair and adds a diode only at a pin whose net holds none of that name.
set sram_diode_skip_pins {A_CLK}

proc sram_input_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set added 0
  set pins 0
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] in $::sram_diode_skip_pins} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      incr pins
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        utl::error FLW 80 "SRAM pin [$inst getName]/[$mterm getName] has no shape"
      }
      set base sram_diode_[regsub -all {[^A-Za-z0-9]+} "[$inst getName]_[$mterm getName]" _]
      set covered 0
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[$other_inst getMaster] eq $diode_master} {
          if {[string match ${base}* [$other_inst getName]]} {
            set covered 1
            break
          }
        }
      }
      if {$covered} {
        continue
      }
      # just outside the SRAM's halo, on the side that holds the pin
      set halo [expr {round(($::macro_halo_y + 0.5) * $dbu)}]
      if {$y - [$box yMin] > [$box yMax] - $y} {
        set diode_y [expr {[$box yMax] + $halo}]
      } else {
        set diode_y [expr {[$box yMin] - $halo - [$diode_master getHeight]}]
      }
      set diode_x [expr {$x - [$diode_master getWidth] / 2}]
      set name $base
      for {set suffix 1} {[$block findInst $name] ne "NULL"} {incr suffix} {
        set name ${base}_$suffix
      }
      set diode [odb::dbInst_create $block $diode_master $name]
      [$diode findITerm A] connect $net
      $diode setLocation $diode_x $diode_y
      $diode setPlacementStatus PLACED
      incr added
    }
  }
  utl::report "SRAM input diodes: $pins SRAM input pins, $added diodes added"
  return $added
}
