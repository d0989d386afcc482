r18b: a diode at every SRAM input, added to r18's ECO database
==============================================================

A trial of the SRAM input diodes of flow/sram_diodes.tcl on a routed layout, run beside the closure run r19. Run r18's ECO database (build of commit bf23d13, no SRAM input diodes) was carried through the ECO's last session of commit 02258a2 (flow/limits.tcl, 4 threads), then flow/finish.tcl, the GDS stream of flow/stream.py and ``checks/antenna_strict.sh``, each by hand with the project's scripts unchanged. Its timing is not a closure result: r18 lacks the ECO's parasitic scale, and the trial was not put through the sign-off command.

The last ECO session, which in the flow adds a diode only at pins whose net a repair split, here found no SRAM input diode at all and added one at every pin:

::

    SRAM input diodes: 2538 SRAM input pins, 2538 diodes added
    SRAM input diodes added after the ECO: 2538
    nets within 15% of a slew or load limit after antenna repair: 17
    buffered beside their drivers, 156 nets rerouted; after: 1

Detailed routing after the diodes and after the limit buffers ended with 0 violations, and OpenROAD's antenna check in the finishing stage found 0 net violations.

The stricter antenna reading on the trial's GDS:

::

    CHECK antenna-strict PASS 2 gate polygons over a metal or via limit, 0 over 1.1 times it, worst 1.002 of the limit; other rules 0
       ratio  limit  rule             gate at (um)            cell
       200.3    200  Ant.b_Metal4     (  795.57,   106.64)  sg13g2_dlygate4sd3_1
       200.3    200  Ant.b_Metal4     (  795.57,   108.60)  sg13g2_dlygate4sd3_1

.. list-table::
   :header-rows: 1

   * - gate (um), place
     - r17a
     - r18
     - r18b
   * - (382.07, 153 to 160), u_bank_lo_2 (A_ADDR[6])
     - 249.0
     - 229.0 and 229.4
     - under 200
   * - (1455.58, 158), u_bank_lo_3 (A_BIST_ADDR[5], a tie net)
     - 214.8
     - 205.5
     - under 200
   * - (1364.72, 414), u_bank_lo_1 (A_DIN[27])
     - 208.6
     - 208.6
     - under 200
   * - (1839.72, 1236), u_bank_hi_1 (A_DIN[63])
     - 202.9
     - 202.9
     - under 200
   * - (795.57, 107), hold buffer on input port axi_wstrb[1]
     - n/a
     - 200.3
     - 200.3

Every SRAM gate left the list. The one gate left over 200 belongs to a hold buffer at an input port, where no driver diffusion lies inside the block; at 1.002 of the limit it stands within the 1.1 times that 'signoff help closing' (section ihp-sg13g2) allows for this reading. The pins were found from r18's final database (the SRAM input pin nearest each gate, and the cell under it).

In the flow the diodes go in before the first global route, where the router and the later repairs see them; the closure run r19 builds them that way.
